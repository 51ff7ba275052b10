# ============================================================================
#  asf_top.sdc    Slice top constraints, func and shift
# ============================================================================

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
#  Speed grade
# ----------------------------------------------------------------------------
# The slice is specified at 1.1 GHz (909 ps), and the same layout is also
# signed off as a 1.2 GHz grade (833 ps). ASF_GRADE, from the environment
# or as a Tcl variable, picks the grade, 1100 when it is not given. The
# grade changes the clock period and nothing else.
if {[info exists ::env(ASF_GRADE)]} {
    set grade $::env(ASF_GRADE)
} elseif {[info exists ::ASF_GRADE]} {
    set grade $::ASF_GRADE
} else {
    set grade 1100
}
switch -- $grade {
    1100 { set grade_period 909 }
    1200 { set grade_period 833 }
    default { error "ASF_GRADE is $grade: give 1100 or 1200" }
}

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
} else {
    set core_period $grade_period
    set fabric_period 2000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan enable and test mode select the mode, so the timer sees one path set
# at a time; test mode bypasses the reset synchronizer while shifting.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
#  Drivers, loads and derates
# ----------------------------------------------------------------------------
set base_inputs [get_ports {bc_valid bc_data[*]}]
set record_outputs [get_ports {rec_valid rec_data[*]}]
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]

if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
#  Core clock ports
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

if {$mode eq "func"} {
    set_input_delay {*}$core_outside -max 360 $base_inputs
    set_input_delay {*}$core_outside -min 0 $base_inputs
    set_output_delay {*}$core_outside -max 360 [get_ports bc_ready]
    set_output_delay {*}$core_outside -min 0 [get_ports bc_ready]

    set_output_delay {*}$core_outside -max 450 $record_outputs
    set_output_delay {*}$core_outside -min 0 $record_outputs
    set_input_delay {*}$core_outside -max 450 [get_ports rec_ready]
    set_input_delay {*}$core_outside -min 0 [get_ports rec_ready]

    # Scan ports carry no data while scan_en is low; they get a plain budget
    # so that no endpoint is left untimed.
    set_input_delay {*}$core_outside -max 450 $core_scan_inputs
    set_input_delay {*}$core_outside -min 0 $core_scan_inputs
    set_output_delay {*}$core_outside -max 450 $core_scan_outputs
    set_output_delay {*}$core_outside -min 0 $core_scan_outputs
    set_input_delay {*}$fabric_outside -max 450 [get_ports {scan_in[13]}]
    set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[13]}]
    set_output_delay {*}$fabric_outside -max 450 [get_ports {scan_out[13]}]
    set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[13]}]
} else {
    set_input_delay {*}$core_outside -max 2500 [get_ports {bc_valid bc_data[*] rec_ready}]
    set_input_delay {*}$core_outside -min 0 [get_ports {bc_valid bc_data[*] rec_ready}]
    set_output_delay {*}$core_outside -max 2500 [get_ports {bc_ready rec_valid rec_data[*]}]
    set_output_delay {*}$core_outside -min 0 [get_ports {bc_ready rec_valid rec_data[*]}]

    set_input_delay {*}$core_outside -max 2500 $core_scan_inputs
    set_input_delay {*}$core_outside -min 0 $core_scan_inputs
    set_output_delay {*}$core_outside -max 2500 $core_scan_outputs
    set_output_delay {*}$core_outside -min 0 $core_scan_outputs
    set_input_delay {*}$fabric_outside -max 2500 [get_ports {scan_in[13]}]
    set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[13]}]
    set_output_delay {*}$fabric_outside -max 2500 [get_ports {scan_out[13]}]
    set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[13]}]
}

# ----------------------------------------------------------------------------
#  Fabric clock ports
# ----------------------------------------------------------------------------
# hresetn deasserts on an hclk edge, so it is timed like the other bus inputs.
if {$mode eq "func"} {
    set bus_budget 900
} else {
    set bus_budget 2500
}
set_input_delay {*}$fabric_outside -max $bus_budget $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs
set_output_delay {*}$fabric_outside -max $bus_budget $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# ----------------------------------------------------------------------------
#  Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously into the reset synchronizer; its deassertion
# is retimed there, so only a bound of one 1.1 GHz core period (909 ps, in
# both grades) is kept and hold is not checked.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# Hold is meaningless for an input with no clock; the bound above stays.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
#  Crossings between clk and hclk
# ----------------------------------------------------------------------------
# Configuration, seed writes and counter snapshots cross by a four-phase
# handshake into two-flop synchronizers, with the data held stable, so each
# crossing keeps a bound of one 1.1 GHz core period (909 ps, in both
# grades) instead of a clock relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The same handshake covers the fabric-to-core direction.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
