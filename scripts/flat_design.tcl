# ============================================================================
#  flat_design.tcl    Slice read flat across both levels
# ============================================================================

proc check_fail {check message} {
    puts "$check: FAIL $message"
    exit 1
}

proc required_file {check variable} {
    return [corner_file $check $variable ""]
}

proc corner_file {check variable corner} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        check_fail $check "$variable is not set"
    }
    set path [string map [list %c $corner] $::env($variable)]
    if {![file readable $path]} {
        check_fail $check "$variable: $path is missing"
    }
    return $path
}

# Figures from one child session, as name value pairs
proc read_figures {check log} {
    set figures [dict create]
    set handle [open $log r]
    foreach line [split [read $handle] \n] {
        if {[regexp {^FIGURE\s+(\S+)\s+(\S+)\s*$} $line -> name value]} {
            if {![string is double -strict $value]} {
                close $handle
                check_fail $check "unreadable figure in $log: $line"
            }
            dict set figures $name $value
        }
    }
    close $handle
    return $figures
}

# Runs this script again for one mode and corner, so that every session
# reads one SDC and one corner's Liberty.
proc run_session {check script mode corner folder} {
    set tool [info nameofexecutable]
    if {[info exists ::env(CHECK_TOOL)]} {
        set tool $::env(CHECK_TOOL)
    }
    set limit 1800
    if {[info exists ::env(CHECK_TIMEOUT)]} {
        set limit $::env(CHECK_TIMEOUT)
    }
    set log $folder/${mode}_${corner}.log
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set status [catch {exec timeout $limit $tool -no_init -exit $script > $log 2>@1} result]
    unset ::env(CHECK_MODE) ::env(CHECK_CORNER)
    if {$status} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
            check_fail $check "$mode $corner timed out after $limit s, see $log"
        }
        set reason "session failed"
        set handle [open $log r]
        foreach line [split [read $handle] \n] {
            if {[regexp "^$check: FAIL (.*)\$" $line -> message]} {
                set reason $message
            }
        }
        close $handle
        check_fail $check "$mode $corner: $reason, see $log"
    }
    set done 0
    set handle [open $log r]
    foreach line [split [read $handle] \n] {
        if {[string match "SESSION DONE*" $line]} {
            set done 1
        }
    }
    close $handle
    if {!$done} {
        check_fail $check "$mode $corner session ended early, see $log"
    }
    return [read_figures $check $log]
}

# ----------------------------------------------------------------------------
#  Design, libraries and parasitics
# ----------------------------------------------------------------------------
proc read_flat_slice {check mode corner} {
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

    foreach path [concat $platform/lef/asap7_tech_1x_201209.lef \
                      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x28.lef] {
        if {![file readable $path]} {
            check_fail $check "LEF $path is missing"
        }
        read_lef $path
    }

    set kit_corner [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                           AO_${vt}_${kit_corner}_nldm_211120.lib.gz OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
            set path $platform/lib/NLDM/asap7sc7p5t_$group
            if {![file readable $path]} {
                check_fail $check "Liberty $path is missing"
            }
            read_liberty $path
        }
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
        set path $platform/lib/NLDM/$macro.lib
        if {![file readable $path]} {
            check_fail $check "Liberty $path is missing"
        }
        read_liberty $path
    }

    foreach variable {FLAT_LANE_NETLIST FLAT_VERIFY_NETLIST FLAT_TOP_NETLIST} {
        read_verilog [required_file $check $variable]
    }
    if {[catch {link_design -hier asf_top} message]} {
        check_fail $check "link failed: $message"
    }
    foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_verify} master {asf_lane asf_lane asf_lane asf_lane asf_verify} {
        set cell [get_cells -quiet $instance]
        if {[llength $cell] != 1 || ![string match ${master}* [get_property $cell ref_name]]} {
            check_fail $check "no instance $instance of $master ([expr {[llength $cell] ? [get_property $cell ref_name] : {none}}])"
        }
    }

    # One extraction a level; %c in a path stands for the corner
    set lane_spef [corner_file $check FLAT_LANE_SPEF $corner]
    foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
        read_spef -path $instance $lane_spef
    }
    read_spef -path u_verify [corner_file $check FLAT_VERIFY_SPEF $corner]
    read_spef [corner_file $check FLAT_TOP_SPEF $corner]

    # The layout is routed, so port budgets count from the built tree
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
    if {[llength [get_clocks -quiet clk]] != 1} {
        check_fail $check "the SDC defines no clock clk"
    }
}

# Drivers without parasitics, each as name, cell, class and loads. The
# class is tie, constant, unloaded (no net or no load), partial (some
# loads without parasitics) or loaded.
proc unannotated_drivers {check} {
    sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found\s+(\d+)\s+unannotated drivers} $text -> count]
        || ![regexp {Found\s+(\d+)\s+partially unannotated drivers} $text -> partial]} {
        check_fail $check "cannot read the parasitic annotation report"
    }
    set drivers {}
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^Found\s+\d+\s+(unannotated|partially unannotated) drivers} $line -> section]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {$section eq ""} {
            check_fail $check "unreadable line in the parasitic annotation report: $line"
        }
        set pin [get_pins -quiet $name]
        set cell port
        if {[llength $pin] == 1} {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            set logic_pin $pin
        } else {
            set pin [get_ports -quiet $name]
            if {[llength $pin] != 1} {
                check_fail $check "unannotated driver $name not found"
            }
            set logic_pin [sta::get_port_pin $pin]
        }
        set loads 0
        if {[llength [get_nets -quiet -of_objects $pin]]} {
            sta::with_output_to_variable net_report {report_net $name}
            if {![regexp {Number of loads:\s+(\d+)} $net_report -> loads]} {
                check_fail $check "cannot read the loads of $name"
            }
        }
        if {$section eq "partially unannotated"} {
            set class partial
        } elseif {[regexp {^TIE(HI|LO)} $cell]} {
            set class tie
        } elseif {[sta::pin_sim_logic_value $logic_pin] in {0 1}} {
            set class constant
        } elseif {$loads == 0} {
            set class unloaded
        } else {
            set class loaded
        }
        lappend drivers [list $name $cell $class $loads]
    }
    if {[llength $drivers] != $count + $partial} {
        check_fail $check "[expr {$count + $partial}] drivers without parasitics, [llength $drivers] of them listed"
    }
    return $drivers
}
