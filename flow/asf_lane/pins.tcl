# ============================================================================
#  pins.tcl    Lane pin placement
# ============================================================================

proc port_names {args} {
    lmap port [get_ports $args] { get_name $port }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]

# ----------------------------------------------------------------------------
#  Candidate bus
# ----------------------------------------------------------------------------
# Bit 0 lowest on the verify-facing edge, one pin every three M4 tracks from
# the foot of the core. Verify's pins face these in every orientation, and
# the buses then lie next to the middle channel, so that verify's pins of all
# four gather around its holding logic instead of spanning its full height.
set candidate_ports [bus_ports cand_data 168 cand_valid cand_ready]
place_bus $candidate_ports M4 right [expr {[$core yMin] / double($dbu)}] 0.144

# ----------------------------------------------------------------------------
#  Outer edge
# ----------------------------------------------------------------------------
# Seeds stand over the seed memory column, then beats, enable and status
# towards verify, each bus in bit order. Nine M5 tracks put five pins to each
# 2.16 um pitch of the grid's M5 straps (partition_grid.tcl, offset 1.08 um),
# and starting half a pin pitch off a strap keeps every pin clear of them.
set edge_pitch 0.432
set strap_pitch 2.16
set strap_offset 1.08

set seed_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
        set box [$inst getBBox]
        lappend seed_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
}
set seed_centre [expr {([tcl::mathfunc::min {*}$seed_x] + [tcl::mathfunc::max {*}$seed_x]) / 2}]

set groups [list \
    [concat seed_we [bus_ports seed_addr 6] [bus_ports seed_wdata 28]] \
    [concat beat_valid beat_ready [bus_ports beat_data 62]] \
    [concat cfg_enable [lsort [port_names stat_*]]]]
set phase [expr {$core_x + $strap_offset + $edge_pitch / 2}]
set x [expr {$seed_centre - ([llength [lindex $groups 0]] - 1) * $edge_pitch / 2}]
set x [expr {$phase + round(($x - $phase) / $edge_pitch) * $edge_pitch}]
foreach ports $groups {
    place_bus $ports M5 top $x $edge_pitch
    set x [expr {$x + ([llength $ports] - 1) * $edge_pitch + $strap_pitch}]
}

# ----------------------------------------------------------------------------
#  Clock, reset and scan
# ----------------------------------------------------------------------------
# They sit in the inner corner, so one layout serves all four orientations.
set_io_pin_constraint -pin_names [port_names clk rst_n scan_*] \
    -region bottom:[expr {$width - 24}]-[expr {$width - 2}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
