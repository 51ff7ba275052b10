# ============================================================================
#  pins.tcl    Lane pin placement
# ============================================================================

proc port_names {args} {
    lmap port [get_ports $args] { get_name $port }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
#  Edges
# ----------------------------------------------------------------------------
# The candidate bus faces verify, beats and seeds come from the outer
# channel, and clock, reset and scan sit in the inner corner, so one layout
# serves all four orientations.
set_io_pin_constraint -pin_names [port_names cand_*] -region right:*
set_io_pin_constraint -pin_names [port_names beat_* seed_* cfg_* stat_*] -region top:*
set_io_pin_constraint -pin_names [port_names clk rst_n scan_*] \
    -region bottom:[expr {$width - 24}]-[expr {$width - 2}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
