# ============================================================================
#  views.tcl    Abstract and timing model of a placed partition
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set corner $::env(CORNER)
set views $::env(BLOCK_VIEWS)
read_physical
read_timing $corner
read_db $build/placed.odb

# The driving cells name the slow library, so the views are written from the
# constraints without them.
set ::block_views 1
read_constraints func
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
