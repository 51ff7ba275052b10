# ============================================================================
#  eco.tcl    Repair on the routed database, extracted
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)
if {$step ni {extract check repair report}} {
    error "unknown ECO_STEP $step"
}
set rules $platform/rcx_patterns.rules
set modes {func shift}
set corners {slow fast}

# Sign-off also times the typical corner, so the checks take it too,
# though repair works on the slow and fast ones.
set check_corners {slow typical fast}
# Hold margin of the repair, as at global route
set hold_margin 10.0

# The top's port registers whose clocks the latency stage delays lose hold
# after routing and set the slice's flat hold slack, so the top is held to
# the global-route margin here too. In a partition, failing endpoints are
# mended alone: padded to the margin, input paths of the lane lost 24 ps of
# functional setup in shift mode and 84 buffers went in a lane in functional
# mode (run pd25c). The lane's memory inputs, whose gated clocks come about
# 35 ps after their launching registers and which set the flat hold slack
# (7.6 ps at FF in run pd25b), get a hold cell each where they lie under
# the margin.
set mode_hold_margin -0.01
if {$level eq "asf_top"} {
    set mode_hold_margin $hold_margin
}

proc short_memory_inputs {margin} {
    set short {}
    set memories [get_cells -quiet -filter "ref_name =~ fakeram*" *]
    if {[llength $memories]} {
        foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "clk"} continue
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $margin} {
                lappend short [get_full_name $pin]
            }
        }
    }
    return $short
}

proc pad_memory_inputs {margin} {
    set short [short_memory_inputs $margin]
    unset_dont_use $::hold_cells
    foreach pin $short {
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
            -buffer_name hold -net_name hold_net
    }
    set_dont_use $::hold_cells
    return [llength $short]
}

# The slice's flat setup must keep 20 ps at 833 ps on paths into and out of
# the lanes, which the top's own timing reads within a few ps. The top's
# functional repair therefore keeps 25 ps of setup (scan ports at 7.1 ps in
# run pd25c without it); elsewhere failing endpoints are mended, to 5 ps.
set mode_setup_margin -0.01
set setup_target 5.0
if {$level eq "asf_top" && [info exists ::env(MODE)] && $::env(MODE) eq "func"} {
    set mode_setup_margin 25.0
    set setup_target 25.0
}

proc slack_short {side margin} {
    foreach scene [sta::scenes] {
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene $side]] < $margin} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
#  Figures of one mode at one corner
# ----------------------------------------------------------------------------
# Slew, capacitance and fanout counted with scan enable and test mode free,
# because sign-off reads their trees though the modes hold them constant,
# and against 90% of the slew limit, because sign-off's extraction read the
# top's scan-enable nets 5% slower than the flow's (334 ps against 320).
proc limit_violations {mode} {
    set case_ports [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis $case_ports
    set_max_transition 288 [current_design]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                     + [sta::max_fanout_violation_count]}]
    set_max_transition 320 [current_design]
    set_case_analysis [expr {$mode eq "shift"}] $case_ports
    return $count
}

# Each figure is taken from the timer, so a mode or corner that loses its
# clock or its constraints reads as an error, never as zero violations.
proc measure {mode corner} {
    if {[llength [all_clocks]] == 0} {
        error "no clock in mode $mode at corner $corner"
    }
    if {[sta::endpoint_count] == 0} {
        error "no timed endpoint in mode $mode at corner $corner"
    }
    set figures [list $mode $corner]
    foreach side {max min} {
        set worst [sta::worst_slack_cmd $side]
        if {![string is double -strict $worst] || abs($worst) > 1e-3} {
            error "no $side slack in mode $mode at corner $corner"
        }
        lappend figures [format %.1f [sta::time_sta_ui $worst]] \
            [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \
            [sta::endpoint_violation_count $side]
    }
    set case_ports [get_ports -quiet {scan_en test_mode}]
    unset_case_analysis $case_ports
    set_max_transition 288 [current_design]
    lappend figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]
    set_max_transition 320 [current_design]
    set_case_analysis [expr {$mode eq "shift"}] $case_ports
    return $figures
}

proc failing {figures} {
    lassign $figures mode corner setup_wns setup_tns setup_count hold_wns hold_tns hold_count slew cap fanout
    expr {$setup_count + $hold_count + $slew + $cap + $fanout > 0}
}

