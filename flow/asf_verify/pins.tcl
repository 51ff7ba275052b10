# ============================================================================
#  pins.tcl    Verify pin placement
# ============================================================================

proc port_names {args} {
    lmap port [get_ports $args] { get_name $port }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
#  Candidate buses
# ----------------------------------------------------------------------------
# Each pin of bus N faces the same pin of lane N across the channel, with the
# lanes where the slice places them, so that every bit crosses on one track.
# The places come from the slice's outline script and the lane's pins from
# its routed view; lanes 1 and 3 are mirrored, so their buses run downwards.
read_lef $::env(BLOCK_VIEWS)/asf_lane.lef
source $::env(FLOW_DIR)/asf_top/outline.tcl
set places [slice_places]
lassign [dict get $places u_verify] verify_x verify_y
lassign [partition_size asf_lane] lane_width lane_height

set lane_master [[ord::get_db] findMaster asf_lane]
set lane_pins {}
foreach term [$lane_master getMTerms] {
    if {![string match cand_* [$term getName]]} continue
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            dict set lane_pins [$term getName] [list [[$box getTechLayer] getName] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
}
if {[dict size $lane_pins] != 170} {
    error "the lane's view has [dict size $lane_pins] candidate pins, 170 expected"
}

foreach lane {0 1 2 3} {
    lassign [dict get $places u_lane$lane] lane_x lane_y orientation
    set edge [expr {$lane_x < $verify_x ? "left" : "right"}]
    dict for {name pin} $lane_pins {
        lassign $pin layer y
        if {$orientation in {MX R180}} {
            set y [expr {$lane_height - $y}]
        }
        place_edge_pin [regsub {^cand_} $name cand${lane}_] $layer $edge [expr {$lane_y + $y - $verify_y}]
    }
}

# ----------------------------------------------------------------------------
#  Results
# ----------------------------------------------------------------------------
# Results leave east along the middle of the channel between lanes 2 and 3,
# where the merge logic sits, in bit order every three M4 tracks.
set result_ports [bus_ports res_data 57 res_valid res_ready]
set result_pitch 0.144
set north_y [lindex [dict get $places u_lane2] 1]
set south_y [lindex [dict get $places u_lane3] 1]
set middle [expr {($south_y + $lane_height + $north_y) / 2 - $verify_y}]
place_bus $result_ports M4 right \
    [expr {$middle - ([llength $result_ports] - 1) * $result_pitch / 2}] $result_pitch

# ----------------------------------------------------------------------------
#  South edge
# ----------------------------------------------------------------------------
# The clock enters at the centre of the south edge; configuration, status,
# reset and scan share the rest of it.
set_io_pin_constraint -pin_names [port_names clk] -region bottom:[expr {$width / 2 - 1}]-[expr {$width / 2 + 1}]
set_io_pin_constraint -pin_names [port_names rst_n scan_* cfg_* stat_* engine_count*] -region bottom:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
