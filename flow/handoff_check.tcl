# ============================================================================
#  handoff_check.tcl    Timing views of one level read back
# ============================================================================

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
# A mode of MODE:1200 reads the 1.2 GHz grade's constraints, whose core
# clock must have that grade's period, as the base ones must have 909 ps.
set grade ""
set period 909.0
if {[regexp {^(func|shift):1200$} $mode -> base_mode]} {
    set grade -1200
    set period 833.0
    set mode $base_mode
}
set platform $::env(PLATFORM_DIR)

proc fail {message} {
    puts "handoff_check: FAIL $::level $::corner $::mode: $message"
    exit 1
}

proc must {what script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$what: $message"
    }
}

proc required {path} {
    if {![file readable $path]} {
        fail "missing $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
#  Liberty
# ----------------------------------------------------------------------------
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                       AO_${vt}_${kit_corner}_nldm_211120.lib.gz OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
        must "kit Liberty" {read_liberty [required $platform/lib/NLDM/asap7sc7p5t_$group]}
    }
}
foreach macro $::env(MACROS) {
    must "memory Liberty" {read_liberty [required $platform/lib/NLDM/$macro.lib]}
}
foreach block $::env(BLOCKS) {
    must "partition Liberty" {read_liberty [required $handoff/$block/${block}_$corner.lib]}
    if {[llength [get_lib_cells -quiet ${block}_$corner/$block]] != 1} {
        fail "$block Liberty has no cell $block"
    }
}

# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------
must "netlist" {read_verilog [required $handoff/$level/$level.v]}
must "link" {link_design $level}
set instances 0
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] eq ""} {
        fail "instance [get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
    }
    incr instances
}
puts "FIGURE instances $instances"

# ----------------------------------------------------------------------------
#  Parasitics and constraints
# ----------------------------------------------------------------------------
must "SPEF" {read_spef [required $handoff/$level/$level.spef]}
must "SDC" {read_sdc [required $handoff/$level/${level}${grade}_$mode.sdc]}
if {$mode eq "func"} {
    set core [get_clocks -quiet clk]
    if {[llength $core] != 1} {
        fail "no clock clk in ${level}${grade}_$mode.sdc"
    }
    if {abs([get_property $core period] - $period) > 0.01} {
        fail "clk has a period of [get_property $core period] ps in ${level}${grade}_$mode.sdc, not $period"
    }
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "unreadable parasitic annotation report: $annotation"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unreadable parasitic annotation report: $annotation"
}

# A driver with nothing to drive, such as an unused memory output bit, has
# no extracted net; any other driver without parasitics fails.
set loose 0
set listed 0
foreach line [split $annotation \n] {
    if {[string match "Found *" $line]} {
        set listed [string match "Found * unannotated drivers." $line]
        continue
    }
    set name [string trim $line]
    if {!$listed || $name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        fail "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {[llength $net]} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "input"} {
                lappend loads $other
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                lappend loads $port
            }
        }
    }
    if {[llength $loads]} {
        fail "driver $name has [llength $loads] loads and no parasitics"
    }
    incr loose
}
if {$loose != $unannotated} {
    fail "$unannotated unannotated drivers, $loose of them listed"
}
puts "FIGURE unloaded_drivers $loose"
puts "FIGURE partially_annotated_drivers $partial"
if {$partial > 0} {
    fail "$partial drivers with parasitics in part"
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
    fail "the SDC defines no clock"
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
}
puts "FIGURE clocks [join $clocks ,]"

# Unclocked registers, missing port delays, loops and the like. In shift
# mode the case analysis cuts the functional paths, so the endpoints they
# leave unconstrained are counted but pass.
if {$mode eq "func"} {
    with_output_to_variable setup_problems {
        check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -multiple_clock -loops \
            -generated_clocks
    }
} else {
    with_output_to_variable setup_problems {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
    }
    with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
    if {[string trim $unconstrained] eq ""} {
        set count 0
    } elseif {![regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
        fail "unreadable check_setup report: $unconstrained"
    }
    puts "FIGURE unconstrained_endpoints $count"
}
# The spare flops' clock pins are tied to their group's low net, so they
# are the only unclocked register pins that pass.
with_output_to_variable unclocked {check_setup -verbose -no_clock}
set spare_clocks 0
set listed 0
set count 0
foreach line [split $unclocked \n] {
    if {[regexp {There are (\d+) unclocked register} $line -> count]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    incr listed
    if {[regexp {^(spare_g\d{3})_\w+/CLK$} $name -> group]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net] == 1 && [get_name $net] eq "${group}_lo"} {
            incr spare_clocks
            continue
        }
    }
    append setup_problems "\nunclocked register pin $name"
}
if {$listed != $count} {
    fail "unreadable check_setup report: $unclocked"
}
puts "FIGURE spare_clock_pins $spare_clocks"

set setup_problems [string trim $setup_problems]
if {$setup_problems ne ""} {
    puts $setup_problems
    fail "check_setup reports problems"
}

# ----------------------------------------------------------------------------
#  Timing
# ----------------------------------------------------------------------------
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail "no slack found"
}
puts [format "FIGURE setup_slack_ps %.1f" $setup]
puts [format "FIGURE hold_slack_ps %.1f" $hold]
puts [format "handoff_check: PASS %s %s %s%s: %d instances, setup %.1f ps, hold %.1f ps, clocks %s" \
          $level $corner $mode $grade $instances $setup $hold [join $clocks ,]]
