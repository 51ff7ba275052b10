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

    # Candidate bus N runs from a u_laneN register to a u_verify register,
    # and every bit is timed on its own. A bit wired straight from the lane
    # pin to the verify pin is named by the verify pin alone, because two
    # -through lists that fall on one net can lose the path.
    set registers [all_registers -clock_pins]
    set capture [lmap pin [all_registers -data_pins] {expr {[string match u_verify/* [get_full_name $pin]] ? $pin : [continue]}}]
    set bits [open $folder/candidate_bits_${mode}_$corner.txt w]
    puts $bits [format "%-8s %-16s %-8s %10s %10s" lane bit wiring setup hold]
    foreach lane {0 1 2 3} {
        set launch [lmap pin $registers {expr {[string match u_lane$lane/* [get_full_name $pin]] ? $pin : [continue]}}]
        set outputs [get_pins -quiet [list u_lane$lane/cand_valid u_lane$lane/cand_data*]]
        set inputs [get_pins -quiet [list u_verify/cand${lane}_valid u_verify/cand${lane}_data*]]
        if {[llength $outputs] == 0 || [llength $launch] == 0 || [llength $capture] == 0} {
            check_fail $check "no pins or registers of candidate bus $lane"
        }
        if {[llength $inputs] != [llength $outputs]} {
            check_fail $check "candidate bus $lane has [llength $outputs] lane pins and [llength $inputs] verify pins"
        }
        set worst [dict create setup {} hold {}]
        set direct 0
        foreach output $outputs {
            set bit [get_name $output]
            set input [get_pins -quiet u_verify/[string map [list cand_ cand${lane}_] $bit]]
            if {[llength $input] != 1} {
                check_fail $check "candidate bus $lane bit $bit has no pin on u_verify"
            }
            if {[get_full_name [get_nets -of_objects $output]] eq [get_full_name [get_nets -of_objects $input]]} {
                set throughs [list -through $input]
                set wiring direct
                incr direct
            } else {
                set throughs [list -through $output -through $input]
                set wiring top
            }
            set slacks {}
            foreach {delay name} {max setup min hold} {
                set paths [find_timing_paths -from $launch {*}$throughs -to $capture \
                               -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                if {[llength $paths] == 0} {
                    check_fail $check "no $name path on candidate bus $lane bit $bit"
                }
                set slack [get_property [lindex $paths 0] slack]
                lappend slacks $slack
                if {[dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
                    dict set worst $name $slack
                }
            }
            puts $bits [format "%-8s %-16s %-8s %10.1f %10.1f" u_lane$lane $bit $wiring {*}$slacks]
        }
        puts "FIGURE cand${lane}_bits [llength $outputs]"
        puts "FIGURE cand${lane}_direct $direct"
        puts "FIGURE cand${lane}_setup_ps [dict get $worst setup]"
        puts "FIGURE cand${lane}_hold_ps [dict get $worst hold]"
    }
    close $bits
    puts "SESSION DONE"
    exit 0
}

# ----------------------------------------------------------------------------
#  Every mode and corner
# ----------------------------------------------------------------------------
file mkdir $folder
file delete {*}[glob -nocomplain $folder/unannotated_*.txt $folder/candidate_bits_*.txt]
set misses {}
set results [dict create]
foreach mode {func shift} {
    foreach corner {slow fast} {
        set figures [run_session $check [file normalize [info script]] $mode $corner $folder]
        set names {unannotated setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps}
        foreach lane {0 1 2 3} {
            lappend names cand${lane}_setup_ps cand${lane}_hold_ps cand${lane}_bits cand${lane}_direct
        }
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

# Bars of the speed grade that the top's constraints were read at: at
# 833 ps setup and hold at least 0 and 5.6 ps; at 909 ps at least release
# 1.3's 51.3 and 8.7 ps. FLAT_SETUP_MIN_PS and FLAT_HOLD_MIN_PS replace them.
set grade 1100
if {[info exists ::env(ASF_GRADE)]} {
    set grade $::env(ASF_GRADE)
}
switch -- $grade {
    1100 { lassign {51.3 8.7} setup_bar hold_bar }
    1200 { lassign {0.0 5.6} setup_bar hold_bar }
    default { check_fail $check "ASF_GRADE is $grade: give 1100 or 1200" }
}
if {[info exists ::env(FLAT_SETUP_MIN_PS)]} {
    set setup_bar $::env(FLAT_SETUP_MIN_PS)
}
if {[info exists ::env(FLAT_HOLD_MIN_PS)]} {
    set hold_bar $::env(FLAT_HOLD_MIN_PS)
}
puts "FIGURE grade $grade"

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
        foreach name {setup_wns_ps hold_wns_ps} bar [list $setup_bar $hold_bar] {
            if {[dict get $figures $name] < $bar} {
                lappend misses "$name $mode $corner below $bar"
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

lappend report "" "Worst flat slack over the bits of each candidate bus, ps"
lappend report [format "%-8s %-6s %-6s %5s %7s %10s %10s" lane mode corner bits direct setup hold]
foreach lane {0 1 2 3} {
    dict for {mode corners} $results {
        dict for {corner figures} $corners {
            set setup [dict get $figures cand${lane}_setup_ps]
            set hold [dict get $figures cand${lane}_hold_ps]
            set count [dict get $figures cand${lane}_bits]
            set direct [dict get $figures cand${lane}_direct]
            lappend report [format "%-8s %-6s %-6s %5d %7d %10.1f %10.1f" u_lane$lane $mode $corner $count $direct $setup $hold]
            puts "FIGURE cand${lane}_setup_ps_${mode}_${corner} $setup"
            puts "FIGURE cand${lane}_hold_ps_${mode}_${corner} $hold"
            puts "FIGURE cand${lane}_bits_${mode}_${corner} $count"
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
puts "The drivers without parasitics are listed in $folder/flat_timing.rpt, the slack of each"
puts "candidate bit in $folder/candidate_bits_<mode>_<corner>.txt."

set worst_setup [tcl::mathfunc::min {*}[lmap {mode corner} {func slow func fast shift slow shift fast} {dict get $results $mode $corner setup_wns_ps}]]
set worst_hold [tcl::mathfunc::min {*}[lmap {mode corner} {func slow func fast shift slow shift fast} {dict get $results $mode $corner hold_wns_ps}]]
puts "FIGURE setup_wns_ps $worst_setup"
puts "FIGURE hold_wns_ps $worst_hold"
if {[llength $misses]} {
    puts "$check: FAIL setup WNS [format %.1f $worst_setup] ps, hold WNS [format %.1f $worst_hold] ps, [llength $misses] miss(es): [join $misses {, }]"
    exit 1
}
puts "$check: PASS setup WNS [format %.1f $worst_setup] ps (at least $setup_bar), hold WNS [format %.1f $worst_hold] ps (at least $hold_bar) in func and shift at SS and FF, grade $grade"
exit 0
