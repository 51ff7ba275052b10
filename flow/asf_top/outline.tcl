# ============================================================================
#  outline.tcl    Slice outline and partition places from their sizes
# ============================================================================

# Width and height in um of a partition, from its view or, while the
# partition itself is laid out, from its die
proc partition_size {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[$block getName] eq $name} {
        set die [$block getDieArea]
        return [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no view of $name"
    }
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------
set west_region 4.32

proc slice_outline {} {
    global channel row_height west_region
    lassign [partition_size asf_lane] lane_width lane_height
    lassign [partition_size asf_verify] verify_width verify_height

    # Two rows of lanes with a channel north, south and between them set the
    # height; the slice is twice as wide as it is tall.
    set die_height [expr {round((2 * $lane_height + 3 * $channel) / (2 * $row_height)) * 2 * $row_height}]
    set die_width [expr {2 * $die_height}]

    # Where the partitions are too wide for that height, the outline widens
    # until the west and east regions are each a channel wide, and the height
    # follows at 2:1; the extra height is shared by the north and south channels.
    set least_width [expr {2 * $lane_width + $verify_width + 4 * $channel}]
    if {$die_width < $least_width} {
        set die_height [expr {ceil($least_width / 2 / (2 * $row_height)) * 2 * $row_height}]
        set die_width [expr {2 * $die_height}]
    }
    if {$verify_height > $die_height - 2 * $channel} {
        error "verify is taller than the space between the north and south channels"
    }
    # The spare width goes to the east region, which holds the merge table,
    # except for a west strip that takes the base-call pins to the ingress.
    set spare_width [expr {$die_width - 2 * $lane_width - $verify_width - 2 * $channel}]
    dict create \
        die_width    $die_width \
        die_height   $die_height \
        west_width   $west_region \
        east_width   [expr {$spare_width - $west_region}] \
        edge_channel [expr {($die_height - 2 * $lane_height - $channel) / 2}]
}

# ----------------------------------------------------------------------------
#  Partition places
# ----------------------------------------------------------------------------
# Lowest origin (um) at or above value along one axis that puts the tracks
# of the layer inside a partition, mirrored on that axis or not, on the
# slice's tracks. Both levels take the kit's tracks from their die corner.
proc on_partition_tracks {value layer size mirrored} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        set patterns [$grid getNumGridPatternsY]
        lassign [$grid getGridPatternY 0] offset count step
    } else {
        set patterns [$grid getNumGridPatternsX]
        lassign [$grid getGridPatternX 0] offset count step
    }
    if {$patterns != 1} {
        error "$layer has $patterns track patterns, one expected"
    }
    set residue [expr {$mirrored ? 2 * $offset - round($size * $dbu) : 0}]
    set origin [expr {round($value * $dbu)}]
    set origin [expr {$origin + ($residue - $origin) % $step}]
    expr {$origin / double($dbu)}
}

# Origin and orientation of every partition, by instance name. Lanes 1 and 3
# are mirrored about the middle channel, lanes 2 and 3 about the verify
# column, so every candidate bus faces verify across one channel. Each origin
# moves up to the next place where the partition's M4 and M5 pins lie on the
# slice's tracks, which may widen a channel by up to one track pitch, so the
# gaps are laid 0.1 um under the limit.
proc slice_places {} {
    global channel
    set outline [slice_outline]
    lassign [partition_size asf_lane] lane_width lane_height
    lassign [partition_size asf_verify] verify_width verify_height

    set gap [expr {$channel - 0.1}]
    set west_x [dict get $outline west_width]
    set verify_x [expr {$west_x + $lane_width + $gap}]
    set east_x [expr {$verify_x + $verify_width + $gap}]
    set south_y [dict get $outline edge_channel]
    set north_y [expr {$south_y + $lane_height + $gap}]

    set places {}
    foreach {name block x y orientation} [list \
        u_lane0  asf_lane   $west_x   $north_y R0 \
        u_lane1  asf_lane   $west_x   $south_y MX \
        u_lane2  asf_lane   $east_x   $north_y MY \
        u_lane3  asf_lane   $east_x   $south_y R180 \
        u_verify asf_verify $verify_x $south_y R0] {
        lassign [partition_size $block] width height
        dict set places $name [list \
            [on_partition_tracks $x M5 $width [expr {$orientation in {MY R180}}]] \
            [on_partition_tracks $y M4 $height [expr {$orientation in {MX R180}}]] \
            $orientation]
    }
    return $places
}
