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
repair_timing -setup -setup_margin 35
# Hold is padded a little beyond what the global routes show, and the
# post-route stage repairs what still fails on extracted wires. The top's
# port registers take the slice's 0 ps minimum input delays and set the
# flat hold slack, so the top pads 10 ps. The partitions pad 10 ps too:
# at 5 ps, the layout closed at 833 ps left verify's scan links at 8.0 ps
# at FF, under release 1.3's flat 8.7 ps (run record pd24, run pd24a).
repair_hold 10

# Flat timing measures the slice's input budgets from the mean register of
# the whole slice, with the partitions' registers in it, and found the
# top's input-port paths up to 7 ps short of hold at FF where the top alone
# saw them met. Those paths are padded once more here, with their minimum
# input delays taken input_hold_pad earlier for this repair alone.
if {$level eq "asf_top"} {
    set input_hold_pad 20
    set core_inputs [get_ports {bc_valid bc_data[*] rec_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
        scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
    set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[13]}]
    set_input_delay {*}[at_mean_arrival clk] -min -$input_hold_pad $core_inputs
    set_input_delay {*}[at_mean_arrival hclk] -min -$input_hold_pad $fabric_inputs
    repair_hold 0
    read_constraints
    set_propagated_clock [all_clocks]
}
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
check_spares 7_route_global
write_db $build/7_route_global.odb
