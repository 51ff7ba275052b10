# ============================================================================
#  asf_lane.toml    Stall count change of the lane in spare gates
# ============================================================================

level = "asf_lane"
patch = "asf_lane.patch"

# The stall register's next state, rst_n & stall, is gated by the enable.
# An AO22 with its second pair on the low tie serves as the AND.
#
# The enable is taken behind the hold cell that already delays it to the
# slot's idle register, since the input port has no minimum input delay.
[[gate]]
name = "stall_enabled"
kind = "ao22"
pins = { A1 = "pin:u_slot.stat_stall$*/D", A2 = "pin:hold9931/Y", B1 = "tie:lo", B2 = "tie:lo", Y = "new:stall_enabled" }

[[move]]
pin = "u_slot.stat_stall$*/D"
to = "new:stall_enabled"
