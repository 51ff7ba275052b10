# ============================================================================
#  eco_paths.tcl    Worst paths through the nets of a change
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_physical
read_timing $::env(CORNER)
read_db $::env(ECO_INPUT)
read_constraints func
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# New nets and the data pins of spare flops, from the edits
set nets {}
set flop_pins {}
set channel [open $::env(ECO_EDITS)]
foreach line [split [read $channel] \n] {
    lassign $line command inst pin net
    if {$command eq "eco_new_net"} {
        lappend nets $inst
    } elseif {$command eq "eco_connect" && $pin eq "D" && [string match spare_* $inst]} {
        lappend flop_pins $inst/D
    }
}
close $channel
if {[llength $nets] == 0} {
    error "no new net in $::env(ECO_EDITS)"
}

set report $::env(ECO_PATHS)
file delete $report
foreach net $nets {
    foreach side {max min} {
        report_checks -through [get_nets $net] -path_delay $side -digits 1 -fields {cap slew} >> $report
    }
}
foreach pin $flop_pins {
    foreach side {max min} {
        report_checks -to [get_pins $pin] -path_delay $side -digits 1 -fields {cap slew} >> $report
    }
}
