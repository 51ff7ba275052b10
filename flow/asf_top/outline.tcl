# ============================================================================
#  outline.tcl    Slice outline from the partition sizes
# ============================================================================

# Two rows of lanes with a channel north, south and between them set the
# height; the slice is twice as wide as it is tall.
set db [ord::get_db]
set lane_master [$db findMaster asf_lane]
set verify_master [$db findMaster asf_verify]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set verify_width [expr {[$verify_master getWidth] / double($dbu)}]
set verify_height [expr {[$verify_master getHeight] / double($dbu)}]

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
set region_width [expr {($die_width - 2 * $lane_width - $verify_width - 2 * $channel) / 2}]
set edge_channel [expr {($die_height - 2 * $lane_height - $channel) / 2}]
if {$verify_height > $die_height - 2 * $channel} {
    error "verify is taller than the space between the north and south channels"
}
