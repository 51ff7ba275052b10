# ============================================================================
#  picture.tcl    PNG of a placed or routed level
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical

# The placed picture by default, or the DEF and picture that the caller names
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build/placed.def"}]
set png_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$build/placed.png"}]
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
read_def $def_file

save_image -resolution $resolution $png_file
