# ============================================================================
#  asf_lane.toml    Drill change of the lane in spare gates
# ============================================================================

level = "asf_lane"
patch = "asf_lane.patch"

# The offer reaches the new register from the input port with no hold
# buffer, so two buffers delay it. The kit's fast Liberty has no arc
# through an XOR's A pin, so an XOR held as a buffer would leave the hold
# path untimed there.
[[gate]]
name = "offer_delay"
kind = "buf"
pins = { A = "port:beat_valid", Y = "new:offer_delayed" }

[[gate]]
name = "offer_hold"
kind = "buf"
pins = { A = "new:offer_delayed", Y = "new:offer_held" }

# Registered offer on the clock leaf of the stall register
[[gate]]
name = "beat_waiting"
kind = "dff"
pins = { D = "new:offer_held", CLK = "pin:u_slot.stat_stall$*/CLK", QN = "new:beat_waiting_n" }

# stall & waiting, as a NOR of the complements
[[gate]]
name = "stall_n"
kind = "inv"
pins = { A = "pin:u_slot.stat_stall$*/D", Y = "new:stall_n" }

[[gate]]
name = "stall_counted"
kind = "nor2"
pins = { A = "new:stall_n", B = "new:beat_waiting_n", Y = "new:stall_counted" }

[[move]]
pin = "u_slot.stat_stall$*/D"
to = "new:stall_counted"
