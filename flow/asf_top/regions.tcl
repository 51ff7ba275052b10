# ============================================================================
#  regions.tcl    Merge-table region for global placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $macro_halo halo_x halo_y

proc instance_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# ----------------------------------------------------------------------------
#  East region from the placed partitions
# ----------------------------------------------------------------------------
# Left free, the placer lays the table along the channel between lanes 2
# and 3, 7.6 um of rows, and slices it by bit, so that every entry's clock
# gates and select lines cross the channel. The east region beside it has
# the width for the table, and records leave from its edge.
lassign [instance_box u_lane2] north_x0 north_y0 north_x1 north_y1
lassign [instance_box u_lane3] south_x0 south_y0 south_x1 south_y1
set die [$block getDieArea]
set region_x0 [expr {max($north_x1, $south_x1) + $halo_x}]
set region_x1 [expr {[$die xMax] / double($dbu)}]
set region_y0 [expr {[$die yMin] / double($dbu)}]
set region_y1 [expr {[$die yMax] / double($dbu)}]

set region [odb::dbRegion_create $block merge_table]
odb::dbBox_create $region [expr {round($region_x0 * $dbu)}] [expr {round($region_y0 * $dbu)}] \
    [expr {round($region_x1 * $dbu)}] [expr {round($region_y1 * $dbu)}]

# ----------------------------------------------------------------------------
#  Members
# ----------------------------------------------------------------------------
set members [dict create]
foreach inst [get_cells -quiet u_merge.*] {
    dict set members [sta::sta_to_db_inst $inst] 1
}
if {[dict size $members] == 0} {
    error "no merge-table cells found"
}

# The placer keeps every other cell out of a region, so the logic whose
# every load is a table cell joins the table, repeated until nothing joins.
proc all_loads_in {inst members} {
    set loads 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} continue
            if {![dict exists $members [$other getInst]]} { return 0 }
            incr loads
        }
    }
    expr {$loads > 0}
}

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $members $inst] || [$master isBlock] || [$inst isFixed]} continue
    if {[$master isSequential]} continue
    lappend candidates $inst
}
set pass 0
while {1} {
    set joined 0
    set remaining {}
    foreach inst $candidates {
        if {[all_loads_in $inst $members]} {
            dict set members $inst 1
            incr joined
        } else {
            lappend remaining $inst
        }
    }
    set candidates $remaining
    incr pass
    if {$joined == 0} break
}
puts "merge region: logic joined in $pass passes"

set area 0.0
foreach inst [dict keys $members] {
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set region_area [expr {($region_x1 - $region_x0) * ($region_y1 - $region_y0)}]
puts [format "merge region: %d cells, %.0f um2 in %.1f x %.1f um (%.0f%%)" [dict size $members] $area \
    [expr {$region_x1 - $region_x0}] [expr {$region_y1 - $region_y0}] [expr {100 * $area / $region_area}]]
