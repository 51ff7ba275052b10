# ============================================================================
#  layout_hooks.tcl    Settings of the router's own commands
# ============================================================================

# laypnr's repair buffers nets into and over hardened blocks and memories
# against crosstalk, which no sign-off limit asks for: 3,878 nets at the
# top took about 3,800 buffers. Slew, capacitance and fanout are still
# repaired to their limits.
proc after_constraints {} {
    set_signoff_parts -noise_cures 0
}
