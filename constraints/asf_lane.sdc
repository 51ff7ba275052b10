# ============================================================================
#  asf_lane.sdc    Lane partition constraints, func and shift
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
# grade changes the clock period and the port budgets that follow from it,
# and nothing else.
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
#  Clock
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set period 10000
} else {
    set period $grade_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable selects the mode, so the timer sees one path set at a time.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
#  Drivers, loads and derates
# ----------------------------------------------------------------------------
set candidate_outputs [get_ports {cand_valid cand_data[*]}]
set status_outputs [get_ports {stat_*}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {![info exists ::block_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have a single typical view, so they take a 10% derate of their own.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
#  Ports against the mean clock arrival
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

if {$mode eq "func"} {
    # Budgets from flat timing at SS. Each level keeps its worst measured
    # time through the port, a partition's with its own setup uncertainty,
    # plus an equal share of what is left of the cycle; each delay is
    # rounded up to 10 ps, so the rounding goes to the top.
    # The 1.2 GHz grade's budgets come from flat timing at 833 ps by the same
    # rule; none leaves the partition a wider window (period less budget)
    # than the 1.1 GHz budget does, so that one layout meets both.
    if {$grade eq "1200"} {
        set budgets {
            beat_valid     400
            beat_data      540
            seed           460
            cfg_enable     380
            rst_n          310
            beat_ready     580
            cand           540
            cand_ready     420
            stat           530
        }
    } else {
        set budgets {
            beat_valid     460
            beat_data      590
            seed           480
            cfg_enable     410
            rst_n          320
            beat_ready     590
            cand           610
            cand_ready     440
            stat           600
        }
    }

    # Beats, seed writes, configuration and reset come from the top's lane
    # FIFO, configuration and reset registers; beat_ready feeds the FIFO.
    set_input_delay {*}$outside -max [dict get $budgets beat_valid] [get_ports beat_valid]
    set_input_delay {*}$outside -max [dict get $budgets beat_data] [get_ports {beat_data[*]}]
    set_input_delay {*}$outside -max [dict get $budgets seed] [get_ports {seed_*}]
    set_input_delay {*}$outside -max [dict get $budgets cfg_enable] [get_ports cfg_enable]
    set_input_delay {*}$outside -max [dict get $budgets rst_n] [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports {rst_n beat_valid beat_data[*] cfg_enable seed_*}]
    set_output_delay {*}$outside -max [dict get $budgets beat_ready] [get_ports beat_ready]
    set_output_delay {*}$outside -min 0 [get_ports beat_ready]

    # The candidate bus runs from a lane register through the top to a
    # verify register in one cycle.
    set_output_delay {*}$outside -max [dict get $budgets cand] $candidate_outputs
    set_output_delay {*}$outside -min 0 $candidate_outputs
    set_input_delay {*}$outside -max [dict get $budgets cand_ready] [get_ports cand_ready]
    set_input_delay {*}$outside -min 0 [get_ports cand_ready]

    set_output_delay {*}$outside -max [dict get $budgets stat] $status_outputs
    set_output_delay {*}$outside -min 0 $status_outputs

    # Scan ports carry no data while scan_en is low; they get a plain budget
    # so that no endpoint is left untimed. The slice's scan outputs keep
    # 450 ps outside it, and the top adds about 110 ps to a lane's (its
    # buffers to the slice pin and its later clock at the lane), so the
    # lane's scan outputs keep 560 ps.
    set_input_delay {*}$outside -max 450 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 560 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
} else {
    set_input_delay {*}$outside -max 2500 $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max 2500 $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs

    set_input_delay {*}$outside -max 2500 [get_ports {rst_n beat_valid beat_data[*] cfg_enable seed_* cand_ready}]
    set_input_delay {*}$outside -min 0 [get_ports {rst_n beat_valid beat_data[*] cfg_enable seed_* cand_ready}]
    set_output_delay {*}$outside -max 2500 [get_ports {beat_ready cand_valid cand_data[*] stat_*}]
    set_output_delay {*}$outside -min 0 [get_ports {beat_ready cand_valid cand_data[*] stat_*}]
}
