# ============================================================================
#  report.tcl    Placed timing and cell report
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set mode $::env(MODE)
read_physical
read_timing
read_db $build/5_placed.odb
read_constraints $mode
estimate_parasitics -placement

set rpt $build/timing_$mode.rpt
report_wns -digits 1 > $rpt
report_tns -digits 1 >> $rpt
report_worst_slack -min -digits 1 >> $rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $rpt
check_setup -verbose >> $rpt

# ----------------------------------------------------------------------------
#  Cells by threshold
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    set counts {R 0 L 0 SL 0}
    set cells 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set report [open $build/cells.rpt w]
    puts $report [format "%-12s %8d" cells $cells]
    puts $report [format "%-12s %8.1f um2" "cell area" $area]
    dict for {vt count} $counts {
        puts $report [format "%-12s %8d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $cells}]]
    }
    close $report
    report_design_area
}
