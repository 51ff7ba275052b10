# ============================================================================
#  input_hold.tcl    Hold at the slice's inputs, flat against the top alone
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set check input_hold
set folder build/checks/input_hold
if {[info exists ::env(CHECK_BUILD)]} {
    set folder $::env(CHECK_BUILD)
}

# The routed top with its partitions as their timing views, as the top's
# own layout stages time it
proc read_top_alone {check mode corner} {
    set flow_home /opt/orfs/flow
    if {[info exists ::env(FLOW_HOME)]} {
        set flow_home $::env(FLOW_HOME)
    }
    set platform $flow_home/platforms/asap7
    if {[info exists ::env(PLATFORM_DIR)]} {
        set platform $::env(PLATFORM_DIR)
    }
    set threads 4
    if {[info exists ::env(THREADS)]} {
        set threads [expr {min($::env(THREADS), 4)}]
    }
    set_thread_count $threads
    set views [required_file $check TOP_VIEWS]

    foreach path [concat $platform/lef/asap7_tech_1x_201209.lef \
                      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x28.lef \
                      $views/asf_lane.lef $views/asf_verify.lef] {
        if {![file readable $path]} {
            check_fail $check "LEF $path is missing"
        }
        read_lef $path
    }

    set kit_corner [dict get {slow SS fast FF} $corner]
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                           AO_${vt}_${kit_corner}_nldm_211120.lib.gz OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
            lappend libraries $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
        lappend libraries $platform/lib/NLDM/$macro.lib
    }
    foreach block {asf_lane asf_verify} {
        lappend libraries $views/${block}_$corner.lib
    }
    foreach path $libraries {
        if {![file readable $path]} {
            check_fail $check "Liberty $path is missing"
        }
        read_liberty $path
    }

    read_verilog [required_file $check FLAT_TOP_NETLIST]
    if {[catch {link_design asf_top} message]} {
        check_fail $check "link failed: $message"
    }
    foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_verify} master {asf_lane asf_lane asf_lane asf_lane asf_verify} {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne $master} {
            check_fail $check "no view $master at $instance"
        }
    }
    read_spef [corner_file $check FLAT_TOP_SPEF $corner]

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set sdc constraints/asf_top.sdc
    if {[info exists ::env(FLAT_SDC)]} {
        set sdc $::env(FLAT_SDC)
    }
    if {![file readable $sdc]} {
        check_fail $check "SDC $sdc is missing"
    }
    if {[catch {read_sdc $sdc} message]} {
        check_fail $check "SDC failed: $message"
    }
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
#  One view, mode and corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_MODE)]} {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set view $::env(CHECK_VIEW)
    if {$view eq "flat"} {
        read_flat_slice $check $mode $corner
    } else {
        read_top_alone $check $mode $corner
    }
    set_timing_derate -early 0.95 -cell_delay -net_delay
    set_timing_derate -late 1.05 -cell_delay -net_delay

    # Worst hold path from every data input; clocks, the asynchronous reset
    # and the mode ports have none.
    set clock_ports [lmap port [get_ports -quiet {clk hclk}] {get_full_name $port}]
    set handle [open $folder/$view/${mode}_$corner.txt w]
    set timed 0
    foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
        if {$port in $clock_ports} {
            continue
        }
        set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts $handle [format "%-16s %10s %s" $port - -]
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        puts $handle [format "%-16s %10.2f %s" $port [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
        incr timed
    }
    close $handle
    puts "FIGURE timed_inputs $timed"
    puts "SESSION DONE"
    exit 0
}

# ----------------------------------------------------------------------------
#  Pad of the top's global-route stage
# ----------------------------------------------------------------------------
set pad_source flow/route_global.tcl
if {[info exists ::env(ROUTE_SCRIPT)]} {
    set pad_source $::env(ROUTE_SCRIPT)
}
if {![file readable $pad_source]} {
    check_fail $check "$pad_source is missing"
}
set handle [open $pad_source r]
set found [regexp -all -inline -line {^\s*set\s+input_hold_pad\s+(\S+)\s*$} [read $handle]]
close $handle
if {[llength $found] != 2} {
    check_fail $check "no single input_hold_pad in $pad_source"
}
set pad [lindex $found 1]
if {![string is double -strict $pad]} {
    check_fail $check "input_hold_pad '$pad' in $pad_source is no number"
}

# ----------------------------------------------------------------------------
#  Flat and top alone at FF, func and shift
# ----------------------------------------------------------------------------
proc read_slacks {check path} {
    if {![file readable $path]} {
        check_fail $check "no port list $path"
    }
    set slacks [dict create]
    set handle [open $path r]
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 3} {
            close $handle
            check_fail $check "unreadable line in $path: $line"
        }
        lassign $line port slack endpoint
        if {$slack ne "-" && ![string is double -strict $slack]} {
            close $handle
            check_fail $check "unreadable slack in $path: $line"
        }
        dict set slacks $port [list $slack $endpoint]
    }
    close $handle
    return $slacks
}

