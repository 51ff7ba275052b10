# ============================================================================
#  pins.tcl    Slice pin placement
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
# Base calls enter west and records leave east. The north edge abuts the
# next slice and carries no pin; clk sits at the centre of the south edge,
# beneath verify, where the tree splits.
set_io_pin_constraint -pin_names [port_names bc_*] -region left:*
set_io_pin_constraint -pin_names [port_names rec_*] -region right:*
set_io_pin_constraint -pin_names [port_names clk] -region bottom:[expr {$width / 2 - 1}]-[expr {$width / 2 + 1}]
set_io_pin_constraint -pin_names [port_names rst_n hclk hresetn h* irq scan_* test_mode] -region bottom:*
exclude_io_pin_region -region top:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
