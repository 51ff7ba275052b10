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
set die_width [expr {round(2 * $die_height / 0.216) * 0.216}]
set region_width [expr {($die_width - 2 * $lane_width - $verify_width - 2 * $channel) / 2}]
if {$region_width < $channel} {
    error "partitions do not fit the 2:1 outline: west and east regions are $region_width um wide"
}
if {$verify_height > $die_height - 2 * $channel} {
    error "verify is taller than the space between the north and south channels"
}
