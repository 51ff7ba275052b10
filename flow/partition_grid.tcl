# ============================================================================
#  partition_grid.tcl    Partition grid, M1 to M6
# ============================================================================

# Rails on M1 and M2, straps on M5 and M6. The M6 straps become the block's
# supply pins, on which the top's M7 straps land.
# The M6 pitch of 2.16 um puts two straps of each rail over every 6-um seed
# memory; at 4.32 um one strap fed each and its drop read 0.80%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
#  Memories
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars; M5 straps over each memory pick them up.
# Memories under 10 um tall lie under only two M6 straps of each rail, so
# their M5 straps are twice as dense to halve the drop from those straps to
# the M4 bars (the seed memories read 0.51% at the 2.16 um pitch).
set memory_masters {}
set short_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getHeight] < 10 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        lappend short_masters [$master getName]
    } else {
        lappend memory_masters [$master getName]
    }
}
if {[llength $memory_masters]} {
    define_pdn_grid -macro -cells [lsort -unique $memory_masters] -name memories \
        -voltage_domains CORE -halo [concat $macro_halo $macro_halo]
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
    add_pdn_connect -grid memories -layers {M4 M5}
    add_pdn_connect -grid memories -layers {M5 M6}
}
if {[llength $short_masters]} {
    define_pdn_grid -macro -cells [lsort -unique $short_masters] -name short_memories \
        -voltage_domains CORE -halo [concat $macro_halo $macro_halo]
    add_pdn_stripe -grid short_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
    add_pdn_connect -grid short_memories -layers {M4 M5}
    add_pdn_connect -grid short_memories -layers {M5 M6}
}
