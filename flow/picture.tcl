# ============================================================================
#  picture.tcl    PNG of the placed level
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_def $build/placed.def

save_image -resolution 0.1 $build/placed.png
