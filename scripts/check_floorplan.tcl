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
    asf_lane   {cand_* right beat_* top seed_* top clk bottom_east rst_n bottom_east scan_* bottom_east}
    asf_verify {cand0_* left cand1_* left cand2_* right cand3_* right res_* right clk bottom_centre}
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
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFFHQN* $master]} { lappend plain_flops [$inst getName] }
}
verdict [expr {$scan_flops > 0}] "$scan_flops scan flops"
set unexpected {}
foreach name $plain_flops {
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {!$excluded} { lappend unexpected $name }
}
verdict [expr {![llength $unexpected]}] "every flop but the reset synchronizers is a scan flop [lrange $unexpected 0 3]"

# Nets reached from a net through repair buffers and inverters.
proc buffered {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach term [[lindex $found $index] getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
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
