# ============================================================================
#  finish.tcl    Fill, final views and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_physical
read_corners
read_db $build/8_eco.odb
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
#  Fill
# ----------------------------------------------------------------------------
# Each threshold flavour has its own implant, so each gets its own fillers.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_spares 9_final
drt::check_drc -output_file $build/final_drc.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/9_final.odb
write_def $build/final.def

# Fill and taps have no timing view, so the netlist leaves them out.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build/final.v

# ----------------------------------------------------------------------------
#  Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage 9_final
