# ============================================================================
#  clock_trunk.tcl    Slice clock trunk to the partition clock pins
# ============================================================================

set trunk_buffer [lindex $clock_buffers end]

proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_centre {inst_name pin} {
    set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc trunk_cell {name x y input output} {
    global trunk_buffer
    set master [[ord::get_db] findMaster $trunk_buffer]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# ----------------------------------------------------------------------------
#  Channels beside verify
# ----------------------------------------------------------------------------
lassign [box_of u_verify] verify_x0 verify_y0 verify_x1 verify_y1
set west_edges {}
set east_edges {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    lassign [box_of $lane] x0 y0 x1 y1
    if {$x1 <= $verify_x0} {
        lappend west_edges $x1
    } elseif {$x0 >= $verify_x1} {
        lappend east_edges $x0
    } else {
        error "$lane overlaps the verify column"
    }
}
if {[llength $west_edges] != 2 || [llength $east_edges] != 2} {
    error "expected two lanes on each side of verify"
}
set west_channel_x [expr {([tcl::mathfunc::max {*}$west_edges] + $verify_x0) / 2}]
set east_channel_x [expr {([tcl::mathfunc::min {*}$east_edges] + $verify_x1) / 2}]

# Height of the lane clock pins, midway between the two lane rows
set lane_pins {}
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    lappend lane_pins $lane [pin_centre $lane clk]
}
set lane_pin_y [expr {([lindex [dict get $lane_pins u_lane0] 1] + [lindex [dict get $lane_pins u_lane1] 1]) / 2}]

# ----------------------------------------------------------------------------
#  Root
# ----------------------------------------------------------------------------
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[$port_box yMax] + $row_height}]
set sinks [lmap term [$port_net getITerms] { set term }]

set root_net [trunk_net clk_trunk_root]
trunk_cell clk_trunk_root $root_x $root_y $port_net $root_net

# ----------------------------------------------------------------------------
#  Branches
# ----------------------------------------------------------------------------
# Every partition pin sits behind a foot in the south channel, a riser and a
# leaf beside its pins, so only the wire between them differs, and it is the
# same on the two mirrored sides. The riser also drives the top's own sinks
# on its side.
set foot_y [expr {[lindex [box_of u_lane1] 1] / 2}]
set riser_y [expr {($foot_y + $lane_pin_y) / 2}]
set verify_pin [pin_centre u_verify clk]
set branches [list \
    west   $west_channel_x $riser_y {u_lane0 u_lane1} \
    east   $east_channel_x $riser_y {u_lane2 u_lane3} \
    centre [lindex $verify_pin 0] $foot_y {u_verify}]

set riser_nets {}
foreach {side riser_x riser_y partitions} $branches {
    set foot_net [trunk_net clk_trunk_${side}_foot]
    set riser_net [trunk_net clk_trunk_${side}]
    set leaf_net [trunk_net clk_trunk_${side}_leaf]
    trunk_cell clk_trunk_${side}_foot $riser_x $foot_y $root_net $foot_net
    trunk_cell clk_trunk_${side}_riser $riser_x $riser_y $foot_net $riser_net

    set pins_x {}
    set pins_y {}
    foreach partition $partitions {
        lassign [pin_centre $partition clk] x y
        lappend pins_x $x
        lappend pins_y $y
        set term [[$block findInst $partition] findITerm clk]
        $term disconnect
        $term connect $leaf_net
    }
    set leaf_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
    set leaf_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
    if {$side eq "centre"} {
        set leaf_y [expr {$leaf_y - 2 * $row_height}]
    }
    trunk_cell clk_trunk_${side}_leaf $leaf_x $leaf_y $riser_net $leaf_net
    dict set riser_nets $side $riser_net
}

# ----------------------------------------------------------------------------
#  Top sinks to the branches
# ----------------------------------------------------------------------------
# Sinks below the partitions take the centre branch, the rest the branch on
# their side of verify.
set centre_x [expr {($verify_x0 + $verify_x1) / 2}]
set south_y [lindex [box_of u_lane1] 1]
foreach term $sinks {
    set inst [$term getInst]
    if {[lsearch -exact {u_lane0 u_lane1 u_lane2 u_lane3 u_verify} [$inst getName]] >= 0} continue
    lassign [$inst getLocation] x y
    if {$y < $south_y} {
        set side centre
    } elseif {$x < $centre_x} {
        set side west
    } else {
        set side east
    }
    $term disconnect
    $term connect [dict get $riser_nets $side]
}
if {[llength [$port_net getITerms]] != 1} {
    error "clk still drives [llength [$port_net getITerms]] pins besides the root"
}

detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
#  Trees under the branches
# ----------------------------------------------------------------------------
# The builder rebuilds only the nets it is given. Given a riser alone, it
# balanced the gated trees behind it badly (over 1 ns in the centre), so the
# clock gates' own nets are built first, and the risers and hclk after them.
proc gated_nets {net} {
    set found {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || [[$term getMTerm] getName] ne "CLK"} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
            lappend found [$output getName] {*}[gated_nets $output]
        }
    }
    return $found
}

set fabric_net [[$block findBTerm hclk] getNet]
set gated [gated_nets $fabric_net]
set branch_names [list [$fabric_net getName]]
foreach net [dict values $riser_nets] {
    lappend gated {*}[gated_nets $net]
    lappend branch_names [$net getName]
}

estimate_parasitics -placement
foreach nets [list $gated $branch_names] {
    clock_tree_synthesis -max_skew $clock_skew_target -sink_clustering_size 24 \
        -buf_list $clock_buffers -root_buf $trunk_buffer -clk_nets $nets
}

# ----------------------------------------------------------------------------
#  Mirrored lane branches
# ----------------------------------------------------------------------------
# The builder buffers the riser to leaf wire of each side on its own and may
# size the two sides apart (BUFx8 against BUFx12f, 6 ps), so the east copy of
# each such buffer takes the west one's cell and mirrored place.
proc branch_path {side} {
    set block [ord::get_db_block]
    set path {}
    set inst [$block findInst clk_trunk_${side}_leaf]
    while {1} {
        set driver ""
        foreach term [[[$inst findITerm A] getNet] getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || [$driver getName] eq "clk_trunk_${side}_riser"} break
        lappend path $driver
        set inst $driver
    }
    return $path
}

set west_path [branch_path west]
set east_path [branch_path east]
if {[llength $west_path] != [llength $east_path]} {
    error "the lane branches have [llength $west_path] and [llength $east_path] buffers"
}
set mirror_x [expr {$west_channel_x + $east_channel_x}]
foreach west $west_path east $east_path {
    set master [$west getMaster]
    if {[$master getWidth] < [[$east getMaster] getWidth]} {
        set master [$east getMaster]
        $west swapMaster $master
    }
    $east swapMaster $master
    lassign [$west getLocation] x y
    $east setLocation [expr {$mirror_x - $x - [$master getWidth]}] $y
    $east setOrient [$west getOrient]
}
detailed_placement
