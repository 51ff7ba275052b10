# ============================================================================
#  asf_top.toml    Drill change of the top in spare gates
# ============================================================================

level = "asf_top"
patch = "asf_top.patch"

# The flag's next state reads the merge stage's done pulse inverted, from
# the done register's QN or a buffer after it. Those pins now read the
# inverted delayed copy.
[[move]]
name = "done_read"
cone = "u_core_config.irq_flags[2]$*/D"
from = "pin:u_merge.flush_done$*/QN"
to = "new:flush_done_late_n"

# The copy is taken where the flag read the pulse, past the repeaters
# that carry it from the merge stage.
[[gate]]
name = "flush_done"
kind = "inv"
pins = { A = "read:done_read", Y = "new:flush_done" }

# Delayed copy on the flag register's clock leaf, beside the flags
[[gate]]
name = "flush_done_late"
kind = "dff"
pins = { D = "new:flush_done", CLK = "pin:u_core_config.irq_flags[2]$*/CLK", QN = "new:flush_done_late_n" }
