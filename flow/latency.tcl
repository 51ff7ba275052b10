# ============================================================================
#  latency.tcl    Port-register clock insertion trimmed on the routed top
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/asf_top/port_latency.tcl
source [file normalize $::env(FLOW_DIR)/../scripts/clock_pins.tcl]
set ::clock_tree_built 1
set rules $platform/rcx_patterns.rules
set report [open $build/latency.rpt w]

read_physical
read_corners
read_db $build/8_route_detail.odb
read_constraints func
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Port registers and their mean insertion
# ----------------------------------------------------------------------------
# As in the interface figure, the tree alone is measured, without the OCV
# derates that the constraints set.
proc without_derates {} {
    set_timing_derate -early 1.0 -cell_delay -net_delay
    set_timing_derate -late 1.0 -cell_delay -net_delay
}
without_derates

set group_pins {}
foreach {name group} $port_groups {
    lassign $group clock patterns
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set pins [concat [register_clock_pins $inputs in] [register_clock_pins $outputs out]]
    set unique {}
    foreach pin $pins {
        if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
            dict set unique [get_full_name $pin] $pin
        }
    }
    if {[dict size $unique] == 0} {
        error "no $clock registers on the $name ports"
    }
    dict set group_pins $name [dict values $unique]
}

proc group_means {} {
    global group_pins
    set means {}
    dict for {name pins} $group_pins {
        foreach scene {slow fast} {
            set total 0.0
            foreach pin $pins {
                with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
                if {![regexp {\((?:clk|hclk) \^\) r (\S+):(\S+)} $text -> early late]} {
                    error "no clock arrival at [get_full_name $pin] at $scene"
                }
                set total [expr {$total + $late}]
            }
            dict set means $name $scene [expr {$total / [llength $pins]}]
        }
    }
    return $means
}

# Largest distance from a target over both corners of the groups on a clock
proc target_error {means clock} {
    global port_groups port_latency
    set worst 0.0
    foreach {name group} $port_groups {
        if {[lindex $group 0] ne $clock} continue
        foreach scene {slow fast} {
            set miss [expr {abs([dict get $means $name $scene] - [dict get $port_latency $name $scene])}]
            set worst [expr {max($worst, $miss)}]
        }
    }
    return $worst
}

extract_parasitics -ext_model_file $rules
write_spef $build/latency_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/latency_before.spef
}
set routed [group_means]

