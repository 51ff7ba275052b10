# ============================================================================
#  rebudget.tcl    Partition port budgets from flat timing
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set check rebudget

# Interfaces as name, launch level, capture level and the pin sets the path
# crosses in order
set interfaces {}
foreach lane {0 1 2 3} {
    set inst u_lane$lane
    lappend interfaces \
        cand$lane        $inst    u_verify [list [list $inst/cand_valid $inst/cand_data*] \
                                               [list u_verify/cand${lane}_valid u_verify/cand${lane}_data*]] \
        ready$lane       u_verify $inst    [list u_verify/cand${lane}_ready $inst/cand_ready] \
        beat_valid$lane  top      $inst    [list $inst/beat_valid] \
        beat_data$lane   top      $inst    [list $inst/beat_data*] \
        seed$lane        top      $inst    [list $inst/seed_*] \
        cfg$lane         top      $inst    [list $inst/cfg_enable] \
        reset$lane       top      $inst    [list $inst/rst_n] \
        beat_ready$lane  $inst    top      [list $inst/beat_ready] \
        stat$lane        $inst    top      [list $inst/stat_*]
}
lappend interfaces \
    result               u_verify top      [list [list u_verify/res_valid u_verify/res_data*]] \
    result_ready         top      u_verify [list u_verify/res_ready] \
    verify_cfg           top      u_verify [list u_verify/cfg_*] \
    verify_reset         top      u_verify [list u_verify/rst_n] \
    verify_stat          u_verify top      [list u_verify/stat_*]

# Budgets: one SDC value each, the interfaces it is set from, the side of
# the path it constrains and the number of levels that share the slack
set budgets {
    lane_cand_out           {cand0 cand1 cand2 cand3}                            launch  3
    lane_cand_ready_in      {ready0 ready1 ready2 ready3}                        capture 3
    lane_beat_valid_in      {beat_valid0 beat_valid1 beat_valid2 beat_valid3}    capture 2
    lane_beat_data_in       {beat_data0 beat_data1 beat_data2 beat_data3}        capture 2
    lane_seed_in            {seed0 seed1 seed2 seed3}                            capture 2
    lane_cfg_in             {cfg0 cfg1 cfg2 cfg3}                                capture 2
    lane_reset_in           {reset0 reset1 reset2 reset3}                        capture 2
    lane_beat_ready_out     {beat_ready0 beat_ready1 beat_ready2 beat_ready3}    launch  2
    lane_stat_out           {stat0 stat1 stat2 stat3}                            launch  2
    verify_cand_in          {cand0 cand1 cand2 cand3}                            capture 3
    verify_ready_out        {ready0 ready1 ready2 ready3}                        launch  3
    verify_result_out       {result}                                             launch  2
    verify_result_ready_in  {result_ready}                                       capture 2
    verify_cfg_in           {verify_cfg}                                         capture 2
    verify_reset_in         {verify_reset}                                       capture 2
    verify_stat_out         {verify_stat}                                        launch  2
}

proc level_of {pin} {
    if {[regexp {^(u_lane[0-3]|u_verify)/} [get_full_name $pin] -> level]} {
        return $level
    }
    return top
}

# Mean clock arrival of a level's registers, midway between early and late,
# as the port budgets count it
proc mean_arrival {check level} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[level_of $pin] ne $level} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        # A spare flop's clock pin is tied and carries no clock, and its
        # infinite arrivals would turn the mean into NaN.
        if {![llength [get_property $pin clocks]]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            continue
        }
        set total [expr {$total + ($late + $early) / 2.0}]
        incr count
    }
    if {$count == 0} {
        check_fail $check "no clocked registers in $level"
    }
    return [expr {$total / $count}]
}

proc json_number {check text key} {
    if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $text -> value] || ![string is double -strict $value]} {
        check_fail $check "no $key in the path report"
    }
    return [expr {$value * 1e12}]
}

# Both parts of a partition crossing at its worst bit, from the partition's
# mean clock arrival. An output's own part is the latest arrival at its
# driver, an input's is the cycle less the earliest required time at its
# loads; the other side of the crossing takes the complement.
proc crossing_parts {check crossing level side period mean uncertainty} {
    set own {}
    set other {}
    foreach port [get_pins $crossing] {
        set net [get_nets -quiet [get_full_name $port]]
        if {[llength $net] != 1} {
            check_fail $check "no net inside $level at [get_full_name $port]"
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin is_hierarchical]} {
                continue
            }
            set direction [get_property $pin direction]
            if {($side eq "launch" && $direction ne "output") || ($side eq "capture" && $direction ne "input")} {
                continue
            }
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_max_$edge]
                set slack [get_property $pin slack_max_$edge]
                if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e6} {
                    continue
                }
                set required [expr {$arrival + $slack}]
                if {$side eq "launch"} {
                    lappend own [expr {$arrival - $mean + $uncertainty}]
                    lappend other [expr {$period + $mean - $required}]
                } else {
                    lappend own [expr {$period + $mean - $required}]
                    lappend other [expr {$arrival - $mean + $uncertainty}]
                }
            }
        }
    }
    if {![llength $own]} {
        check_fail $check "no timed $side pin inside $level at $crossing"
    }
    return [list [tcl::mathfunc::max {*}$own] [tcl::mathfunc::max {*}$other]]
}

