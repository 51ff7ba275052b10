# ============================================================================
#  check_floorplan.tcl    Placed design against floorplan and scan targets
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $build/5_placed.odb
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $build/check.rpt w]
puts $report "database $database"

proc verdict {ok text} {
    global failures report
    if {!$ok} { incr failures }
    puts $report [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

# ----------------------------------------------------------------------------
#  Utilization and outline
# ----------------------------------------------------------------------------
# Placed cells and macros over the core, taps excluded. Scan flops are in
# the outline already; repair buffers may add up to 3 points.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$level eq "asf_top"} {
    verdict [expr {abs($width / $height - 2.0) < 0.01}] [format "outline %.2f x %.2f um is 2:1" $width $height]
} else {
    verdict [expr {$utilization >= 0.51 && $utilization <= 0.55}] [format "utilization %.3f within 0.51 to 0.55" $utilization]
}

# ----------------------------------------------------------------------------
#  Macros and keep-outs
# ----------------------------------------------------------------------------
lassign $macro_halo halo_x halo_y
set expected {
    asf_lane   {fakeram_256x128 MY fakeram7_64x28 MY}
    asf_verify {fakeram_256x64 R0}
    asf_top    {u_lane0 R0 u_lane1 MX u_lane2 MY u_lane3 R180 u_verify R0}
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros found"

foreach inst $macros {
    set name [$inst getName]
    set key [expr {$level eq "asf_top" ? $name : [[$inst getMaster] getName]}]
    set orient [$inst getOrient]
    verdict [expr {[dict exists $expected $level $key] && [dict get $expected $level $key] eq $orient}] \
        "$name orientation $orient"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"

    set box [$inst getBBox]
    set keepout [odb::newSetFromRect \
        [expr {[$box xMin] - round($halo_x * $dbu) + 1}] [expr {[$box yMin] - round($halo_y * $dbu) + 1}] \
        [expr {[$box xMax] + round($halo_x * $dbu) - 1}] [expr {[$box yMax] + round($halo_y * $dbu) - 1}]]
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set overlap [odb::andSet $keepout [odb::newSetFromRect [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]
        if {[llength [odb::getRectangles $overlap]]} { incr intruders }
    }
    verdict [expr {$intruders == 0}] "$name keep-out of $halo_x x $halo_y um holds no row ($intruders)"
}

# Lane memories at the west edge, verify memories in one column.
if {$level eq "asf_lane"} {
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            verdict [expr {[um [[$inst getBBox] xMax]] < 0.3 * $width}] "[$inst getName] stands at the west edge"
        }
    }
}
if {$level eq "asf_verify"} {
    set columns [lsort -unique [lmap inst $macros { [$inst getBBox] xMin }]]
    verdict [expr {[llength $columns] == 1}] "queue memories form one column"
}
if {$level eq "asf_top"} {
    set place {}
    foreach inst $macros {
        set box [$inst getBBox]
        dict set place [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    lassign [dict get $place u_lane0] x0 y0
    lassign [dict get $place u_lane1] x1 y1 - top1
    lassign [dict get $place u_lane2] x2 y2
    lassign [dict get $place u_lane3] x3 y3
    lassign [dict get $place u_verify] xv yv right_v top_v
    verdict [expr {$x0 < $xv && $x1 < $xv && $x2 > $xv && $x3 > $xv && $y0 > $y1 && $y2 > $y3}] "lanes sit north-west, south-west, north-east and south-east"
    verdict [expr {abs($xv - [lindex [dict get $place u_lane0] 2] - 12.0) < 0.5 && abs($x2 - $right_v - 12.0) < 0.5}] "12 um channels beside verify"
    verdict [expr {abs($y0 - $top1 - 12.0) < 0.5}] "12 um channel between the lane rows"
}

# ----------------------------------------------------------------------------
#  Pin sides
# ----------------------------------------------------------------------------
set sides {
    asf_lane   {cand_* right beat_* top seed_* top cfg_* top stat_* top clk bottom_east rst_n bottom_east scan_* bottom_east}
    asf_verify {cand0_* left cand1_* left cand2_* right cand3_* right res_* right clk bottom_centre
                rst_n bottom scan_* bottom cfg_* bottom stat_* bottom engine_count* bottom}
    asf_top    {bc_* left rec_* right clk bottom_centre h* bottom scan_* bottom rst_n bottom test_mode bottom irq bottom}
}
proc side_of {box width height} {
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {$x < 0.5} { return left }
    if {$x > $width - 0.5} { return right }
    if {$y < 0.5} {
        if {abs($x - $width / 2) < 2.0} { return bottom_centre }
        if {$x > $width / 2} { return bottom_east }
        return bottom
    }
    if {$y > $height - 0.5} { return top }
    return inside
}
set misplaced {}
set north 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set side [side_of [$port getBBox] $width $height]
    if {$side eq "top"} { incr north }
    foreach {pattern wanted} [dict get $sides $level] {
        if {![string match $pattern [$port getName]]} continue
        set ok [expr {$side eq $wanted || ($wanted eq "bottom" && [string match bottom* $side])
                      || ($wanted eq "bottom_east" && $side eq "bottom_centre")}]
        if {!$ok} { lappend misplaced "[$port getName]:$side" }
        break
    }
}
verdict [expr {![llength $misplaced]}] "pins on their edges [lrange $misplaced 0 5]"
if {$level eq "asf_top"} {
    verdict [expr {$north == 0}] "no pin on the north edge ($north)"
}

# ----------------------------------------------------------------------------
#  Buses in bit order
# ----------------------------------------------------------------------------
# A bus runs along its edge in the order listed, each pin one pitch from the
# last and on a track of its layer. Buses of verify that face a mirrored lane
# run downwards.
proc bits {name width args} {
    set ports {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
    concat $ports $args
}

# Layer name and centre {x y} in database units of a port's single pin shape
proc pin_shape {port} {
    set shapes {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $shapes
}

proc track_step {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    list $origin $step
}

proc check_bus {label ports direction} {
    global block width height
    set problems {}
    set layers {}
    set sides {}
    set positions {}
    foreach name $ports {
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            lappend problems "$name missing"
            continue
        }
        set shapes [pin_shape $port]
        if {[llength $shapes] != 1} {
            lappend problems "$name has [llength $shapes] shapes"
            continue
        }
        lassign [lindex $shapes 0] layer x y
        lappend layers $layer
        lappend sides [side_of [$port getBBox] $width $height]
        lappend positions [expr {[string match *left* [lindex $sides end]] || [string match *right* [lindex $sides end]] ? $y : $x}]
    }
    if {[llength $problems]} {
        verdict 0 "$label in bit order: [lrange $problems 0 3]"
        return
    }
    set layers [lsort -unique $layers]
    set sides [lsort -unique $sides]
    if {[llength $layers] != 1 || [llength $sides] != 1} {
        verdict 0 "$label in bit order: layers $layers, edges $sides"
        return
    }
    lassign [track_step $layers [expr {$sides in {left right} ? "y" : "x"}]] origin step

    set count [llength $positions]
    set first [lindex $positions 0]
    set pitch [expr {([lindex $positions end] - $first) / double($count - 1)}]
    set reversed {}
    set off_pitch {}
    set off_track {}
    for {set index 0} {$index < $count} {incr index} {
        set position [lindex $positions $index]
        if {$index > 0 && ($position - [lindex $positions [expr {$index - 1}]]) * $direction <= 0} {
            lappend reversed [lindex $ports $index]
        }
        if {abs($position - ($first + $index * $pitch)) > 1} {
            lappend off_pitch [lindex $ports $index]
        }
        if {($position - $origin) % $step} {
            lappend off_track [lindex $ports $index]
        }
    }
    set ok [expr {$pitch * $direction >= 2 * $step && ![llength $reversed] && ![llength $off_pitch]
                  && ![llength $off_track] && round(abs($pitch)) % $step == 0}]
    set text [format "%s in bit order, %d pins on %s at the %s edge, pitch %.3f um" \
                  $label $count $layers $sides [expr {$pitch / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    if {[llength $reversed]} { append text ", out of order at [lrange $reversed 0 3]" }
    if {[llength $off_pitch]} { append text ", [llength $off_pitch] off the pitch [lrange $off_pitch 0 3]" }
    if {[llength $off_track]} { append text ", [llength $off_track] off the tracks [lrange $off_track 0 3]" }
    verdict $ok $text
}

if {$level eq "asf_lane"} {
    check_bus cand_* [bits cand_data 168 cand_valid cand_ready] 1
    check_bus beat_* [concat beat_valid beat_ready [bits beat_data 62]] 1
    check_bus seed_* [concat seed_we [bits seed_addr 6] [bits seed_wdata 28]] 1
}
if {$level eq "asf_verify"} {
    foreach lane {0 1 2 3} direction {1 -1 1 -1} {
        check_bus cand${lane}_* [bits cand${lane}_data 168 cand${lane}_valid cand${lane}_ready] $direction
    }
    check_bus res_* [bits res_data 57 res_valid res_ready] 1
}

# ----------------------------------------------------------------------------
#  Candidate pins face their lanes
# ----------------------------------------------------------------------------
# Every lane pin and the verify pin of the same bit lie on one track of the
# slice, on the edges that face each other, so the bit crosses the channel
# straight. The tolerance is a few database units.
proc term_shape {inst name} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} {
        return {}
    }
    set box [$term getBBox]
    set layers {}
    foreach pin [[$term getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    list [lsort -unique $layers] [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {$level eq "asf_top"} {
    set tolerance 5
    set verify [$block findInst u_verify]
    set verify_box [$verify getBBox]
    foreach lane {0 1 2 3} {
        set inst [$block findInst u_lane$lane]
        set lane_box [$inst getBBox]
        set west [expr {[$lane_box xMax] <= [$verify_box xMin]}]
        set channel [expr {$west ? [$verify_box xMin] - [$lane_box xMax] : [$lane_box xMin] - [$verify_box xMax]}]
        set facing 0
        set misses {}
        set worst 0
        foreach name [bits cand_data 168 cand_valid cand_ready] {
            set lane_shape [term_shape $inst $name]
            set verify_shape [term_shape $verify [regsub {^cand_} $name cand${lane}_]]
            if {![llength $lane_shape] || ![llength $verify_shape]} {
                lappend misses "$name:missing"
                continue
            }
            lassign $lane_shape lane_layer lane_left lane_right lane_y
            lassign $verify_shape verify_layer verify_left verify_right verify_y
            set gap [expr {$west ? $verify_left - $lane_right : $lane_left - $verify_right}]
            lassign [track_step $lane_layer y] origin step
            set offset [expr {abs($lane_y - $verify_y)}]
            set worst [expr {max($worst, $offset)}]
            if {$lane_layer ne $verify_layer || [llength $lane_layer] != 1 || $offset > $tolerance
                || abs($gap - $channel) > $tolerance || ($lane_y - $origin) % $step} {
                lappend misses "$name:[um [expr {$verify_y - $lane_y}]]"
            } else {
                incr facing
            }
        }
        verdict [expr {![llength $misses]}] [format "u_lane%d faces cand%d_* straight across %.3f um, %d of 170 bits, worst %.3f um off %s" \
            $lane $lane [um $channel] $facing [um $worst] [lrange $misses 0 3]]
    }

    # Results into the channel between lanes 2 and 3, the lanes' outer
    # buses on the slice's north and south channels
    set low [[[$block findInst u_lane3] getBBox] yMax]
    set high [[[$block findInst u_lane2] getBBox] yMin]
    set outside {}
    foreach name [bits res_data 57 res_valid res_ready] {
        set shape [term_shape $verify $name]
        if {![llength $shape] || [lindex $shape 3] <= $low || [lindex $shape 3] >= $high} {
            lappend outside $name
        }
    }
    verdict [expr {![llength $outside]}] "res_* face the channel between u_lane2 and u_lane3 [lrange $outside 0 3]"

    foreach lane {0 1 2 3} outward {north south north south} {
        set inst [$block findInst u_lane$lane]
        set box [$inst getBBox]
        set edge_y [expr {$outward eq "north" ? [$box yMax] : [$box yMin]}]
        set inward {}
        foreach name [concat beat_valid beat_ready [bits beat_data 62] seed_we [bits seed_addr 6] [bits seed_wdata 28]] {
            set term [$inst findITerm $name]
            if {$term eq "NULL" || ([[$term getBBox] yMin] != $edge_y && [[$term getBBox] yMax] != $edge_y)} {
                lappend inward $name
            }
        }
        verdict [expr {![llength $inward]}] "u_lane$lane beats and seeds on its $outward edge [lrange $inward 0 3]"
    }
}

# ----------------------------------------------------------------------------
#  Routing layers
# ----------------------------------------------------------------------------
set wanted_layer [dict get {asf_lane M6 asf_verify M6 asf_top M7} $level]
verdict [expr {$top_routing_layer eq $wanted_layer}] "flow routes signals up to $top_routing_layer"
set limit [[[ord::get_db_tech] findLayer $wanted_layer] getRoutingLevel]
set high {}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit && [$port getSigType] ni {POWER GROUND}} {
                lappend high [$port getName]
            }
        }
    }
}
verdict [expr {![llength $high]}] "no signal pin above $wanted_layer [lrange $high 0 5]"
if {$level ne "asf_top"} {
    set supply_layers {}
    foreach port [$block getBTerms] {
        if {[$port getSigType] ni {POWER GROUND}} continue
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
        }
    }
    verdict [expr {[lsort -unique $supply_layers] eq "M6"}] "supply pins on M6 only ([lsort -unique $supply_layers])"
}

# ----------------------------------------------------------------------------
#  Scan chains
# ----------------------------------------------------------------------------
# Each own chain runs from its scan_in port through SI pins to the scan_out
# port of the same index.
set wanted_chains [dict get {asf_lane {0 1} asf_verify {0 1 2 3} asf_top {12 13}} $level]
# Spare flops are plain flops off the chains, with the clock on their
# group's low tie net.
set scan_flops 0
set plain_flops {}
set spare_flops 0
set loose_spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {![string match DFFHQN* $master]} continue
    if {[regexp {^(spare_g\d{3})_} [$inst getName] -> group]} {
        incr spare_flops
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [$clock getName] ne "${group}_lo"} { lappend loose_spares [$inst getName] }
    } else {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {$scan_flops > 0}] "$scan_flops scan flops"
verdict [expr {![llength $loose_spares]}] "$spare_flops spare flops off the chains, clocks tied low [lrange $loose_spares 0 3]"
set unexpected {}
foreach name $plain_flops {
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {!$excluded} { lappend unexpected $name }
}
verdict [expr {![llength $unexpected]}] "every flop but the reset synchronizers is a scan flop [lrange $unexpected 0 3]"

# Nets reached from a net through repair buffers and inverters, the
# clock-class inverters (CKINVDC) that timing repair can also pick among them.
proc buffered {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach term [[lindex $found $index] getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found [$out getNet] }
            }
        }
    }
    return $found
}

set stitched 0
foreach index $wanted_chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set seen {}
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set next "NULL"
        foreach reached [buffered $net] {
            if {"scan_out\[$index\]" in [lmap port [$reached getBTerms] { $port getName }]} {
                set ended 1
            }
            foreach term [$reached getITerms] {
                if {[[$term getMTerm] getName] ne "SI"} continue
                set inst [$term getInst]
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                set next [[$inst findITerm QN] getNet]
                incr length
            }
        }
        if {$ended} break
        set net $next
    }
    verdict [expr {$ended && $length > 0}] "chain $index runs scan_in to scan_out through $length flops"
    incr stitched $length
}
verdict [expr {$stitched == $scan_flops}] "chains hold all $scan_flops scan flops ($stitched stitched)"

close $report
if {$failures} {
    error "floorplan check: $failures failures, see $build/check.rpt"
}
