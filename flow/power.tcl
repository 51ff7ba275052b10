# ============================================================================
#  power.tcl    Tap cells and power grid
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_db $build/2_scan.odb

# ----------------------------------------------------------------------------
#  Taps
# ----------------------------------------------------------------------------
lassign $macro_halo halo_x halo_y
tapcell -distance 20 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
#  Grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "asf_top"} {
    source $::env(FLOW_DIR)/asf_top/grid.tcl
} else {
    source $::env(FLOW_DIR)/partition_grid.tcl
}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_power.odb
