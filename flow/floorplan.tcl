# ============================================================================
#  floorplan.tcl    Outline, rows, macros and pins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# ----------------------------------------------------------------------------
#  Area from the synthesized netlist
# ----------------------------------------------------------------------------
# Flops grow by the difference to their scan twin, because the swap comes
# after this outline is fixed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flop_count
    }
}
set scan_growth [expr {$flop_count * (1.35 - 1.08) * 0.27}]
set utilization 0.52
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------
set row_height 0.27
set site_width 0.054
set margin 1.08
set channel 12.0

# Lane height is set by the 84 um window memory plus its halo, verify spans
# both lane rows and the channel between them, and the top is 2:1. In the
# trial synthesis this gave:
#   lane    (3513 + 586 scan + 3160 macros) / 0.52 = 13960 um2, 87.75 um tall, 159.2 um wide
#   verify  (2364 + 366 scan + 2107 macros) / 0.52 =  9302 um2, 189.54 um tall, 49.2 um wide
#   top     2 x 89.91 + 3 x 12 = 215.8, rounded to 216.0 um tall and 432.0 um wide
set lane_rows 325
set lane_die_height [expr {$lane_rows * $row_height + 2 * $margin}]
switch $level {
    asf_lane {
        set core_height [expr {$lane_rows * $row_height}]
    }
    asf_verify {
        set rows [expr {round((2 * $lane_die_height + $channel - 2 * $margin) / $row_height)}]
        set core_height [expr {$rows * $row_height}]
    }
    asf_top {
        source $::env(FLOW_DIR)/asf_top/outline.tcl
        set outline [slice_outline]
        set die_width [dict get $outline die_width]
        set die_height [dict get $outline die_height]
    }
}
if {$level ne "asf_top"} {
    set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
    set sites [expr {($sites + 3) / 4 * 4}]
    set core_width [expr {$sites * $site_width}]
    set die_width [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]
}

# Released outline
# A partition keeps the outline of its released abstract, which the pin plan
# records, so that a few cells more or less do not move its edge by a site
# step. The outline from the area above is reported beside it.
set sized_width $die_width
set sized_height $die_height
if {$level ne "asf_top"} {
    set handle [open $::env(FLOW_DIR)/$level/pin_plan.tsv r]
    set released {}
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "die"} {
            set released [lrange $fields 1 2]
        }
    }
    close $handle
    if {[llength $released] != 2} {
        error "no die line in the pin plan of $level"
    }
    lassign $released die_width die_height
    if {abs($die_height - $sized_height) > 0.001} {
        error "released die height $die_height differs from the rows' $sized_height"
    }
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set outline [open $build/outline.rpt w]
puts $outline [format "%-16s %10.1f um2" "cell area" $cell_area]
puts $outline [format "%-16s %10.1f um2" "scan growth" $scan_growth]
puts $outline [format "%-16s %10.1f um2" "macro area" $macro_area]
puts $outline [format "%-16s %10d" "flops" $flop_count]
puts $outline [format "%-16s %10.3f x %.3f um" "core" [expr {$die_width - 2 * $margin}] [expr {$die_height - 2 * $margin}]]
puts $outline [format "%-16s %10.3f x %.3f um" "die" $die_width $die_height]
puts $outline [format "%-16s %10.3f x %.3f um" "die from area" $sized_width $sized_height]
puts $outline [format "%-16s %10.3f" "utilization" \
    [expr {($cell_area + $scan_growth + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
close $outline

# ----------------------------------------------------------------------------
#  Pins from the plan
# ----------------------------------------------------------------------------
# Every signal pin is placed from the level's committed plan, so that its
# abstract stays that of the released hand-off; the pin placer decides none.
proc place_planned_pins {path} {
    set block [ord::get_db_block]
    set planned {}
    set handle [open $path r]
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        if {[string match #* $line] || [lindex $fields 0] in {die pin} || $line eq ""} continue
        if {[llength $fields] != 8} {
            error "unparsed line in $path: $line"
        }
        lassign $fields name direction edge layer x_min y_min x_max y_max
        if {[$block findBTerm $name] eq "NULL"} {
            error "planned pin $name is no port of the netlist"
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
            -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
        lappend planned $name
    }
    close $handle
    set unplanned {}
    foreach term [$block getBTerms] {
        if {[[$term getNet] getSigType] in {POWER GROUND}} continue
        if {[$term getName] ni $planned} {
            lappend unplanned [$term getName]
        }
    }
    if {[llength $unplanned]} {
        error "ports without a planned pin: [join $unplanned { }]"
    }
    return [llength $planned]
}

# ----------------------------------------------------------------------------
#  Macros and pins
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/$level/macros.tcl
puts "placed [place_planned_pins $::env(FLOW_DIR)/$level/pin_plan.tsv] pins from the plan"

write_db $build/1_floorplan.odb
