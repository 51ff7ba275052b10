# ============================================================================
#  stitch.tcl    Scan chains by location, repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_timing
read_db $build/4_global.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Helpers
# ----------------------------------------------------------------------------
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $term connect $net
    }
    return $net
}

# Removes the tie cells and port buffers that held an unstitched output low.
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} return
    }
    set drivers [$net getITerms]
    odb::dbNet_destroy $net
    foreach term $drivers {
        set inst [$term getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dangling $input }
    }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Serpentine order over bands of the given height in dbu.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Flops behind one clock gate stay together, each group in serpentine order
# and the groups in the serpentine order of their centres. A link between
# two gates crosses a clock skew that needs hold buffers, and such links
# carried 858 of the lane's 893 hold buffers on scan inputs.
proc gated_serpentine {insts band} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {clock members} $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [location $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $clock]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[serpentine [dict get $groups [lindex $entry 2]] $band]
    }
    return $ordered
}

# ----------------------------------------------------------------------------
#  Chains
# ----------------------------------------------------------------------------
# Each chain is a list of port index and flops; the top keeps its clk and
# hclk flops apart.
# Spare flops are plain flops off every chain; the name test keeps any scan
# flop among them off too.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set band [expr {round(10.0 * $dbu)}]

set chains {}
if {$level eq "asf_top"} {
    # The timer's names drop the escapes that odb keeps before brackets.
    set fabric_names {}
    foreach cell [all_registers -clock hclk -cells] {
        dict set fabric_names [get_full_name $cell] 1
    }
    set core_flops {}
    set fabric_flops {}
    foreach inst $scan_flops {
        if {[dict exists $fabric_names [string map {\\ {}} [$inst getName]]]} {
            lappend fabric_flops $inst
        } else {
            lappend core_flops $inst
        }
    }
    lappend chains [list 12 [gated_serpentine $core_flops $band]]
    lappend chains [list 13 [gated_serpentine $fabric_flops $band]]
} else {
    set count [llength [get_ports -quiet {scan_in[*]}]]
    set ordered [gated_serpentine $scan_flops $band]
    set size [expr {([llength $ordered] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        lappend chains [list $index [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]]
    }
}

# ----------------------------------------------------------------------------
#  Stitching
# ----------------------------------------------------------------------------
# No chain may end on the first stage of a synchronizer, so such a flop is
# moved one place up the chain.
set report [open $build/scan_chains.rpt w]
foreach chain $chains {
    lassign $chain index flops
    if {![llength $flops]} {
        error "scan chain $index has no flops"
    }
    set last [lindex $flops end]
    foreach pattern $scan_first_stages {
        if {[string match $pattern [$last getName]]} {
            set flops [linsert [lrange $flops 0 end-1] end-1 $last]
            break
        }
    }

    set previous [port_net "scan_in\[$index\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        remove_dangling $tied
    }
    $port connect $previous
    puts $report [format "chain %2d  %6d flops  first %s  last %s" $index [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# ----------------------------------------------------------------------------
#  Repair and legalization
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so the port's slew and
# load do not depend on the cells behind it.
buffer_ports
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

check_spares 5_placed
write_db $build/5_placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