# Worst setup or hold slack of every path that ends in an instance or leaves it
proc instance_slack {check instance delay} {
    set ends [lmap pin [all_registers -data_pins] {expr {[level_of $pin] eq $instance ? $pin : [continue]}}]
    set outputs [get_pins -quiet -filter "direction == output" $instance/*]
    if {[llength $ends] == 0 || [llength $outputs] == 0} {
        check_fail $check "no registers or outputs in $instance"
    }
    set worst {}
    foreach paths [list [find_timing_paths -to $ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1] \
                       [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1 -endpoint_path_count 1]] {
        if {[llength $paths] == 0} {
            check_fail $check "no $delay path in or out of $instance"
        }
        lappend worst [get_property [lindex $paths 0] slack]
    }
    return [tcl::mathfunc::min {*}$worst]
}

# ----------------------------------------------------------------------------
#  One corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_MODE)]} {
    read_flat_slice $check $::env(CHECK_MODE) $::env(CHECK_CORNER)
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late 1.05 -cell_delay -net_delay

    # Every pin set must exist before any path is read
    foreach {name launch capture crossings} $interfaces {
        foreach crossing $crossings {
            foreach pattern $crossing {
                if {[llength [get_pins -quiet $pattern]] == 0} {
                    check_fail $check "no pin matches $pattern"
                }
            }
        }
    }

    if {$::env(CHECK_CORNER) eq "fast"} {
        foreach lane {0 1 2 3} {
            puts "FIGURE u_lane${lane}_hold_ps [instance_slack $check u_lane$lane min]"
        }

        # Hold through each interface, and the earliest data change at the
        # capturing partition's pins after its mean clock arrival, which the
        # 0 ps minimum input delays take to be at least 0
        foreach level {u_lane0 u_lane1 u_lane2 u_lane3 u_verify} {
            set mean($level) [mean_arrival $check $level]
        }
        foreach {name launch capture crossings} $interfaces {
            set through [get_pins [lindex $crossings 0]]
            set paths [find_timing_paths -through $through -path_delay min -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] == 0} {
                check_fail $check "no hold path for $name"
            }
            puts "FIGURE ${name}_hold_ps [get_property [lindex $paths 0] slack]"
            if {$capture ne "top"} {
                set earliest {}
                foreach port [get_pins [lindex $crossings end]] {
                    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
                        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"
                            || [level_of $pin] ne $capture} {
                            continue
                        }
                        foreach edge {rise fall} {
                            set arrival [get_property $pin arrival_min_$edge]
                            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                                lappend earliest $arrival
                            }
                        }
                    }
                }
                if {![llength $earliest]} {
                    check_fail $check "no early arrival at the pins of $name"
                }
                puts "FIGURE ${name}_early_ps [expr {[tcl::mathfunc::min {*}$earliest] - $mean($capture)}]"
            }
        }
        puts "SESSION DONE"
        exit 0
    }

    set period [get_property [get_clocks clk] period]
    puts "FIGURE period_ps $period"
    foreach level {u_lane0 u_lane1 u_lane2 u_lane3 u_verify top} {
        set mean($level) [mean_arrival $check $level]
        puts "FIGURE ${level}_mean_ps $mean($level)"
    }
    foreach lane {0 1 2 3} {
        puts "FIGURE u_lane${lane}_setup_ps [instance_slack $check u_lane$lane max]"
    }

    # Register pins of each level
    set register_clocks [dict create]
    set register_data [dict create]
    foreach pin [all_registers -clock_pins] {
        dict lappend register_clocks [level_of $pin] $pin
    }
    foreach pin [all_registers -data_pins] {
        dict lappend register_data [level_of $pin] $pin
    }

    # The first pin set alone is named, because a partition's output and the
    # next partition's input lie on one net.
    foreach {name launch capture crossings} $interfaces {
        set through [get_pins [lindex $crossings 0]]
        set paths [find_timing_paths -from [dict get $register_clocks $launch] -through $through \
                       -to [dict get $register_data $capture] -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            check_fail $check "no setup path for $name"
        }
        set path [lindex $paths 0]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[level_of $start] ne $launch || [level_of $end] ne $capture} {
            check_fail $check "$name runs from [get_full_name $start] to [get_full_name $end], not $launch to $capture"
        }

        # Last pin of the launching level and first of the capturing level
        set points [get_property $path points]
        set first_in -1
        for {set index 0} {$index < [llength $points]} {incr index} {
            if {[level_of [get_property [lindex $points $index] pin]] eq $capture} {
                set first_in $index
                break
            }
        }
        set last_out -1
        for {set index 0} {$index < $first_in} {incr index} {
            if {[level_of [get_property [lindex $points $index] pin]] eq $launch} {
                set last_out $index
            }
        }
        if {$first_in < 0 || $last_out < 0} {
            check_fail $check "$name: the path does not cross from $launch to $capture"
        }
        set out_arrival [get_property [lindex $points $last_out] arrival]
        set in_arrival [get_property [lindex $points $first_in] arrival]
        set end_arrival [get_property $path arrival]
        set required [get_property $path required]
        set slack [get_property $path slack]

        # Clock arrivals at both registers
        set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
        if {[llength $clock_pins] != 1} {
            check_fail $check "$name: no single clock pin on [get_full_name $start]"
        }
        set launch_clock [get_property [lindex $clock_pins 0] arrival_max_rise]
        set capture_clock [get_property [get_property $path endpoint_clock_pin] arrival_min_rise]

        # Setup time and pessimism removal of the same path
        sta::with_output_to_variable text {
            report_checks -from [get_cells -of_objects $start] -through $through -to $end -path_delay max -format json
        }
        set setup [json_number $check $text margin]
        set crpr [json_number $check $text crpr]
        if {abs([json_number $check $text slack] - $slack) > 1.0} {
            check_fail $check "$name: the path report disagrees with the path found"
        }

        set parts [dict create \
            launch_clock  $launch_clock \
            launch_level  [expr {$out_arrival - $launch_clock}] \
            top           [expr {$in_arrival - $out_arrival}] \
            capture_level [expr {$end_arrival - $in_arrival + $setup}] \
            capture_clock $capture_clock \
            uncertainty   [expr {$period + $capture_clock + $crpr - $setup - $required}] \
            crpr          $crpr \
            slack         $slack]
        set uncertainty [dict get $parts uncertainty]
        if {$launch ne "top"} {
            lassign [crossing_parts $check [lindex $crossings 0] $launch launch $period $mean($launch) $uncertainty] \
                own other
            dict set parts launch_bit $own
            if {$capture eq "top"} {
                dict set parts top_bit $other
            }
        }
        if {$capture ne "top"} {
            lassign [crossing_parts $check [lindex $crossings end] $capture capture $period $mean($capture) $uncertainty] \
                own other
            dict set parts capture_bit $own
            if {$launch eq "top"} {
                dict set parts top_bit $other
            }
        }
        dict for {part value} $parts {
            puts "FIGURE ${name}_$part $value"
        }
        puts "PATH $name [get_full_name $start] [get_full_name [get_property [lindex $points $last_out] pin]] [get_full_name [get_property [lindex $points $first_in] pin]] [get_full_name $end]"
    }
    puts "SESSION DONE"
    exit 0
}

# ----------------------------------------------------------------------------
#  Decomposition and budgets
# ----------------------------------------------------------------------------
set folder build/checks/rebudget
if {[info exists ::env(CHECK_BUILD)]} {
    set folder $::env(CHECK_BUILD)
}
file mkdir $folder
set slow [run_session $check [file normalize [info script]] func slow $folder]
set fast [run_session $check [file normalize [info script]] func fast $folder]
set period [dict get $slow period_ps]

proc figure {check figures name} {
    if {![dict exists $figures $name]} {
        check_fail $check "no figure $name"
    }
    return [dict get $figures $name]
}

puts "Worst setup path through each interface, func SS, ps"
puts [format "%-14s %-8s %-8s %8s %8s %8s %8s %8s %8s %6s %8s" interface launch capture \
          "clk in" launch top capture "clk out" uncert crpr slack]
set rows [dict create]
foreach {name launch capture crossings} $interfaces {
    set row [dict create launch $launch capture $capture]
    foreach part {launch_clock launch_level top capture_level capture_clock uncertainty crpr slack} {
        dict set row $part [figure $check $slow ${name}_$part]
    }
    set closure [expr {$period - [dict get $row launch_clock] - [dict get $row launch_level] - [dict get $row top] \
                           - [dict get $row capture_level] + [dict get $row capture_clock] - [dict get $row uncertainty] \
                           + [dict get $row crpr] - [dict get $row slack]}]
    if {abs($closure) > 0.5} {
        check_fail $check "$name: the parts miss the slack by [format %.1f $closure] ps"
    }
    puts [format "%-14s %-8s %-8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6.1f %8.1f" $name $launch $capture \
              {*}[lmap part {launch_clock launch_level top capture_level capture_clock uncertainty crpr slack} {dict get $row $part}]]
    dict set rows $name $row
}

# A partition's part is counted from its own mean clock arrival, as its
# port budgets are, carries the setup uncertainty that its own analysis
# adds and takes no credit for clock pessimism removal. Each part is the larger of its time on the worst path and at its
# worst bit, because the worst path need not pass a level's longest bit.
# The top's part holds wire, the top's cells, the skew between levels and
# the flat path's uncertainty.
proc party_times {check slow period name row} {
    set times [dict create]
    set launch [dict get $row launch]
    set capture [dict get $row capture]
    set uncertainty [dict get $row uncertainty]
    set used [expr {$period - [dict get $row slack]}]
    if {$launch ne "top"} {
        set time [expr {[dict get $row launch_clock] - [figure $check $slow ${launch}_mean_ps] + [dict get $row launch_level]}]
        set used [expr {$used - $time}]
        dict set times launch [expr {max($time + $uncertainty, [figure $check $slow ${name}_launch_bit])}]
    }
    if {$capture ne "top"} {
        set time [expr {[dict get $row capture_level] - [dict get $row capture_clock] + [figure $check $slow ${capture}_mean_ps]}]
        set used [expr {$used - $time}]
        set bit [expr {[figure $check $slow ${name}_capture_bit] + [dict get $row crpr]}]
        dict set times capture [expr {max($time + $uncertainty, $bit)}]
    }
    if {$launch eq "top" || $capture eq "top"} {
        set used [expr {max($used, [figure $check $slow ${name}_top_bit])}]
    }
    dict set times top $used
    return $times
}

# Each party keeps its worst measured time over the rows plus an equal share
# of what is left of the cycle. Port delays are rounded up to 10 ps, so the
# rounding goes to the top.
puts ""
puts "Port budgets, ps"
puts [format "%-24s %-8s %8s %8s %8s %8s %8s %8s" budget side measured top pool share delay keeps]
set misses {}
foreach {budget names side parties} $budgets {
    set worst [dict create launch -1e9 capture -1e9 top -1e9]
    foreach name $names {
        dict for {party time} [party_times $check $slow $period $name [dict get $rows $name]] {
            dict set worst $party [expr {max([dict get $worst $party], $time)}]
        }
    }
    set held [dict get $worst $side]
    set used 0.0
    foreach party {launch capture top} {
        if {[dict get $worst $party] > -1e9} {
            set used [expr {$used + [dict get $worst $party]}]
        }
    }
    set pool [expr {$period - $used}]
    set share [expr {$held + $pool / $parties}]
    set after [expr {int(ceil(($period - $share) / 10.0)) * 10}]
    puts [format "%-24s %-8s %8.1f %8.1f %8.1f %8.1f %8d %8.1f" $budget $side $held \
              [dict get $worst top] $pool $share $after [expr {$period - $after}]]
    puts "FIGURE ${budget}_ps $after"
    if {$after <= 0 || $after >= $period} {
        lappend misses "$budget $after ps"
    }
}

puts ""
puts "Flat slack of each lane instance, func, ps"
puts [format "%-8s %10s %10s" instance "setup SS" "hold FF"]
foreach lane {0 1 2 3} {
    set setup [figure $check $slow u_lane${lane}_setup_ps]
    set hold [figure $check $fast u_lane${lane}_hold_ps]
    puts [format "%-8s %10.1f %10.1f" u_lane$lane $setup $hold]
    puts "FIGURE u_lane${lane}_setup_ps $setup"
    puts "FIGURE u_lane${lane}_hold_ps $hold"
}

puts ""
puts "Hold through each interface, func FF, ps"
puts [format "%-14s %-8s %-8s %8s %8s" interface launch capture slack early]
foreach {name launch capture crossings} $interfaces {
    set slack [figure $check $fast ${name}_hold_ps]
    set early [expr {$capture eq "top" ? "-" : [format %.1f [figure $check $fast ${name}_early_ps]]}]
    puts [format "%-14s %-8s %-8s %8.1f %8s" $name $launch $capture $slack $early]
    if {$slack < 0} {
        lappend misses "$name hold [format %.1f $slack] ps"
    }
    if {$early ne "-" && $early < 0} {
        lappend misses "$name changes [format %.1f $early] ps before the mean clock"
    }
}

if {[llength $misses]} {
    puts "$check: FAIL [join $misses {, }]"
    exit 1
}
puts "$check: PASS [expr {[llength $interfaces] / 4}] interfaces decomposed, [expr {[llength $budgets] / 4}] budgets derived"
exit 0
