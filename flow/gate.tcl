# ============================================================================
#  gate.tcl    Placed-design gate for continuous integration
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_timing
read_db $build/5_placed.odb
set failures {}

# ----------------------------------------------------------------------------
#  Constraints that match nothing
# ----------------------------------------------------------------------------
# A pattern that matches no object is only a warning in the timer, so the
# constraint file is read with every such warning turned into a failure.
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    set log $build/gate_sdc_$mode.log
    tee -file $log "read_sdc $sdc_file"
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\[?WARNING.*(not found|matches nothing|no objects|STA-(0349|0350|0351|0352|0353|0366|0441|0442))} $line]} {
            lappend failures "$mode: $line"
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
#  Unconstrained endpoints
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set report $build/gate_unconstrained.rpt
tee -file $report { check_setup -unconstrained_endpoints -verbose }
set handle [open $report]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
    if {[string trim $line] ne "" && ![string match "*check_setup*" $line]} {
        lappend failures "unconstrained: [string trim $line]"
    }
}

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        lappend failures "macro [$inst getName] is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
}
if {$macros == 0 && $level ne "asf_top"} {
    lappend failures "no macro found"
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# ----------------------------------------------------------------------------
#  Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "unconnected supply [$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "GATE FAIL $failure"
}
if {[llength $failures]} {
    puts "GATE FAIL $level: [llength $failures] problems, $open_supplies unconnected supply pins"
    exit 1
}
puts "GATE PASS $level: constraints match, endpoints constrained, $macros macros legal, supplies connected"
