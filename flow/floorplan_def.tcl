# ============================================================================
#  floorplan_def.tcl    DEF of the floorplan for the utilization check
# ============================================================================

# The outline was sized for the synthesized cells with their scan flops, so
# the check reads the floorplan after the scan swap and before placement.
source $::env(FLOW_DIR)/setup.tcl
read_physical
read_db $build/2_scan.odb
write_def $build/floorplan.def
