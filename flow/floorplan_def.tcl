# ============================================================================
#  floorplan_def.tcl    DEF of the floorplan for the utilization check
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_db $build/1_floorplan.odb
write_def $build/floorplan.def