# Each port register's routed insertion at both corners
proc pin_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    if {![regexp {\((?:clk|hclk) \^\) r (\S+):(\S+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin] at $scene"
    }
    return $late
}
set routed_pins {}
dict for {name pins} $group_pins {
    foreach pin $pins {
        foreach scene {slow fast} {
            dict set routed_pins $name [get_full_name $pin] $scene [pin_arrival $pin $scene]
            set pin_object([get_full_name $pin]) $pin
        }
    }
}

# ----------------------------------------------------------------------------
#  Root delay for each clock short of its figures
# ----------------------------------------------------------------------------
# The tree builder balances every sink of a clock and sets no absolute
# insertion, so a clock whose port registers come early gets one buffer
# between its pin and the tree. It delays every sink alike, so skew and the
# port budgets, which follow the mean arrival, stay as they are. Each cell
# of the list is tried at the placed estimate, and its delay there is added
# to the routed figure; the one nearest to every target is kept.
set candidates {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    foreach vt {R L} {
        lappend candidates ${size}_ASAP7_75t_$vt
    }
}

puts $report [format "%-5s %-6s %10s %10s" group corner "target" "routed"]
dict for {name group} $port_latency {
    foreach scene {slow fast} {
        puts $report [format "%-5s %-6s %10.1f %10.1f" $name $scene [dict get $group $scene] [dict get $routed $name $scene]]
    }
}
puts $report ""

global_route -start_incremental
set inserted {}

# ----------------------------------------------------------------------------
#  Late port groups
# ----------------------------------------------------------------------------
# A branch of the tree that carries more registers is deeper, and it can
# leave a group's registers later than its figures, which a root delay
# cannot mend. Every gate in front of such a group's registers, and every
# register of the group that no gate clocks, then takes its clock from the
# net above its leaf buffer, which saves that buffer's delay. The whole
# group moves together, because moving a part of it would spread the group
# by a buffer's delay. The move is kept where it brings the group's
# predicted distance from its figures down by a third of the tolerance at
# least, and a group still late then tries stronger leaf buffers in front
# of its gates and registers, one leaf at a time. Each change is judged at the placed
# estimate, added to the routed figures, and those predictions stand in for
# the routed figures in the steps below.
proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc group_error {means name} {
    global port_latency
    set worst 0.0
    foreach scene {slow fast} {
        set miss [expr {abs([dict get $means $name $scene] - [dict get $port_latency $name $scene])}]
        set worst [expr {max($worst, $miss)}]
    }
    return $worst
}

proc predicted_means {} {
    global routed late_placed
    estimate_parasitics -placement
    set trial [group_means]
    set predicted {}
    dict for {group_name corners} $routed {
        dict for {scene value} $corners {
            dict set predicted $group_name $scene \
                [expr {$value + [dict get $trial $group_name $scene] - [dict get $late_placed $group_name $scene]}]
        }
    }
    return $predicted
}

estimate_parasitics -placement
set late_placed [group_means]
set late_pins_before {}
dict for {name registers} $routed_pins {
    dict for {pin corners} $registers {
        foreach scene {slow fast} {
            dict set late_pins_before $pin $scene [pin_arrival $pin_object($pin) $scene]
        }
    }
}
set retapped_nets {}
set stronger_leaves {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach {name group} $port_groups {
    set late 0
    foreach scene {slow fast} {
        if {[dict get $routed $name $scene] - [dict get $port_latency $name $scene] > 0.3 * $port_latency_tolerance} {
            set late 1
        }
    }
    if {!$late} continue

    # Gates in front of the group's registers, directly or through one
    # buffer, and the leaf buffers that clock the gates and the others
    set gates {}
    set leaves {}
    foreach pin [dict keys [dict get $routed_pins $name]] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin_object($pin)]]]
        set driver [clock_driver [[$inst findITerm CLK] getNet]]
        if {$driver eq ""} continue
        set gate [$driver getInst]
        if {[string match BUF* [[$gate getMaster] getName]]} {
            set upper [clock_driver [[$gate findITerm A] getNet]]
            if {$upper ne "" && [string match ICG* [[[$upper getInst] getMaster] getName]]} {
                set gate [$upper getInst]
            }
        }
        if {[string match ICG* [[$gate getMaster] getName]]} {
            dict set gates [$gate getName] $gate
            set driver [clock_driver [[$gate findITerm CLK] getNet]]
        } else {
            dict set gates [$inst getName] $inst
        }
        if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            dict set leaves [[$driver getInst] getName] [$driver getInst]
        }
    }

    # The whole group first, then its gates alone, whose registers the
    # early-register step below can then bring back inside the group's
    # window with a delay of another cell
    set error [group_error $routed $name]
    set gated {}
    dict for {gate_name gate} $gates {
        if {[string match ICG* [[$gate getMaster] getName]]} {
            dict set gated $gate_name $gate
        }
    }
    foreach {kind members needed} [list "gates and registers" $gates [expr {$port_latency_tolerance / 3.0}] \
                                        "gates" $gated 0.1] {
        set moves {}
        foreach gate_name [lsort [dict keys $members]] {
            set clock_pin [[dict get $members $gate_name] findITerm CLK]
            set leaf_net [$clock_pin getNet]
            set leaf [clock_driver $leaf_net]
            if {$leaf eq "" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
            set upper_net [[[$leaf getInst] findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $upper_net
            lappend moves [list $clock_pin $leaf_net $upper_net $gate_name]
        }
        if {[llength $moves] == 0} continue
        set trial_error [group_error [predicted_means] $name]
        if {$trial_error < $error - $needed} {
            foreach move $moves {
                lassign $move clock_pin leaf_net upper_net gate_name
                puts $report [format "%-5s %-24s clock from %s" $name $gate_name [$upper_net getName]]
                lappend retapped_nets $leaf_net $upper_net
                dict unset leaves [[[clock_driver $leaf_net] getInst] getName]
            }
            puts $report [format "%-5s %d %s moved up a level, predicted error %.1f ps" $name \
                [llength $moves] $kind $trial_error]
            set error $trial_error
            break
        }
        foreach move $moves {
            lassign $move clock_pin leaf_net upper_net gate_name
            $clock_pin disconnect
            $clock_pin connect $leaf_net
        }
        puts $report [format "%-5s %s kept, predicted error %.1f ps with %d moved" $name $kind \
            $trial_error [llength $moves]]
    }

    foreach leaf_name [lsort [dict keys $leaves]] {
        if {$error <= 0.3 * $port_latency_tolerance} break
        set leaf [dict get $leaves $leaf_name]
        set original [[$leaf getMaster] getName]
        set best $original
        foreach cell $stronger_leaves {
            replace_cell $leaf_name $cell
            set trial_error [group_error [predicted_means] $name]
            if {$trial_error < $error - 0.1} {
                set best $cell
                set error $trial_error
            }
        }
        replace_cell $leaf_name $best
        if {$best ne $original} {
            puts $report [format "%-5s %-24s %s for %s, predicted error %.1f ps" $name $leaf_name $best $original $error]
            lappend inserted $leaf_name
        }
    }
    puts $report [format "%-5s late group, predicted error %.1f ps" $name $error]
}
if {[llength $retapped_nets] || [llength $inserted]} {
    estimate_parasitics -placement
    set late_after [group_means]
    dict for {name corners} $routed {
        dict for {scene value} $corners {
            dict set routed $name $scene \
                [expr {$value + [dict get $late_after $name $scene] - [dict get $late_placed $name $scene]}]
        }
    }
    dict for {name registers} $routed_pins {
        dict for {pin corners} $registers {
            foreach scene {slow fast} {
                dict set routed_pins $name $pin $scene [expr {[dict get $corners $scene] \
                    + [pin_arrival $pin_object($pin) $scene] - [dict get $late_pins_before $pin $scene]}]
            }
        }
    }
    puts $report ""
}
foreach clock {clk hclk} {
    set short 0
    foreach {name group} $port_groups {
        if {[lindex $group 0] ne $clock} continue
        foreach scene {slow fast} {
            if {[dict get $port_latency $name $scene] - [dict get $routed $name $scene] > 0.3 * $port_latency_tolerance} {
                set short 1
            }
        }
    }
    if {!$short} {
        puts $report "$clock: no root delay, routed error [format %.1f [target_error $routed $clock]] ps"
        continue
    }

    # The buffer is tried beside the clock pin, where it drives the wire to
    # the tree, and beside the tree's first cells, where the pin still
    # drives that wire and the buffer only a short one.
    set term [$block findBTerm $clock]
    set box [$term getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set location [list $x 3.0]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[$term getNet] getITerms] {
        lassign [[$load getInst] getLocation] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
        incr count
    }
    set places [list pin $location]
    if {$count} {
        lappend places tree [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    }

    estimate_parasitics -placement
    set placed [group_means]
    set buffer [insert_buffer -net [[$term getNet] getName] -buffer_cell [lindex $candidates 0] \
                    -location $location -buffer_name ${clock}_latency -net_name ${clock}_latency]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set best ""
    set best_place ""
    set best_error 1e9
    foreach {place point} $places {
        lassign $point point_x point_y
        $buffer_inst setLocation [expr {round($point_x * $dbu)}] [expr {round($point_y * $dbu)}]
        foreach cell $candidates {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set trial [group_means]
            set predicted {}
            dict for {name corners} $routed {
                dict for {scene value} $corners {
                    dict set predicted $name $scene \
                        [expr {$value + [dict get $trial $name $scene] - [dict get $placed $name $scene]}]
                }
            }
            set error [target_error $predicted $clock]
            puts $report [format "%-5s %-22s %-5s predicted error %6.1f ps" $clock $cell $place $error]
            if {$error < $best_error} {
                set best $cell
                set best_place $place
                set best_error $error
            }
        }
    }
    lassign [dict get $places $best_place] point_x point_y
    $buffer_inst setLocation [expr {round($point_x * $dbu)}] [expr {round($point_y * $dbu)}]
    # Without the delay the clock may still be nearer its figures, and the
    # buffer is then taken out again.
    set unbuffered [target_error $routed $clock]
    if {$best_error >= $unbuffered} {
        set inst [$block findInst [get_full_name $buffer]]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set upper [$term getNet] }
            if {[$term isOutputSignal]} { set lower [$term getNet] }
        }
        foreach term [$lower getITerms] {
            if {[$term getInst] ne $inst} {
                $term disconnect
                $term connect $upper
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $lower
        puts $report "$clock: no root delay, [format %.1f $best_error] ps with $best against [format %.1f $unbuffered] ps without"
        continue
    }
    replace_cell $buffer $best
    puts $report "$clock: root delay $best beside the $best_place, predicted error [format %.1f $best_error] ps"
    lappend inserted [get_full_name $buffer]
}

# ----------------------------------------------------------------------------
#  Early port registers
# ----------------------------------------------------------------------------
# The tree builder balances a clock's sinks only to within its skew, and a
# few port registers can hang on leaves that come early. A group's spread
# is held to port_latency_spread less a margin of 4 ps: each register that
# comes earlier than that before the group's latest, at SS or FF, gets a
# delay in front of its clock pin, one buffer for the early registers of a
# leaf net, placed among them. Each cell of the list is tried at the placed
# estimate, and its delay there is added to the routed figures; the one that
# brings every register it drives inside the window at both corners, with
# the least distance from the window's middle at SS, is kept. A root delay
# moves every sink alike, so it leaves the windows as they are.
set spread_window [expr {$port_latency_spread - 4.0}]
set delay_cells {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12} {
    foreach vt {R L} {
        lappend delay_cells ${size}_ASAP7_75t_$vt
    }
}
set trims 0
dict for {name registers} $routed_pins {
    set latest {}
    foreach scene {slow fast} {
        dict set latest $scene [tcl::mathfunc::max {*}[lmap {pin corners} $registers {dict get $corners $scene}]]
    }
    set early {}
    dict for {pin corners} $registers {
        foreach scene {slow fast} {
            if {[dict get $corners $scene] < [dict get $latest $scene] - $spread_window} {
                set net [get_full_name [get_nets -of_objects $pin_object($pin)]]
                dict lappend early $net $pin
                break
            }
        }
    }
    if {[dict size $early] == 0} {
        puts $report [format "%-5s spread %.1f ps at SS, %.1f ps at FF: no early register" $name \
            [expr {[dict get $latest slow] - [tcl::mathfunc::min {*}[lmap {pin corners} $registers {dict get $corners slow}]]}] \
            [expr {[dict get $latest fast] - [tcl::mathfunc::min {*}[lmap {pin corners} $registers {dict get $corners fast}]]}]]
        continue
    }
    dict for {net pins} $early {
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [[$block findInst [get_full_name [get_cells -of_objects $pin_object($pin)]]] getLocation] load_x load_y
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
        }
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
        estimate_parasitics -placement
        set before {}
        foreach pin $pins {
            foreach scene {slow fast} {
                dict set before $pin $scene [pin_arrival $pin_object($pin) $scene]
            }
        }
        incr trims
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [lmap pin $pins {set pin_object($pin)}] \
                        -location $location -buffer_name ${name}_early -net_name ${name}_early]
        set best ""
        set best_score 1e9
        foreach cell $delay_cells {
            replace_cell $buffer $cell
            estimate_parasitics -placement
            set outside 0.0
            set distance 0.0
            foreach pin $pins {
                foreach scene {slow fast} {
                    set predicted [expr {[dict get $registers $pin $scene] + [pin_arrival $pin_object($pin) $scene] \
                                         - [dict get $before $pin $scene]}]
                    set high [expr {[dict get $latest $scene] - 1.0}]
                    set low [expr {[dict get $latest $scene] - $spread_window}]
                    set outside [expr {$outside + max(0.0, $predicted - $high) + max(0.0, $low - $predicted)}]
                    if {$scene eq "slow"} {
                        set distance [expr {max($distance, abs($predicted - ($high + $low) / 2.0))}]
                    }
                }
            }
            set score [expr {1000.0 * $outside + $distance}]
            puts $report [format "%-5s %-40s %-22s outside %6.1f ps, from the middle %6.1f ps" $name $net $cell $outside $distance]
            if {$score < $best_score} {
                set best $cell
                set best_score $score
            }
        }
        replace_cell $buffer $best
        puts $report [format "%-5s %-40s %d early registers: delay %s" $name $net [llength $pins] $best]
        lappend inserted [get_full_name $buffer]
    }
}

# ----------------------------------------------------------------------------
#  Place and route the root delays
# ----------------------------------------------------------------------------
if {[llength $inserted] || [llength $retapped_nets]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $inserted} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    foreach name $inserted {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts $report "rerouted [$net getName]"
        }
    }
    foreach net [lsort -unique $retapped_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts $report "rerouted [$net getName]"
    }
    set_global_routing_layer_adjustment M2-M3 0.30
    set_global_routing_layer_adjustment M4-$top_routing_layer 0.20
    global_route -end_incremental
    set antenna_nets [check_antennas -report_file $build/latency_antenna.rpt]
    if {$antenna_nets > 0} {
        error "$antenna_nets nets break antenna rules after the root delays"
    }
    set drc_report $build/latency_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report \
        -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
        -droute_end_iter 64 -verbose 1
    if {![file exists $drc_report] || [file size $drc_report] > 0} {
        error "the router left violations after the root delays, see $drc_report"
    }
} else {
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
#  Routed result
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
write_spef $build/latency_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/latency_after.spef
}
without_derates
set final [group_means]
puts $report ""
puts $report [format "%-5s %-6s %10s %10s %10s" group corner target routed error]
dict for {name group} $port_latency {
    foreach scene {slow fast} {
        set value [dict get $final $name $scene]
        puts $report [format "%-5s %-6s %10.1f %10.1f %10.1f" $name $scene [dict get $group $scene] $value \
            [expr {$value - [dict get $group $scene]}]]
    }
}
close $report

check_spares 8_latency
write_db $build/8_latency.odb
