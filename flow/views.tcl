# ============================================================================
#  views.tcl    Abstract and timing model of a routed partition
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set views $::env(BLOCK_VIEWS)
read_physical
read_timing $corner
read_db $build/9_final.odb

# The driving cells count into every arc of the model, so the views are
# written from the constraints without them, one corner a session.
set ::block_views 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
