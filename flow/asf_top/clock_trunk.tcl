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
#  Root and branches
# ----------------------------------------------------------------------------
# The west and east branch buffers stand in the channels beside verify at
# the height that splits the wire from the root to the lane pins in half.
# The centre branch stands beside the root, under verify's clock pin.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[$port_box yMax] + $row_height}]
set sinks [lmap term [$port_net getITerms] { set term }]

set root_net [trunk_net clk_trunk_root]
trunk_cell clk_trunk_root $root_x $root_y $port_net $root_net

set lane_pin_x [expr {([lindex [dict get $lane_pins u_lane0] 0] + [lindex [dict get $lane_pins u_lane1] 0]) / 2}]
set branch_y [expr {(abs($west_channel_x - $lane_pin_x) + $lane_pin_y - abs($root_x - $west_channel_x) + $root_y) / 2}]
set verify_pin [pin_centre u_verify clk]
set branches [list \
    west   $west_channel_x $branch_y {u_lane0 u_lane1} \
    east   $east_channel_x $branch_y {u_lane2 u_lane3} \
    centre [lindex $verify_pin 0] [expr {$root_y + 2 * $row_height}] {u_verify}]

set branch_nets {}
foreach {side x y partitions} $branches {
    set net [trunk_net clk_trunk_${side}]
    trunk_cell clk_trunk_${side} $x $y $root_net $net
    foreach partition $partitions {
        set term [[$block findInst $partition] findITerm clk]
        $term disconnect
        $term connect $net
    }
    dict set branch_nets $side $net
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
    $term connect [dict get $branch_nets $side]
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
# The builder rebuilds only the nets it is given. Given a branch alone, it
# balanced the gated trees behind it badly (over 1 ns in the centre), so the
# clock gates' own nets are built first, and the branches and hclk after.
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
foreach net [dict values $branch_nets] {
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
# The builder drives each pair of lane pins through buffers that also serve
# top sinks, and sizes and places the two sides apart, so the lane pins get
# a chain of their own: a copy of the west path with point-to-point nets,
# and its mirror image on the east.
proc lane_path {lane side} {
    set block [ord::get_db_block]
    set path {}
    set net [[[$block findInst $lane] findITerm clk] getNet]
    while {[$net getName] ne "clk_trunk_${side}"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} {
            error "no driver on [$net getName] towards $lane"
        }
        set path [linsert $path 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $path
}

set west_path [lane_path u_lane0 west]
if {[lane_path u_lane1 west] ne $west_path} {
    error "u_lane0 and u_lane1 are reached by different buffers"
}
set mirror_x [expr {$west_channel_x + $east_channel_x}]
foreach side {west east} lanes {{u_lane0 u_lane1} {u_lane2 u_lane3}} {
    set input [dict get $branch_nets $side]
    set index 0
    foreach buffer $west_path {
        set master [$buffer getMaster]
        lassign [$buffer getLocation] x y
        if {$side eq "east"} {
            set x [expr {$mirror_x - $x - [$master getWidth]}]
        }
        set output [trunk_net clk_trunk_${side}_lane$index]
        set inst [odb::dbInst_create $block $master clk_trunk_${side}_lane$index]
        $inst setLocation $x $y
        $inst setOrient [$buffer getOrient]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        set input $output
        incr index
    }
    foreach lane $lanes {
        set term [[$block findInst $lane] findITerm clk]
        $term disconnect
        $term connect $input
    }
}

# Builder buffers left without loads
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            odb::dbInst_destroy $inst
            set changed 1
        }
    }
}
detailed_placement
