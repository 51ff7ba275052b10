# ============================================================================
#  flat_timing.tcl    Flat slice timing across both levels
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set check flat_timing
set classes {tie constant unloaded partial loaded}
set folder build/checks/flat_timing
if {[info exists ::env(CHECK_BUILD)]} {
    set folder $::env(CHECK_BUILD)
}

# ----------------------------------------------------------------------------
#  One mode and corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    read_flat_slice $check $mode $corner
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late 1.05 -cell_delay -net_delay

    # Drivers without parasitics
    set drivers [unannotated_drivers $check]
    set handle [open $folder/unannotated_${mode}_$corner.txt w]
    foreach driver [lsort -index 0 $drivers] {
        puts $handle [format "%-72s %-24s %-9s %s" {*}$driver]
    }
    close $handle
    puts "FIGURE unannotated [llength $drivers]"
    foreach class $classes {
        puts "FIGURE unannotated_$class [llength [lsearch -all -index 2 $drivers $class]]"
    }
    puts "FIGURE setup_wns_ps [worst_slack -max]"
    puts "FIGURE setup_tns_ps [total_negative_slack -max]"
    puts "FIGURE hold_wns_ps [worst_slack -min]"
    puts "FIGURE hold_tns_ps [total_negative_slack -min]"

    # Candidate bus N runs from a u_laneN register to a u_verify register
    set launch [all_registers -clock_pins]
    set capture [all_registers -data_pins]
    foreach lane {0 1 2 3} {
        set outputs [get_pins -quiet [list u_lane$lane/cand_valid u_lane$lane/cand_data*]]
        set inputs [get_pins -quiet [list u_verify/cand${lane}_valid u_verify/cand${lane}_data*]]
        if {[llength $outputs] == 0 || [llength $inputs] == 0} {
            check_fail $check "no pins of candidate bus $lane"
        }
        foreach {delay name} {max setup min hold} {
            set paths [find_timing_paths -from $launch -through $outputs -through $inputs -to $capture \
                           -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] == 0} {
                check_fail $check "no $name path on candidate bus $lane"
            }
            puts "FIGURE cand${lane}_${name}_ps [get_property [lindex $paths 0] slack]"
        }
    }
    puts "SESSION DONE"
    exit 0
}

# ----------------------------------------------------------------------------
#  Every mode and corner
# ----------------------------------------------------------------------------
file mkdir $folder
file delete {*}[glob -nocomplain $folder/unannotated_*.txt]
set misses {}
set results [dict create]
foreach mode {func shift} {
    foreach corner {slow fast} {
        set figures [run_session $check [file normalize [info script]] $mode $corner $folder]
        set names {unannotated setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps
                   cand0_setup_ps cand1_setup_ps cand2_setup_ps cand3_setup_ps
                   cand0_hold_ps cand1_hold_ps cand2_hold_ps cand3_hold_ps}
        foreach class $classes {
            lappend names unannotated_$class
        }
        foreach name $names {
            if {![dict exists $figures $name]} {
                check_fail $check "$mode $corner gave no $name"
            }
        }
        dict set results $mode $corner $figures
    }
}

set report {}
lappend report [format "%-6s %-6s %10s %12s %10s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
dict for {mode corners} $results {
    dict for {corner figures} $corners {
        lappend report [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner \
                            [dict get $figures setup_wns_ps] [dict get $figures setup_tns_ps] \
                            [dict get $figures hold_wns_ps] [dict get $figures hold_tns_ps]]
        foreach name {setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps} {
            puts "FIGURE ${name}_${mode}_${corner} [dict get $figures $name]"
        }
        foreach name {setup_wns_ps hold_wns_ps} {
            if {[dict get $figures $name] < 0} {
                lappend misses "$name $mode $corner"
            }
        }
    }
}

# A tie, a constant or an output with no load needs no parasitics; any
# other driver without them is timed on its pin load alone.
lappend report "" "Drivers without parasitics"
lappend report [format "%-6s %-6s %6s %6s %9s %9s %8s %8s" mode corner all tie constant unloaded partial loaded]
set lists [dict create]
dict for {mode corners} $results {
    dict for {corner figures} $corners {
        set counts [lmap class $classes {dict get $figures unannotated_$class}]
        lappend report [format "%-6s %-6s %6d %6d %9d %9d %8d %8d" $mode $corner [dict get $figures unannotated] {*}$counts]
        puts "FIGURE unannotated_${mode}_${corner} [dict get $figures unannotated]"
        foreach class $classes {
            puts "FIGURE unannotated_${class}_${mode}_${corner} [dict get $figures unannotated_$class]"
        }
        set faults [expr {[dict get $figures unannotated_partial] + [dict get $figures unannotated_loaded]}]
        if {$faults > 0} {
            lappend misses "$faults loaded drivers without parasitics $mode $corner"
        }
        set path $folder/unannotated_${mode}_$corner.txt
        if {![file readable $path]} {
            check_fail $check "$mode $corner left no list of drivers without parasitics"
        }
        set handle [open $path r]
        dict lappend lists [string trimright [read $handle]] "$mode $corner"
        close $handle
    }
}
set listing {}
dict for {list sessions} $lists {
    lappend listing "" "Drivers without parasitics in [join $sessions {, }]"
    lappend listing [format "%-72s %-24s %-9s %s" driver cell class loads]
    if {$list ne ""} {
        lappend listing $list
    }
}

lappend report "" "Flat slack of each candidate bus, ps"
lappend report [format "%-8s %-6s %-6s %10s %10s" lane mode corner setup hold]
foreach lane {0 1 2 3} {
    dict for {mode corners} $results {
        dict for {corner figures} $corners {
            set setup [dict get $figures cand${lane}_setup_ps]
            set hold [dict get $figures cand${lane}_hold_ps]
            lappend report [format "%-8s %-6s %-6s %10.1f %10.1f" u_lane$lane $mode $corner $setup $hold]
            puts "FIGURE cand${lane}_setup_ps_${mode}_${corner} $setup"
            puts "FIGURE cand${lane}_hold_ps_${mode}_${corner} $hold"
            if {$setup < 0 || $hold < 0} {
                lappend misses "u_lane$lane candidate bus $mode $corner"
            }
        }
    }
}

set handle [open $folder/flat_timing.rpt w]
puts $handle [join [concat $report $listing] \n]
close $handle
puts [join $report \n]
puts ""
puts "The drivers without parasitics are listed in $folder/flat_timing.rpt."

set worst_setup [tcl::mathfunc::min {*}[lmap {mode corner} {func slow func fast shift slow shift fast} {dict get $results $mode $corner setup_wns_ps}]]
set worst_hold [tcl::mathfunc::min {*}[lmap {mode corner} {func slow func fast shift slow shift fast} {dict get $results $mode $corner hold_wns_ps}]]
puts "FIGURE setup_wns_ps $worst_setup"
puts "FIGURE hold_wns_ps $worst_hold"
if {[llength $misses]} {
    puts "$check: FAIL setup WNS [format %.1f $worst_setup] ps, hold WNS [format %.1f $worst_hold] ps, [llength $misses] miss(es): [join $misses {, }]"
    exit 1
}
puts "$check: PASS setup WNS [format %.1f $worst_setup] ps, hold WNS [format %.1f $worst_hold] ps in func and shift at SS and FF"
exit 0
