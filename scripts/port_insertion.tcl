# ============================================================================
#  port_insertion.tcl    Clock insertion at the slice's port registers
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
source [file join [file dirname [file normalize [info script]]] clock_pins.tcl]
set check port_insertion

# Port groups, their clocks and the specified insertion
set latency_file [file join [file dirname [file normalize [info script]]] .. flow asf_top port_latency.tcl]
if {[info exists ::env(PORT_LATENCY)]} {
    set latency_file $::env(PORT_LATENCY)
}
if {![file readable $latency_file]} {
    puts "$check: FAIL no port latency figures in $latency_file"
    exit 1
}
source $latency_file
set groups $port_groups

# ----------------------------------------------------------------------------
#  One corner
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_MODE)]} {
    set corner $::env(CHECK_CORNER)
    set flow_home /opt/orfs/flow
    if {[info exists ::env(FLOW_HOME)]} {
        set flow_home $::env(FLOW_HOME)
    }
    set platform $flow_home/platforms/asap7
    if {[info exists ::env(PLATFORM_DIR)]} {
        set platform $::env(PLATFORM_DIR)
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
    set views [required_file $check PORT_VIEWS]
    foreach block {asf_lane asf_verify} {
        if {![file readable $views/${block}_$corner.lib]} {
            check_fail $check "Liberty $views/${block}_$corner.lib is missing"
        }
        read_liberty $views/${block}_$corner.lib
    }
    read_verilog [required_file $check PORT_TOP_NETLIST]
    if {[catch {link_design asf_top} message]} {
        check_fail $check "link failed: $message"
    }
    read_spef [required_file $check PORT_TOP_SPEF]

    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    if {[catch {read_sdc constraints/asf_top.sdc} message]} {
        check_fail $check "SDC failed: $message"
    }
    set_propagated_clock [all_clocks]

    # The tree itself is measured, without the OCV derates.
    set_timing_derate -early 1.0 -cell_delay -net_delay
    set_timing_derate -late 1.0 -cell_delay -net_delay

    set folder build/checks/port_insertion
    if {[info exists ::env(CHECK_BUILD)]} {
        set folder $::env(CHECK_BUILD)
    }
    foreach {name group} $groups {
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
        set clock_pins {}
        if {[llength $inputs]} {
            set clock_pins [register_clock_pins $inputs in]
        }
        if {[llength $outputs]} {
            set clock_pins [concat $clock_pins [register_clock_pins $outputs out]]
        }
        set unique {}
        foreach pin $clock_pins {
            if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
                dict set unique [get_full_name $pin] $pin
            }
        }
        if {[dict size $unique] == 0} {
            check_fail $check "no $clock registers on the $name ports"
        }
        set handle [open $folder/${name}_registers_$corner.txt w]
        puts $handle [join [lsort [dict keys $unique]] \n]
        close $handle
        set values [arrivals $check [dict values $unique]]
        # Each register's insertion, for reading, in a file of its own
        set lines [lmap pin [dict keys $unique] value $values {format "%-64s %8.1f" $pin $value}]
        set handle [open $folder/${name}_insertion_$corner.txt w]
        puts $handle [join [lsort $lines] \n]
        close $handle
        puts "FIGURE ${name}_registers [llength $values]"
        puts "FIGURE ${name}_mean_ps [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]"
        puts "FIGURE ${name}_min_ps [tcl::mathfunc::min {*}$values]"
        puts "FIGURE ${name}_max_ps [tcl::mathfunc::max {*}$values]"
    }
    puts "SESSION DONE"
    exit 0
}

# ----------------------------------------------------------------------------
#  SS and FF
# ----------------------------------------------------------------------------
set folder build/checks/port_insertion
if {[info exists ::env(CHECK_BUILD)]} {
    set folder $::env(CHECK_BUILD)
}
file mkdir $folder
file delete {*}[glob -nocomplain $folder/*_registers_*.txt $folder/*_insertion_*.txt]
set report {}
lappend report [format "%-6s %-8s %9s %10s %10s %10s" ports corner registers "mean ps" "min ps" "max ps"]
foreach corner {slow fast} {
    set figures [run_session $check [file normalize [info script]] func $corner $folder]
    dict set all_figures $corner $figures
    foreach {name group} $groups {
        foreach figure {registers mean_ps min_ps max_ps} {
            if {![dict exists $figures ${name}_$figure]} {
                check_fail $check "$corner gave no ${name}_$figure"
            }
            puts "FIGURE ${name}_${figure}_$corner [dict get $figures ${name}_$figure]"
        }
        lappend report [format "%-6s %-8s %9d %10.1f %10.1f %10.1f" $name $corner [dict get $figures ${name}_registers] \
                            [dict get $figures ${name}_mean_ps] [dict get $figures ${name}_min_ps] [dict get $figures ${name}_max_ps]]
    }
}

# The registers are found from the netlist alone, so both corners must
# name the same ones.
set misses {}
foreach {name group} $groups {
    set lists {}
    foreach corner {slow fast} {
        set path $folder/${name}_registers_$corner.txt
        if {![file readable $path]} {
            check_fail $check "$corner left no register list for $name"
        }
        set handle [open $path r]
        lappend lists [split [string trim [read $handle]] \n]
        close $handle
    }
    lassign $lists slow fast
    if {$slow ne $fast} {
        set only_slow [lmap register $slow {expr {$register in $fast ? [continue] : $register}}]
        set only_fast [lmap register $fast {expr {$register in $slow ? [continue] : $register}}]
        lappend misses "$name registers differ, [llength $slow] at SS and [llength $fast] at FF\
            ([llength $only_slow] at SS only, [llength $only_fast] at FF only)"
        lappend report "" "$name registers at SS only: [join $only_slow { }]" "$name registers at FF only: [join $only_fast { }]"
    }
}

# Each group's mean within the tolerance of its specified figure, and its
# spread within the limit, at both corners
lappend report "" [format "%-6s %-8s %10s %10s %10s %10s  %s" ports corner "target ps" "mean ps" "error ps" "spread ps" verdict]
foreach corner {slow fast} {
    foreach {name group} $groups {
        if {![dict exists $port_latency $name $corner]} {
            check_fail $check "no specified insertion for $name at $corner"
        }
        set target [dict get $port_latency $name $corner]
        set mean [dict get $all_figures $corner ${name}_mean_ps]
        set spread [expr {[dict get $all_figures $corner ${name}_max_ps] - [dict get $all_figures $corner ${name}_min_ps]}]
        set error [expr {$mean - $target}]
        set verdict within
        if {abs($error) > $port_latency_tolerance} {
            set verdict "OUTSIDE"
            lappend misses [format "%s mean %.1f ps at %s, %.1f ps from %.1f" $name $mean $corner $error $target]
        }
        if {$spread > $port_latency_spread} {
            set verdict "OUTSIDE"
            lappend misses [format "%s spread %.1f ps at %s over %.1f" $name $spread $corner $port_latency_spread]
        }
        lappend report [format "%-6s %-8s %10.1f %10.1f %10.1f %10.1f  %s" $name $corner $target $mean $error $spread $verdict]
    }
}

set handle [open $folder/port_insertion.rpt w]
puts $handle [join $report \n]
close $handle
puts ""
puts [join $report \n]
if {[llength $misses]} {
    puts "$check: FAIL [join $misses {, }]"
    exit 1
}
puts "$check: PASS mean insertion at the port registers within $port_latency_tolerance ps of the specified figures and spread within $port_latency_spread ps at SS and FF, the same registers at both"
exit 0