set corner fast
set results [dict create]
foreach mode {func shift} {
    foreach view {flat top} {
        file mkdir $folder/$view
        file delete -force $folder/$view/${mode}_$corner.txt
        set ::env(CHECK_VIEW) $view
        set figures [run_session $check [file normalize [info script]] $mode $corner $folder/$view]
        unset ::env(CHECK_VIEW)
        if {![dict exists $figures timed_inputs]} {
            check_fail $check "$view $mode $corner gave no timed_inputs"
        }
        set slacks [read_slacks $check $folder/$view/${mode}_$corner.txt]
        set listed [llength [lsearch -all -not -index 0 [dict values $slacks] -]]
        if {$listed == 0} {
            check_fail $check "$view $mode $corner timed no input"
        }
        if {$listed != [dict get $figures timed_inputs]} {
            check_fail $check "$view $mode $corner listed $listed timed inputs of [dict get $figures timed_inputs]"
        }
        dict set results $mode $view $slacks
    }
}

# A port's group is its name without the bit
proc port_group {port} {
    return [regsub {\[\d+\]$} $port {}]
}

set misses {}
set rows {}
set details {}
set worst_flat {}
set worst_over {}
foreach mode {func shift} {
    set flat [dict get $results $mode flat]
    set top [dict get $results $mode top]
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $top]]} {
        check_fail $check "$mode: the flat slice and the top alone have other input ports"
    }
    set groups [dict create]
    dict for {port entry} $flat {
        lassign $entry flat_slack flat_end
        lassign [dict get $top $port] top_slack top_end
        if {$flat_slack eq "-" && $top_slack eq "-"} {
            continue
        }
        if {$flat_slack eq "-" || $top_slack eq "-"} {
            check_fail $check "$mode: $port has a hold path [expr {$flat_slack eq {-} ? {only in the top alone} : {only in the flat slice}}]"
        }
        set over [expr {round(($top_slack - $flat_slack) * 100) / 100.0}]
        lappend details [format "%-6s %-16s %8.2f %8.2f %8.2f  %s  %s" $mode $port $flat_slack $top_slack $over $flat_end $top_end]
        set group [port_group $port]
        if {![dict exists $groups $group]} {
            dict set groups $group [dict create ports 0 flat $flat_slack flat_port $port top $top_slack over $over over_port $port]
        }
        set row [dict get $groups $group]
        dict incr row ports
        if {$flat_slack < [dict get $row flat]} {
            dict set row flat $flat_slack
            dict set row flat_port $port
        }
        if {$top_slack < [dict get $row top]} {
            dict set row top $top_slack
        }
        if {$over > [dict get $row over]} {
            dict set row over $over
            dict set row over_port $port
        }
        dict set groups $group $row
    }
    if {[dict size $groups] == 0} {
        check_fail $check "$mode: no input port has a hold path"
    }
    set mode_flat {}
    set mode_over {}
    foreach group [lsort [dict keys $groups]] {
        set row [dict get $groups $group]
        lappend rows [format "%-6s %-10s %6d %9.1f %-14s %9.1f %9.1f %-14s" $mode $group [dict get $row ports] \
                          [dict get $row flat] [dict get $row flat_port] [dict get $row top] [dict get $row over] \
                          [dict get $row over_port]]
        lappend mode_flat [dict get $row flat]
        lappend mode_over [dict get $row over]
        if {[dict get $row flat] < 0} {
            lappend misses "$mode [dict get $row flat_port] flat hold [format %.1f [dict get $row flat]] ps"
        }
        if {[dict get $row over] > $pad} {
            lappend misses "$mode [dict get $row over_port] top alone over by [format %.1f [dict get $row over]] ps"
        }
    }
    set mode_flat [tcl::mathfunc::min {*}$mode_flat]
    set mode_over [tcl::mathfunc::max {*}$mode_over]
    puts "FIGURE hold_wns_ps_$mode $mode_flat"
    puts "FIGURE over_ps_$mode $mode_over"
    lappend worst_flat $mode_flat
    lappend worst_over $mode_over
}
set worst_flat [tcl::mathfunc::min {*}$worst_flat]
set worst_over [tcl::mathfunc::max {*}$worst_over]

set report {}
lappend report "Hold at FF from the slice's inputs, flat and top alone, ps; input_hold_pad $pad ps from $pad_source"
lappend report [format "%-6s %-10s %6s %9s %-14s %9s %9s %-14s" mode group ports flat "worst port" top over "at port"]
set report [concat $report $rows]
set handle [open $folder/input_hold.rpt w]
puts $handle [join $report \n]
puts $handle ""
puts $handle [format "%-6s %-16s %8s %8s %8s  %s" mode port flat top over "flat endpoint, top endpoint"]
puts $handle [join $details \n]
close $handle
puts [join $report \n]
puts ""
puts "Every port with both endpoints is listed in $folder/input_hold.rpt."

puts "FIGURE input_hold_pad_ps $pad"
puts "FIGURE hold_wns_ps $worst_flat"
puts "FIGURE over_ps $worst_over"
if {[llength $misses]} {
    puts "$check: FAIL flat hold [format %.1f $worst_flat] ps, top alone over by up to [format %.1f $worst_over] ps against a pad of $pad ps, [llength $misses] miss(es): [join $misses {, }]"
    exit 1
}
puts "$check: PASS flat hold [format %.1f $worst_flat] ps, top alone over by up to [format %.1f $worst_over] ps, within the pad of $pad ps, func and shift at FF"
exit 0
