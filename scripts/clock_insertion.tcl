# ============================================================================
#  clock_insertion.tcl    Clock insertion and skew across both levels
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
source [file join [file dirname [file normalize [info script]]] clock_pins.tcl]
set check clock_insertion

# ----------------------------------------------------------------------------
#  One corner
# ----------------------------------------------------------------------------
# The limits bound the tree itself, so arrivals are read without the OCV
# derates that flat timing applies.
set folder build/checks/clock_insertion
if {[info exists ::env(CHECK_BUILD)]} {
    set folder $::env(CHECK_BUILD)
}

if {[info exists ::env(CHECK_MODE)]} {
    set corner $::env(CHECK_CORNER)
    read_flat_slice $check $::env(CHECK_MODE) $corner
    set_timing_derate -early 1.0 -cell_delay -net_delay
    set_timing_derate -late 1.0 -cell_delay -net_delay
    set period [get_property [get_clocks clk] period]
    puts "FIGURE period_ps $period"

    # Every flop and macro clock pin on clk
    set sinks {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical -filter "is_register_clock==1"]] {
        set name [get_full_name $pin]
        if {[info exists seen($name)]} {
            continue
        }
        set seen($name) 1
        if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend sinks $pin
        }
    }
    if {[llength $sinks] == 0} {
        check_fail $check "no clock pins on clk"
    }
    set values [arrivals $check $sinks]
    puts "FIGURE sinks [llength $sinks]"
    puts "FIGURE insertion_ps [tcl::mathfunc::max {*}$values]"
    puts "FIGURE skew_ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]"

    # Arrivals from the slice pin, by instance and for the top's own sinks
    set top_sinks [lmap pin $sinks {expr {[regexp {^u_(lane[0-3]|verify)/} [get_full_name $pin]] ? [continue] : $pin}}]
    foreach {group pins} [list top $top_sinks] {
        set values [arrivals $check $pins]
        puts "FIGURE ${group}_min_ps [tcl::mathfunc::min {*}$values]"
        puts "FIGURE ${group}_mean_ps [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]"
        puts "FIGURE ${group}_max_ps [tcl::mathfunc::max {*}$values]"
    }

    # Port registers of the slice on the neighbours' clk, and every hclk register
    set port_groups [list \
        bc  [unique_pins [concat [register_clock_pins [get_ports {bc_valid bc_data[*]}] in] \
                                 [register_clock_pins [get_ports bc_ready] out]]] \
        rec [unique_pins [concat [register_clock_pins [get_ports rec_ready] in] \
                                 [register_clock_pins [get_ports {rec_valid rec_data[*]}] out]]] \
        hclk [all_registers -clock hclk -clock_pins]]
    foreach {group pins} $port_groups {
        if {[llength $pins] == 0} {
            check_fail $check "no $group registers found"
        }
        set values [arrivals $check $pins]
        puts "FIGURE ${group}_registers [llength $values]"
        puts "FIGURE ${group}_mean_ps [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]"
        puts "FIGURE ${group}_spread_ps [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]"
    }

    foreach instance {u_lane0 u_lane1 u_lane2 u_lane3 u_verify} {
        # The partition's clk pin is read at the first cells its net reaches
        set entry {}
        foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend entry [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $entry] == 0} {
            check_fail $check "$instance/clk reaches no cell"
        }
        set base [tcl::mathfunc::min {*}$entry]
        set inside [lmap pin $sinks {expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]}}]
        if {[llength $inside] == 0} {
            check_fail $check "no clock pins inside $instance"
        }
        set values [arrivals $check $inside]
        puts "FIGURE ${instance}_pin_ps $base"
        puts "FIGURE ${instance}_insertion_ps [expr {[tcl::mathfunc::max {*}$values] - $base}]"
        puts "FIGURE ${instance}_min_ps [tcl::mathfunc::min {*}$values]"
        puts "FIGURE ${instance}_mean_ps [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]"
        puts "FIGURE ${instance}_max_ps [tcl::mathfunc::max {*}$values]"

        # Registers on the partition's data ports
        set data_in {}
        set data_out {}
        foreach pin [get_pins -quiet $instance/*] {
            if {[regexp {^(clk|scan_en|scan_in|scan_out)} [get_name $pin]]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend data_in $pin
            } else {
                lappend data_out $pin
            }
        }
        set port_registers [unique_pins [concat [register_clock_pins $data_in in] [register_clock_pins $data_out out]]]
        set port_registers [lmap pin $port_registers {expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]}}]
        if {[llength $port_registers] == 0} {
            check_fail $check "no port registers found in $instance"
        }
        set names [lmap pin $port_registers {string range [get_full_name $pin] [string length $instance/] end}]
        set handle [open $folder/${instance}_port_registers_$corner.txt w]
        puts $handle [join [lsort $names] \n]
        close $handle
        set values [arrivals $check $port_registers]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        set spread [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
        puts "FIGURE ${instance}_port_registers [llength $values]"
        puts "FIGURE ${instance}_port_spread_ps $spread"
    }

    # Both ends of each candidate bus
    foreach lane {0 1 2 3} {
        set launch [register_clock_pins [get_pins [list u_lane$lane/cand_valid u_lane$lane/cand_data*]] out]
        set capture [register_clock_pins [get_pins [list u_verify/cand${lane}_valid u_verify/cand${lane}_data*]] in]
        set launch [lmap pin $launch {expr {[string match u_lane$lane/* [get_full_name $pin]] ? $pin : [continue]}}]
        set capture [lmap pin $capture {expr {[string match u_verify/* [get_full_name $pin]] ? $pin : [continue]}}]
        if {[llength $launch] == 0 || [llength $capture] == 0} {
            check_fail $check "candidate bus $lane has no register at one end"
        }
        set launch [arrivals $check $launch]
        set capture [arrivals $check $capture]
        set apart [expr {max([tcl::mathfunc::max {*}$launch] - [tcl::mathfunc::min {*}$capture],
                             [tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch])}]
        puts "FIGURE cand${lane}_ends_ps $apart"
    }
    puts "SESSION DONE"
    exit 0
}

# ----------------------------------------------------------------------------
#  Both corners against the limits
# ----------------------------------------------------------------------------
file mkdir $folder
file delete {*}[glob -nocomplain $folder/*_port_registers_*.txt]
set partitions {u_lane0 u_lane1 u_lane2 u_lane3 u_verify}
set misses {}
set worst [dict create]
foreach corner {slow fast} {
    set figures [run_session $check [file normalize [info script]] func $corner $folder]
    set names {period_ps sinks insertion_ps skew_ps cand0_ends_ps cand1_ends_ps cand2_ends_ps cand3_ends_ps}
    foreach instance $partitions {
        lappend names ${instance}_insertion_ps ${instance}_port_spread_ps ${instance}_port_registers
        lappend names ${instance}_pin_ps ${instance}_min_ps ${instance}_mean_ps ${instance}_max_ps
    }
    lappend names top_min_ps top_mean_ps top_max_ps
    foreach group {bc rec hclk} {
        lappend names ${group}_registers ${group}_mean_ps ${group}_spread_ps
    }
    foreach name $names {
        if {![dict exists $figures $name]} {
            check_fail $check "$corner gave no $name"
        }
        puts "FIGURE ${name}_$corner [dict get $figures $name]"
    }
    set period [dict get $figures period_ps]
    set limits [dict create insertion_ps 595 skew_ps 100]
    foreach instance $partitions {
        dict set limits ${instance}_insertion_ps 350
        dict set limits ${instance}_port_spread_ps [expr {0.05 * $period}]
    }
    foreach lane {0 1 2 3} {
        dict set limits cand${lane}_ends_ps 50
    }
    puts ""
    puts "Corner $corner"
    puts [format "%-28s %10s %10s" figure ps limit]
    dict for {name limit} $limits {
        set value [dict get $figures $name]
        puts [format "%-28s %10.1f %10.1f" $name $value $limit]
        if {$value > $limit} {
            lappend misses "$name $corner [format %.1f $value]"
        }
        if {![dict exists $worst $name] || $value > [dict get $worst $name]} {
            dict set worst $name $value
        }
    }
}

# The four lanes share one netlist, so each must name the same port
# registers at each corner.
puts ""
puts "Port registers of each partition"
puts [format "%-10s %10s %10s" instance SS FF]
foreach instance $partitions {
    set counts {}
    foreach corner {slow fast} {
        set path $folder/${instance}_port_registers_$corner.txt
        if {![file readable $path]} {
            check_fail $check "$corner left no port register list for $instance"
        }
        set handle [open $path r]
        set registers($instance,$corner) [split [string trim [read $handle]] \n]
        close $handle
        lappend counts [llength $registers($instance,$corner)]
    }
    puts [format "%-10s %10d %10d" $instance {*}$counts]
}
foreach corner {slow fast} {
    set reference $registers(u_lane0,$corner)
    foreach instance {u_lane1 u_lane2 u_lane3} {
        set own $registers($instance,$corner)
        if {$own ne $reference} {
            set extra [llength [lmap name $own {expr {$name in $reference ? [continue] : $name}}]]
            set missing [llength [lmap name $reference {expr {$name in $own ? [continue] : $name}}]]
            lappend misses "$instance port registers $corner [llength $own] against u_lane0's [llength $reference]\
                ($extra of its own, $missing missing)"
        }
    }
}

dict for {name value} $worst {
    puts "FIGURE $name $value"
}
set summary "insertion [format %.1f [dict get $worst insertion_ps]] ps, skew [format %.1f [dict get $worst skew_ps]] ps"
if {[llength $misses]} {
    puts "$check: FAIL $summary, [llength $misses] miss(es): [join $misses {, }]"
    exit 1
}
puts "$check: PASS $summary at SS and FF"
exit 0
