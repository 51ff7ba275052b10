# ============================================================================
#  macros.tcl    Lane memory placement
# ============================================================================

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
lassign $macro_halo halo_x halo_y

# ----------------------------------------------------------------------------
#  Window memories
# ----------------------------------------------------------------------------
# Both stand at the west edge, mirrored so that their pins face east. The gap
# between them carries the first memory's pins and its hold buffers.
set window_width 16.72
set window_height 84.0
set window_gap 10.8
set x $core_x
set y [expr {$core_y + ($core_top - $core_y - $window_height) / 2}]
foreach name [instances_of fakeram_256x128] {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set x [expr {$x + $window_width + $window_gap}]
}
set window_east [expr {$x - $window_gap}]

# ----------------------------------------------------------------------------
#  Seed memories
# ----------------------------------------------------------------------------
# A column at mid-height, one channel east of the window memories, pins east
# towards the hash and compare logic.
set seed_width 14.63
set seed_height 6.0
set seed_pitch 10.8
set seeds [instances_of fakeram7_64x28]
set x [expr {$window_east + 12.96}]
set y [expr {($core_y + $core_top) / 2 - ([llength $seeds] * $seed_pitch - ($seed_pitch - $seed_height)) / 2}]
foreach name $seeds {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set y [expr {$y + $seed_pitch}]
}

foreach name [concat [instances_of fakeram_256x128] $seeds] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
