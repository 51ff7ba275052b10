# ============================================================================
#  asf_top.toml    Drill change of the top in spare gates
# ============================================================================

level = "asf_top"
patch = "asf_top.patch"

# The merge stage's done register has only an inverted output.
[[gate]]
name = "flush_done"
kind = "inv"
pins = { A = "pin:u_merge.flush_done$*/QN", Y = "new:flush_done" }

# Delayed copy on the done register's own clock leaf, so that the new
# register-to-register path sees no skew
[[gate]]
name = "flush_done_late"
kind = "dff"
pins = { D = "new:flush_done", CLK = "pin:u_merge.flush_done$*/CLK", QN = "new:flush_done_late_n" }

# The flag's next state reads the inverted done pulse; it now reads the
# inverted delayed copy instead.
[[move]]
cone = "u_core_config.irq_flags[2]$*/D"
from = "pin:u_merge.flush_done$*/QN"
to = "new:flush_done_late_n"
