# ============================================================================
#  route_global.tcl    Global route, repair on routed wires
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_physical
read_corners
read_db $build/6_cts.odb
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ----------------------------------------------------------------------------
#  Capacity
# ----------------------------------------------------------------------------
# M2 and M3 lose tracks to pin access beyond what the grid's rails take, so
# they keep more in reserve than the upper layers.
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-$top_routing_layer 0.20

# ----------------------------------------------------------------------------
#  Route
# ----------------------------------------------------------------------------
# The router writes its congestion report only where it finds congestion, so
# the report of an earlier run is removed first.
file delete -force $build/congestion.rpt
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_route_global_before

# ----------------------------------------------------------------------------
#  Repair on routed wires
# ----------------------------------------------------------------------------
global_route -start_incremental
# Scan enable and the top's test mode are constant under the timer in both
# modes, so their trees show no slew to repair; they are set free for this
# repair and held again after.
set held_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $held_ports
# The top's channel nets come out longer after detailed routing than the
# global router estimates them, and eight missed the 320 ps slew limit by up
# to 19 ps at a 15% margin, so the top repairs with a wider one.
set slew_margin [dict get {asf_lane 15 asf_verify 15 asf_top 30} $level]
repair_design -slew_margin $slew_margin
set_case_analysis 0 $held_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
#  Antennas
# ----------------------------------------------------------------------------
# The kit's technology file has no antenna rules and its library no diode,
# so the check must find nothing and there is nothing to repair with.
set antenna_nets [check_antennas -report_file $build/antenna.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break antenna rules, and the library has no diode"
}

report_stage 7_route_global
write_db $build/7_route_global.odb