# ----------------------------------------------------------------------------
#  Cells and pins, for the list of changes
# ----------------------------------------------------------------------------
proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_snapshot {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach term [$net getITerms] {
            lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        foreach term [$net getBTerms] {
            lappend pins [$term getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# ============================================================================
#  Extraction of a routed database
# ============================================================================
if {$step eq "extract"} {
    read_physical
    read_db $::env(ECO_INPUT)
    extract_parasitics -ext_model_file $rules
    write_spef $::env(ECO_SPEF)
}

# ============================================================================
#  Check, one mode and one corner a session as at sign-off
# ============================================================================
if {$step eq "check"} {
    set mode $::env(MODE)
    set corner $::env(CORNER)
    read_physical
    read_timing $corner
    read_db $::env(ECO_INPUT)
    read_constraints $mode
    set_propagated_clock [all_clocks]
    read_spef $::env(ECO_SPEF)

    set figures [measure $mode $corner]
    set channel [open $::env(ECO_RESULT) w]
    puts $channel $figures
    close $channel

    set rpt [file rootname $::env(ECO_RESULT)].rpt
    report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $rpt
    report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $rpt
    report_checks -path_delay min -digits 1 >> $rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt
}

# ============================================================================
#  Repair of one mode
# ============================================================================
if {$step eq "repair"} {
    set mode $::env(MODE)
    set changes [open $::env(ECO_CHANGES) w]
    read_physical
    read_corners
    read_db $::env(ECO_INPUT)
    read_constraints $mode
    set_propagated_clock [all_clocks]
    set_dont_use $dont_use
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_INPUT_SPEF)
    }

    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
        }
        puts $changes "timed $mode [$scene name] $figures"
    }
    set setup_fails [slack_short max $mode_setup_margin]
    set hold_fails [slack_short min $mode_hold_margin]
    if {[llength [short_memory_inputs $hold_margin]]} {
        set hold_fails 1
    }
    set limit_fails [expr {[limit_violations $mode] > 0}]
    puts $changes "failing setup $setup_fails hold $hold_fails limits $limit_fails"
}

# With nothing to repair, the database and its parasitics go on unchanged.
if {$step eq "repair" && !($setup_fails || $hold_fails || $limit_fails)} {
    check_spares eco_$mode
    puts $changes "unchanged $mode"
    close $changes
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    file copy -force $::env(ECO_INPUT_SPEF) $::env(ECO_OUTPUT_SPEF)

} elseif {$step eq "repair"} {
    set block [ord::get_db_block]
    set cells_before [cell_snapshot $block]
    set nets_before [net_snapshot $block]

    # --------------------------------------------------------------------
    #  Sizing first, then buffers
    # --------------------------------------------------------------------
    global_route -start_incremental
    # Scan enable and test mode are constant under the timer in both modes,
    # so they are set free for this repair, as at global route.
    if {$limit_fails} {
        set case_ports [get_ports -quiet {scan_en test_mode}]
        unset_case_analysis $case_ports
        repair_design -slew_margin 10 -cap_margin 10
        set_case_analysis [expr {$mode eq "shift"}] $case_ports
    }
    if {$setup_fails} {
        repair_timing -setup -setup_margin $setup_target -skip_buffering
        if {[slack_short max $mode_setup_margin]} {
            repair_timing -setup -setup_margin $setup_target
        }
    }
    # Sizing and buffers for setup and limits can take hold under the
    # margin, so it is judged again before the hold repair.
    if {$hold_fails || [slack_short min $mode_hold_margin]} {
        repair_hold $mode_hold_margin
    }
    if {$level ne "asf_top"} {
        puts $changes "memory inputs padded [pad_memory_inputs $hold_margin]"
    }

    # --------------------------------------------------------------------
    #  Legalize new and resized cells only
    # --------------------------------------------------------------------
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # --------------------------------------------------------------------
    #  Changes
    # --------------------------------------------------------------------
    set cells_after [cell_snapshot $block]
    set touched {}
    dict for {name cell} $cells_after {
        lassign $cell master location orient
        if {![dict exists $cells_before $name]} {
            puts $changes [list added $name $master]
            lappend touched $name
            continue
        }
        lassign [dict get $cells_before $name] old_master old_location old_orient
        if {$master ne $old_master} {
            puts $changes [list resized $name $old_master $master]
            lappend touched $name
        } elseif {$location ne $old_location || $orient ne $old_orient} {
            puts $changes [list moved $name $master]
            lappend touched $name
        }
    }
    dict for {name cell} $cells_before {
        if {![dict exists $cells_after $name]} {
            puts $changes [list removed $name [lindex $cell 0]]
        }
    }

    # Only nets with a pin added, taken off, resized or moved are routed
    # again, and every other wire stays as the router left it.
    set nets_after [net_snapshot $block]
    set reroute {}
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set reroute $name 1
        }
    }
    foreach name $touched {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set reroute [$net getName] 1
            }
        }
    }
    foreach name [lsort [dict keys $reroute]] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $changes [list rerouted $name]
    }

    # --------------------------------------------------------------------
    #  Route the changed nets
    # --------------------------------------------------------------------
    set_global_routing_layer_adjustment M2-M3 0.30
    set_global_routing_layer_adjustment M4-$top_routing_layer 0.20
    global_route -end_incremental
    set antenna_nets [check_antennas -report_file $build/eco_antenna_$mode.rpt]
    if {$antenna_nets > 0} {
        error "$antenna_nets nets break antenna rules after the repair"
    }

    set drc_report $build/eco_drc_$mode.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
        -droute_end_iter 64 -verbose 1
    if {![file exists $drc_report]} {
        error "the router wrote no DRC report after the repair"
    }
    if {[file size $drc_report] > 0} {
        error "the router left violations after the repair, see $drc_report"
    }

    check_spares eco_$mode
    extract_parasitics -ext_model_file $rules
    write_spef $::env(ECO_OUTPUT_SPEF)
    write_db $::env(ECO_OUTPUT)
    puts $changes "repaired $mode"
    close $changes
}

