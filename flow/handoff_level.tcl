# ============================================================================
#  handoff_level.tcl    Resolved constraints, LVS netlist and slice abstract
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
# The 1.2 GHz grade's constraints take a name of their own, and are all
# that such a session writes.
set handoff_suffix ""
if {[info exists ::env(HANDOFF_GRADE)]} {
    set handoff_suffix -$::env(HANDOFF_GRADE)
}
read_physical
read_corners
read_db $build/9_final.odb

# The port budgets count from the mean clock arrival, so the parasitics go in
# ahead of the constraints, and again after them for the port loads.
read_spef $build/final.spef
read_constraints $mode
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_sdc -digits 4 $handoff/${level}${handoff_suffix}_$mode.sdc

# The writer names the slow corner's library on every driving cell, which no
# other corner has, so the cell is left to be found in whichever is loaded.
set channel [open $handoff/${level}${handoff_suffix}_$mode.sdc r]
set text [read $channel]
close $channel
regsub -all -- {(set_driving_cell) -library \S+} $text {\1} text
set channel [open $handoff/${level}${handoff_suffix}_$mode.sdc w]
puts -nonewline $channel $text
close $channel

if {$mode ne "func" || $handoff_suffix ne ""} {
    exit 0
}

# Fill and tap cells stay in, with the supply pins, for LVS.
write_verilog -include_pwr_gnd $handoff/${level}_lvs.v

if {$level eq "asf_top"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}
