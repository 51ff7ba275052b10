# ============================================================================
#  macros.tcl    Partition placement in the slice
# ============================================================================

# The places are on the slice's tracks already, and verify's candidate pins
# were laid out to face the lanes at exactly these places, so they are taken
# as they are.
dict for {name place} [slice_places] {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
