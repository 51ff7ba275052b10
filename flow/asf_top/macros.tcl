# ============================================================================
#  macros.tcl    Partition placement in the slice
# ============================================================================

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set height [expr {[$die dy] / double($dbu)}]

# Lanes 1 and 3 are mirrored about the middle channel, lanes 2 and 3 about
# the verify column, so every candidate bus faces verify across one channel.
# place_macro snaps each origin to the site grid, which widened a 12 um
# channel to 12.024 um, so the gaps are laid 0.1 um under the limit.
set gap [expr {$channel - 0.1}]
set west_x $region_width
set verify_x [expr {$west_x + $lane_width + $gap}]
set east_x [expr {$verify_x + $verify_width + $gap}]
set south_y $edge_channel
set north_y [expr {$edge_channel + $lane_height + $gap}]

set placements [list \
    u_lane0  $west_x   $north_y R0 \
    u_lane1  $west_x   $south_y MX \
    u_lane2  $east_x   $north_y MY \
    u_lane3  $east_x   $south_y R180 \
    u_verify $verify_x $south_y R0]

foreach {name x y orientation} $placements {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
