# ============================================================================
#  synth.tcl    Synthesis script for gatesyn
# ============================================================================

lassign $argv top sources sdc out
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------
# RVT first: it sets the units and gives the flops and clock buffers.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Flops stay DFFHQN, whose scan twin SDFH replaces them after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set channel [open $sources]
foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $channel

set options {}
foreach module $::env(BLACKBOXES) {
    lappend options -blackbox $module
}
foreach assignment $::env(PARAMETERS) {
    lappend options -parameter $assignment
}
read_rtl -top $top {*}$options {*}$files
set_reset_inputs $::env(RESETS)
link_design $top

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
#  Build
# ----------------------------------------------------------------------------
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
set_layout_estimate -figures {leak_price 0.15}
synthesize -effort medium -stages $out/stages

write_verilog -noattr $out/netlist.v

# ----------------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------------
report_design_area > $out/area.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -format end > $out/timing.rpt
report_checks -path_count 5 >> $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt

# ----------------------------------------------------------------------------
#  Threshold mix
# ----------------------------------------------------------------------------
# SLVT may take at most a quarter of the cells.
set counts {R 0 L 0 SL 0}
set total 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
        incr total
    }
}
set report [open $out/threshold.rpt w]
dict for {vt count} $counts {
    puts $report [format "%-6s %8d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
}
close $report
if {[dict get $counts SL] > 0.25 * $total} {
    error "SLVT holds [dict get $counts SL] of $total cells, above 25%"
}
