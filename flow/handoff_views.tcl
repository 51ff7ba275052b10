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

# The model writer folds the constraints' 5% OCV derates into the setup and
# hold arcs but not into the output arcs, and the chip applies its own, so
# the model is written without them.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
# The writer picks each table's points itself. flow/handoff_points.py then
# puts every table on the fixed points of the hand-off.
write_timing_model -library_name ${level}_$corner $::env(MODEL)

# Ideal-clock copy, kept only to show what the insertion adds to the arcs
if {[info exists ::env(IDEAL_MODEL)]} {
    unset_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_${corner}_ideal $::env(IDEAL_MODEL)
}
