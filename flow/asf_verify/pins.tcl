# ============================================================================
#  pins.tcl    Verify pin placement
# ============================================================================

proc port_names {args} {
    lmap port [get_ports $args] { get_name $port }
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set middle [expr {$height / 2}]

# ----------------------------------------------------------------------------
#  Edges
# ----------------------------------------------------------------------------
# Each candidate bus faces its lane: lanes 0 and 2 in the north row, 1 and 3
# in the south row. Results leave east between lanes 2 and 3, and the clock
# enters at the centre of the south edge.
set_io_pin_constraint -pin_names [port_names cand0_*] -region left:[expr {$middle + 8}]-[expr {$height - 2}]
set_io_pin_constraint -pin_names [port_names cand1_*] -region left:2-[expr {$middle - 8}]
set_io_pin_constraint -pin_names [port_names cand2_*] -region right:[expr {$middle + 12}]-[expr {$height - 2}]
set_io_pin_constraint -pin_names [port_names cand3_*] -region right:2-[expr {$middle - 12}]
set_io_pin_constraint -pin_names [port_names res_*] -region right:[expr {$middle - 10}]-[expr {$middle + 10}]
set_io_pin_constraint -pin_names [port_names clk] -region bottom:[expr {$width / 2 - 1}]-[expr {$width / 2 + 1}]
set_io_pin_constraint -pin_names [port_names rst_n scan_* cfg_* stat_*] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
