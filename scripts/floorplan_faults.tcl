# ============================================================================
#  floorplan_faults.tcl    Bad databases for the floorplan check
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

switch $::env(FAULT) {
    swap {
        # Two candidate pins of a partition change places
        set ports [lmap name {cand_data[10] cand_data[11]} { $block findBTerm $name }]
        set shapes {}
        foreach port $ports {
            set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach port $ports shape [lreverse $shapes] {
            odb::dbBPin_destroy [lindex [$port getBPins] 0]
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin {*}$shape
            $pin setPlacementStatus FIRM
        }
    }
    shift {
        # One lane of the slice moves up by one M4 track
        set inst [$block findInst u_lane1]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 48}]
        $inst setPlacementStatus FIRM
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_db $::env(FAULT_OUTPUT)
