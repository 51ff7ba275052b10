# ============================================================================
#  route_detail.tcl    Detailed route
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_physical
read_corners
read_db $build/7_route_global.odb
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use

detailed_route -output_drc $build/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1

check_spares 8_route_detail
write_db $build/8_route_detail.odb
