# ============================================================================
#  port_paths.tcl    Port arcs of two builds split into clock and rest
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set check port_paths
set period 909.0
set corners {slow typical fast}
if {[info exists ::env(CHECK_CORNERS)]} {
    set corners $::env(CHECK_CORNERS)
}

# Each arc as the slice model holds it, from the slice's own timing with the
# hand-off comparison's plain constraints: clock edge at the clk pin, port
# delays 0, ideal input slews, 4 fF on every output, no derates. The clock
# part is the arrival at the port register's clock pin, so that
#   setup = rest - clock, hold = rest + clock, clock to output = rest + clock.

# ----------------------------------------------------------------------------
#  One build at one corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_MODE)]} {
    set side $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set side_name [string toupper $side]
    set platform /opt/orfs/flow/platforms/asap7
    if {[info exists ::env(PLATFORM_DIR)]} {
        set platform $::env(PLATFORM_DIR)
    }
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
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
    set views [required_file $check PATHS_${side_name}_VIEWS]
    foreach block {asf_lane asf_verify} {
        if {![file readable $views/${block}_$corner.lib]} {
            check_fail $check "Liberty $views/${block}_$corner.lib is missing"
        }
        read_liberty $views/${block}_$corner.lib
    }
    read_verilog [required_file $check PATHS_${side_name}_NETLIST]
    if {[catch {link_design asf_top} message]} {
        check_fail $check "link failed: $message"
    }
    read_spef [required_file $check PATHS_${side_name}_SPEF]

    create_clock -name clk -period $period [get_ports clk]
    create_clock -name hclk -period 2000 [get_ports hclk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set inputs [get_ports {bc_valid bc_data[*] rec_ready}]
    set outputs [get_ports {bc_ready rec_valid rec_data[*]}]
    set_input_delay 0 -clock clk $inputs
    set_output_delay 0 -clock clk $outputs
    set_load 4.0 [all_outputs]

    # A register's clock pin, or a clock gate's, whose enable is checked
    proc clock_pin {cell} {
        foreach property {is_register_clock is_clock} {
            foreach pin [get_pins -quiet -of_objects $cell] {
                if {[get_property $pin direction] eq "input" && [get_property $pin $property]} {
                    return $pin
                }
            }
        }
        return ""
    }

    # Cells along a data path, between its port and its register
    proc path_cells {path} {
        set names {}
        set last ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_full_name $cell] ne $last && [clock_pin $cell] eq ""} {
                lappend names [regsub {_ASAP7_75t_} [get_property $cell ref_name] _]
            }
            set last [get_full_name $cell]
        }
        return [expr {[llength $names] ? [join $names ,] : "none"}]
    }

    # Rows of port, kind, arc, clock, register and path cells
    set rows {}
    foreach port $inputs {
        set name [get_full_name $port]
        foreach kind {setup hold} delay {max min} {
            set path [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            if {[llength $path] != 1} {
                check_fail $check "no $kind path from $name"
            }
            # A pin's arrival query can free the path, so the path is read first.
            set slack [get_property $path slack]
            set cells [path_cells $path]
            set cell [get_cells -of_objects [get_property $path endpoint]]
            set pin [clock_pin $cell]
            if {$pin eq ""} {
                check_fail $check "$name ends at [get_full_name $cell], which has no clock pin"
            }
            set clock [get_property $pin arrival_${delay}_rise]
            set arc [expr {$kind eq "setup" ? $period - $slack : -$slack}]
            lappend rows [list $name $kind $arc $clock [get_full_name $cell] $cells]
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        foreach kind {late early} delay {max min} {
            set path [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            if {[llength $path] == 0} {
                # A port tied to a constant has no arc in the model either
                continue
            }
            set slack [get_property $path slack]
            set cells [path_cells $path]
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} {
                check_fail $check "the $kind path to $name starts at the port [get_full_name $start]"
            }
            set cell [get_cells -of_objects $start]
            set pin [clock_pin $cell]
            if {$pin eq ""} {
                check_fail $check "the $kind path to $name starts at [get_full_name $start], not at a register"
            }
            set clock [get_property $pin arrival_${delay}_rise]
            set arc [expr {$kind eq "late" ? $period - $slack : $slack}]
            lappend rows [list $name $kind $arc $clock [get_full_name $cell] $cells]
        }
    }
    set handle [open $::env(CHECK_BUILD)/${side}_$corner.tsv w]
    puts $handle [join {port kind arc_ps clock_ps register path} \t]
    foreach row $rows {
        lassign $row name kind arc clock register cells
        if {![string is double -strict $arc] || ![string is double -strict $clock]} {
            check_fail $check "$name $kind has no timing ($arc, $clock)"
        }
        puts $handle [join [list $name $kind [format %.2f $arc] [format %.2f $clock] $register $cells] \t]
    }
    close $handle
    puts "FIGURE rows [llength $rows]"
    puts "SESSION DONE"
    exit 0
}

# ----------------------------------------------------------------------------
#  Both builds, every corner
# ----------------------------------------------------------------------------
set folder build/checks/port_paths
if {[info exists ::env(CHECK_BUILD)]} {
    set folder $::env(CHECK_BUILD)
}
set ::env(CHECK_BUILD) [file normalize $folder]
set bound 5.0
if {[info exists ::env(CHECK_BOUND)]} {
    set bound $::env(CHECK_BOUND)
}
file mkdir $folder
file delete {*}[glob -nocomplain $folder/*.tsv]

proc read_rows {check path} {
    if {![file readable $path]} {
        check_fail $check "no table $path"
    }
    set handle [open $path r]
    set lines [lrange [split [string trim [read $handle]] \n] 1 end]
    close $handle
    set rows [dict create]
    foreach line $lines {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            check_fail $check "unreadable line in $path: $line"
        }
        lassign $fields port kind arc clock register cells
        dict set rows "$port $kind" [list $arc $clock $register $cells]
    }
    return $rows
}

proc port_group {port} {
    return [regsub {\[\d+\]$} $port ""]
}

set report {}
lappend report "Port arcs, new minus base, ps (bound $bound)" ""
lappend report [format "%-8s %-10s %-6s %6s %9s %9s %9s  %s" corner group kind ports arc clock rest "largest arc change at"]
set details {}
set clock_details {}
set unexplained 0
set explained 0
foreach corner $corners {
    foreach side {base new} {
        run_session $check [file normalize [info script]] $side $corner $folder
    }
    set base [read_rows $check $folder/base_$corner.tsv]
    set new [read_rows $check $folder/new_$corner.tsv]
    if {[lsort [dict keys $base]] ne [lsort [dict keys $new]]} {
        check_fail $check "$corner: the builds time other port arcs"
    }
    set groups [dict create]
    set counts [dict create]
    foreach key [lsort -dictionary [dict keys $base]] {
        lassign $key port kind
        lassign [dict get $base $key] base_arc base_clock base_register base_cells
        lassign [dict get $new $key] new_arc new_clock new_register new_cells
        set arc [expr {$new_arc - $base_arc}]
        set clock [expr {$new_clock - $base_clock}]
        set rest [expr {$kind eq "setup" ? $arc + $clock : $arc - $clock}]
        set group_key "[port_group $port] $kind"
        dict incr counts $group_key
        if {![dict exists $groups $group_key] || abs($arc) > abs([lindex [dict get $groups $group_key] 0])} {
            dict set groups $group_key [list $arc $clock $rest $port]
        }
        if {abs($arc) > $bound} {
            if {abs($rest) > $bound} {
                incr unexplained
                set cause "path $base_cells"
                if {$new_cells ne $base_cells} {
                    set cause "path $base_cells now $new_cells"
                }
                lappend details [format "%-8s %-14s %-6s %8.1f %8.1f %8.1f  %s" $corner $port $kind $arc $clock $rest $cause]
            } else {
                incr explained
                lappend clock_details [format "%-8s %-14s %-6s %8.1f %8.1f %8.1f" $corner $port $kind $arc $clock $rest]
            }
        }
    }
    foreach group_key [lsort [dict keys $groups]] {
        lassign $group_key group kind
        lassign [dict get $groups $group_key] arc clock rest port
        lappend report [format "%-8s %-10s %-6s %6d %9.1f %9.1f %9.1f  %s" $corner $group $kind \
                            [dict get $counts $group_key] $arc $clock $rest $port]
    }
}
lappend report "" "Arcs over the bound from their clock change alone" ""
lappend report [format "%-8s %-14s %-6s %8s %8s %8s" corner port kind arc clock rest]
set report [concat $report $clock_details]
lappend report "" "Arcs over the bound that the clock change does not explain" ""
lappend report [format "%-8s %-14s %-6s %8s %8s %8s  %s" corner port kind arc clock rest cause]
set report [concat $report $details]
set handle [open $folder/port_paths.rpt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
puts "FIGURE arcs_over_bound_from_clock $explained"
puts "FIGURE arcs_over_bound_not_from_clock $unexplained"
if {$unexplained} {
    puts "$check: FAIL $unexplained port arc(s) moved by more than $bound ps beyond their clock change, $explained more by their clock alone"
    exit 1
}
puts "$check: PASS every port arc within $bound ps of the base once its clock change is taken out ($explained moved with the clock alone)"
exit 0
