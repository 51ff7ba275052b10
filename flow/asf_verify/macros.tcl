# ============================================================================
#  macros.tcl    Verify queue memory placement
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
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
#  Queue column
# ----------------------------------------------------------------------------
# The three memories share one address, so they stand as one column at the
# centre with their pins facing west, where the arbiter sits; the engines
# fill the strips above, below and beside it.
set queue_width 16.72
set queue_height 42.0
set queue_pitch [expr {$queue_height + 6.48}]
set queues [instances_of fakeram_256x64]
set column_height [expr {[llength $queues] * $queue_pitch - ($queue_pitch - $queue_height)}]
set x [expr {($core_x + $core_right - $queue_width) / 2}]
set y [expr {($core_y + $core_top - $column_height) / 2}]
foreach name $queues {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set y [expr {$y + $queue_pitch}]
}
