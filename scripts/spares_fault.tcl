# ============================================================================
#  spares_fault.tcl    Spare cells on a small floorplan, then one fault
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_def $::env(SPARES_DEF)
source $::env(FLOW_DIR)/spares.tcl
check_spares inserted
write_def $build/spares.def

# ----------------------------------------------------------------------------
#  Fault
# ----------------------------------------------------------------------------
# The marks that protect the cells are taken off first, as a tool that
# ignored them would.
set inst [$block findInst spare_g000_inv_0]
set net [$block findNet spare_g000_lo]
$inst setDoNotTouch 0
$net setDoNotTouch 0
switch $::env(SPARES_FAULT) {
    moved {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site_width}] $y
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
    }
    removed {
        odb::dbInst_destroy $inst
    }
    loaded {
        set load [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] other_load]
        [$load findITerm A] connect $net
        $inst setDoNotTouch 1
    }
    default {
        error "unknown SPARES_FAULT $::env(SPARES_FAULT)"
    }
}
$net setDoNotTouch 1

if {[catch {check_spares $::env(SPARES_FAULT)} message]} {
    puts "check_spares: FAIL $message"
    exit 1
}
puts "check_spares: PASS every spare cell kept"
