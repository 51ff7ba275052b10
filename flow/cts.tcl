# ============================================================================
#  cts.tcl    Clock tree, timing repair at both corners
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_corners
read_db $build/5_placed.odb
read_constraints
set_dont_use $dont_use
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Tree
# ----------------------------------------------------------------------------
# Low-threshold buffers keep the insertion near 250 ps; regular ones gave
# about 320 ps in both partitions.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_target 30

estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_skew_target -sink_clustering_size 24 \
    -buf_list $clock_buffers -root_buf [lindex $clock_buffers end]

# ----------------------------------------------------------------------------
#  Port budgets from the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Memory clock taps
# ----------------------------------------------------------------------------
# The memories ask 50 ps of hold on every input at every corner, which took
# a hold buffer or more on most of the lane's 420 memory inputs. The tree
# builder gives each memory a leaf buffer of its own beside it. That buffer
# is moved up the tree, one or two levels, to the first tap from which the
# memory is clocked at least memory_lead ahead of the register mean at FF,
# so that the launching registers' clock to output covers the hold. Setup
# into the memories pays the lead, which the repair below checks. Moving
# the memory pin itself up put its long wire on the trunk and made it late.
set memory_lead 35

proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 1 [get_pins $pin] }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "no clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc is_clock_buffer {inst} {
    expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}

set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $::env(BLOCKS) [$master getName]] < 0} {
        lappend memories $inst
    }
}

set fast_mean [mean_clock_arrival clk fast]
set memory_taps {}
foreach inst $memories {
    set name [$inst getName]
    set leaf_net [[$inst findITerm clk] getNet]
    set leaf [[$leaf_net getFirstOutput] getInst]
    if {![is_clock_buffer $leaf] || [llength [$leaf_net getITerms]] != 2} {
        error "$name has no leaf buffer of its own"
    }
    set local [expr {[clock_arrival $name/clk fast] - [clock_arrival [$leaf getName]/A fast]}]
    set net [[$leaf findITerm A] getNet]
    set tap ""
    set levels 0
    while {$levels < 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        set predicted [expr {[clock_arrival [[$driver getInst] getName]/A fast] + $local}]
        set tap $above
        incr levels
        if {$predicted <= $fast_mean - $memory_lead} break
        set net $above
    }
    if {$tap eq ""} {
        error "no tap above the leaf buffer of $name"
    }
    lappend memory_taps $inst $leaf $tap $levels [expr {[clock_arrival $name/clk fast] - $fast_mean}]
}

foreach {inst leaf tap levels before} $memory_taps {
    set term [$leaf findITerm A]
    set net [$term getNet]
    $term disconnect
    $term connect $tap
    while {$net ne $tap && [llength [$net getITerms]] == 1} {
        set buffer [[$net getFirstOutput] getInst]
        set above [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $above
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
#  Memories on the register tree
# ----------------------------------------------------------------------------
# The tree builder takes the memories' clock pins as ordinary sinks and
# balances them with the registers in one tree, so no macro tree is built.
# Each memory's leaf net and arrival are recorded against the register mean.
set memory_report [open $build/memory_clocks.rpt w]
set register_mean [mean_clock_arrival clk slow]
puts $memory_report [format "%-36s %-24s %9s %9s" memory "leaf net" registers "to mean"]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $::env(BLOCKS) [$master getName]] >= 0} continue
    set term [$inst findITerm clk]
    set registers 0
    foreach load [[$term getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { incr registers }
    }
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable text { report_arrival -scene slow -digits 1 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "no clock arrival at [$inst getName]/clk"
    }
    puts $memory_report [format "%-36s %-24s %9d %9.1f" [$inst getName] [[$term getNet] getName] $registers \
        [expr {($early + $late) / 2 - $register_mean}]]
}
puts $memory_report ""
puts $memory_report [format "%-36s %6s %10s %10s" memory levels "FF before" "FF after"]
foreach {inst leaf tap levels before} $memory_taps {
    puts $memory_report [format "%-36s %6d %10.1f %10.1f" [$inst getName] $levels $before \
        [expr {[clock_arrival [$inst getName]/clk fast] - $fast_mean}]]
}
close $memory_report

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------
# Scan enable and test mode are constant under the timer in both modes, so
# their trees show no slew to repair; they are set free for this repair and
# held again after. The top's inverted test mode had 18 loads unbuffered.
set case_ports [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $case_ports
repair_design -slew_margin 20
set_case_analysis 0 $case_ports
repair_timing -setup -setup_margin 10
repair_hold 0
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 6_cts
write_db $build/6_cts.odb
