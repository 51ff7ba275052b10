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

# The lane's 256 well gates each clock 20 registers spread over up to 58 um.
# At the libraries' slew aim of 37.5 ps a quarter of them took a second
# buffer level, which ones varying with small placement changes, and every
# other branch was then delayed to match (64 ps more insertion in run
# pd25a). At 45 ps each takes one buffer.
set leaf_slew {}
if {$level eq "asf_lane"} {
    set leaf_slew {-max_slew 45}
}

estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_skew_target -sink_clustering_size 40 {*}$leaf_slew \
    -buf_list $clock_buffers -root_buf [lindex $clock_buffers end]

# ----------------------------------------------------------------------------
#  Single-gate buffers on the fabric clock
# ----------------------------------------------------------------------------
# Nearly all of the slice's AHB port registers sit behind one clock gate.
# The tree builder put a buffer in front of that gate that drives it alone,
# which added about 21 ps at SS and took the AHB insertion 13.7 ps over its
# specified figure (run record pd23). Such a buffer is removed and the gate
# hangs on the net above it.
if {$level eq "asf_top"} {
    foreach inst [$block getInsts] {
        if {![string match clkbuf_*_hclk [$inst getName]]} continue
        set input ""
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set input $term }
            if {[$term isOutputSignal]} { set output $term }
        }
        if {$input eq "" || $output eq ""} continue
        set loads {}
        foreach term [[$output getNet] getITerms] {
            if {$term ne $output} { lappend loads $term }
        }
        if {[llength $loads] != 1 || ![string match ICG* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set gate_pin [lindex $loads 0]
        set upper [$input getNet]
        set lower [$output getNet]
        puts "removed [$inst getName] in front of [[$gate_pin getInst] getName]"
        $gate_pin disconnect
        $gate_pin connect $upper
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $lower
    }

    # The fabric tree's small buffers drove clock gates with 42 ps of slew,
    # so that the gated AHB registers came up to 20 ps after the others.
    # Every buffer of that tree that drives a clock gate takes the largest
    # size; sizing up the others too took small ungated leaves 40 ps early
    # (run record pd23).
    set nets [list [[$block findBTerm hclk] getNet]]
    set resized 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match ICG* $master]} continue
            set drives_gate 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    foreach load [[$output getNet] getITerms] {
                        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
                            set drives_gate 1
                        }
                    }
                }
            }
            if {$drives_gate && [string match BUF* $master] && $master ne [lindex $clock_buffers end]} {
                replace_cell [$inst getName] [lindex $clock_buffers end]
                incr resized
            }
        }
    }
    puts "resized $resized buffers of the hclk tree that drive clock gates"
}

# ----------------------------------------------------------------------------
#  Memory clocks straight from their gates
# ----------------------------------------------------------------------------
# Each memory's clock gate is placed beside the memory's clock pin, and the
# tree builder put a buffer behind the gate that drives the memory alone.
# That buffer goes, and the gate takes a size that drives the pin itself,
# so that the memory takes its edge earlier than the registers' mean, which
# the 50 ps hold of its inputs calls for, and its read paths gain as much.
# The gate of the wrappers' size drove the pin 122 ps late (run pd25d).
set memory_gate ICGx4_ASAP7_75t_L
set memory_buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $::env(BLOCKS) [$master getName]] >= 0} continue
    set clock_pin [$inst findITerm clk]
    set lower [$clock_pin getNet]
    set buffer ""
    foreach term [$lower getITerms] {
        if {[$term isOutputSignal]} { set buffer [$term getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] || [llength [$lower getITerms]] != 2} continue
    set upper [[$buffer findITerm A] getNet]
    set gate ""
    foreach term [$upper getITerms] {
        if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} { set gate [$term getInst] }
    }
    if {$gate eq "" || [llength [$upper getITerms]] != 2} continue
    lappend memory_buffers [list $clock_pin $buffer $upper $gate]
}
foreach entry $memory_buffers {
    lassign $entry clock_pin buffer upper gate
    set lower [$clock_pin getNet]
    puts "removed [$buffer getName] in front of [[$clock_pin getInst] getName]"
    $clock_pin disconnect
    $clock_pin connect $upper
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lower
    replace_cell [$gate getName] $memory_gate
}

# ----------------------------------------------------------------------------
#  Port budgets from the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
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
repair_timing -setup -setup_margin 40
repair_hold 0
detailed_placement
check_placement
estimate_parasitics -placement

report_stage 6_cts
check_spares 6_cts
write_db $build/6_cts.odb
