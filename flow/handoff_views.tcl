# ============================================================================
#  handoff_views.tcl    Timing model of the routed slice, one corner
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
read_physical
read_timing $corner
read_db $build/9_final.odb

# As for the partitions, the model is written from the constraints without
# driving cells, with the clock propagated so that the insertion to the
# port registers goes into every port arc.
set ::block_views 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# The constraints' 5% OCV derates stay in place, as for the partitions'
# views, so that the slice's own variation is in its arcs.
# The writer picks each table's points itself. flow/handoff_points.py then
# puts every table on the fixed points of the hand-off.
write_timing_model -library_name ${level}_$corner $::env(MODEL)

# Ideal-clock copy, kept only to show what the insertion adds to the arcs
if {[info exists ::env(IDEAL_MODEL)]} {
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_${corner}_ideal $::env(IDEAL_MODEL)
}
