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
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 7_route_global_before

# ----------------------------------------------------------------------------
#  Repair on routed wires
# ----------------------------------------------------------------------------
global_route -start_incremental
# Scan enable and test mode are constant under the timer in both modes, so
# their trees show no slew to repair; they are set free for this repair and
# held again after. The top's inverted test mode had 18 loads unbuffered.
set case_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $case_ports
repair_design -slew_margin 15
set_case_analysis 0 $case_ports
repair_timing -setup -setup_margin 5
# Hold is padded only a little beyond what the global routes show, and the
# post-route stage repairs what still fails on extracted wires.
repair_hold 5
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