# ============================================================================
#  Report of the stage
# ============================================================================
if {$step eq "report"} {
    set figures {}
    foreach when {before after} {
        foreach mode $modes {
            foreach corner $check_corners {
                set file $build/eco_${when}_${mode}_$corner.txt
                set channel [open $file]
                set line [string trim [read $channel]]
                close $channel
                if {[llength $line] != 11 || [lrange $line 0 1] ne [list $mode $corner]} {
                    error "unreadable figures in $file: $line"
                }
                foreach value [lrange $line 2 end] {
                    if {![string is double -strict $value]} {
                        error "unreadable figures in $file: $line"
                    }
                }
                dict set figures $when $mode $corner $line
            }
        }
    }

    set counts {added 0 resized 0 removed 0 moved 0 rerouted 0}
    set lines {}
    set repaired {}
    foreach mode $modes {
        set channel [open $build/eco_changes_$mode.txt]
        set text [read $channel]
        close $channel
        set closed 0
        foreach line [split [string trim $text] \n] {
            set kind [lindex $line 0]
            switch -- $kind {
                timed - failing - memory {}
                added - resized - removed - moved - rerouted {
                    dict incr counts $kind
                    lappend lines [list $mode {*}$line]
                }
                unchanged { set closed 1 }
                repaired {
                    set closed 1
                    lappend repaired $mode
                }
                default { error "unreadable line in eco_changes_$mode.txt: $line" }
            }
        }
        if {!$closed} {
            error "eco_changes_$mode.txt does not say whether mode $mode was repaired"
        }
    }

    set channel [open $build/eco.rpt w]
    puts $channel "ECO of $level after detailed routing"
    puts $channel ""
    puts $channel [format "%-10s %6d" "added" [dict get $counts added]]
    puts $channel [format "%-10s %6d" "resized" [dict get $counts resized]]
    puts $channel [format "%-10s %6d" "removed" [dict get $counts removed]]
    puts $channel [format "%-10s %6d" "moved" [dict get $counts moved]]
    puts $channel [format "%-10s %6d" "rerouted" [dict get $counts rerouted]]
    puts $channel ""
    if {[llength $repaired] == 0} {
        puts $channel "Nothing failed, so the database leaves the ECO as detailed routing left it."
    } else {
        puts $channel "Repaired in mode [join $repaired { and }]."
    }
    puts $channel ""

    puts $channel [format "%-6s %-6s %-6s %9s %10s %6s %9s %10s %6s %5s %5s %6s" \
        when mode corner "setup wns" "setup tns" fails "hold wns" "hold tns" fails slew cap fanout]
    set remaining 0
    foreach when {before after} {
        foreach mode $modes {
            foreach corner $check_corners {
                set line [dict get $figures $when $mode $corner]
                puts $channel [format "%-6s %-6s %-6s %9.1f %10.1f %6d %9.1f %10.1f %6d %5d %5d %6d" $when {*}$line]
                if {$when eq "after" && [failing $line]} {
                    incr remaining
                }
            }
        }
    }
    puts $channel ""
    if {$remaining} {
        puts $channel "VIOLATIONS REMAIN in $remaining mode and corner pairs after the ECO."
    } else {
        puts $channel "No violation remains in any mode or corner."
    }

    if {[llength $lines]} {
        puts $channel ""
        foreach line $lines {
            puts $channel [join $line " "]
        }
    }
    close $channel
    if {$remaining} {
        error "violations remain after the ECO, see $build/eco.rpt"
    }
}
