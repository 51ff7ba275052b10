# ============================================================================
#  place.tcl    Global placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_timing
read_db $build/3_power.odb
read_constraints
set_dont_use $dont_use

set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

# ----------------------------------------------------------------------------
#  Spare cells
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/spares.tcl

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------
set regions_file $::env(FLOW_DIR)/$level/regions.tcl
if {[file exists $regions_file]} {
    source $regions_file
}

# The target density sits above the 52% outline so that the cells gather
# around their memories instead of filling every channel. Timing weights the
# nets only: the placer's own buffering stayed in the netlist (1,434 cells in
# the lane) though the later repairs find their own.
global_placement -timing_driven -density 0.62 -keep_resize_below_overflow 0

# Regions only steer global placement; legalization and repair take the
# cells where they stand.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

check_spares 4_global
write_db $build/4_global.odb
