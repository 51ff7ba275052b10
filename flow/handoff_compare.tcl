# ============================================================================
#  handoff_compare.tcl    Slice model against the slice's own timing at SS
# ============================================================================

set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set period 909.0

proc fail {message} {
    puts "handoff_compare: FAIL $message"
    exit 1
}

proc required {path} {
    if {![file readable $path]} {
        fail "missing $path"
    }
    return $path
}

# ----------------------------------------------------------------------------
#  One view in one session
# ----------------------------------------------------------------------------
# Both views get the same plain constraints: ports timed from the clock edge
# at the slice's clk pin, no uncertainty, ideal input slews and the sign-off
# load, so that only the views differ. The models hold the 5% OCV derates
# in their setup and hold arcs, so the own timing takes them on the top's
# cells and wires, and not again on the partitions, whose views hold their
# own.
if {[info exists ::env(COMPARE_PART)]} {
    set part $::env(COMPARE_PART)
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                           AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
            read_liberty [required $platform/lib/NLDM/asap7sc7p5t_$group]
        }
    }
    if {$part eq "own"} {
        foreach block {asf_lane asf_verify} {
            read_liberty [required $handoff/$block/${block}_slow.lib]
        }
        read_verilog [required $handoff/asf_top/asf_top.v]
        link_design asf_top
        read_spef [required $handoff/asf_top/asf_top.spef]
        set_timing_derate -early 0.95 -cell_delay -net_delay
        set_timing_derate -late 1.05 -cell_delay -net_delay
        foreach block {asf_lane asf_verify} {
            set_timing_derate -early 1.0 -cell_delay [get_lib_cells ${block}_slow/$block]
            set_timing_derate -late 1.0 -cell_delay [get_lib_cells ${block}_slow/$block]
        }
        set prefix ""
    } else {
        if {$part eq "model"} {
            read_liberty [required $handoff/asf_top/asf_top_slow.lib]
        } else {
            read_liberty [required $::env(HANDOFF_CHECK)/asf_top_slow_ideal.lib]
        }

        # Wrapper with the netlist's own ports around one instance of the model
        set channel [open [required $handoff/asf_top/asf_top.v] r]
        set header {}
        set declarations {}
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(input|output|inout)\s} $line]} {
                lappend declarations $line
            } elseif {[llength $declarations]} {
                break
            }
        }
        close $channel
        set names [lmap line $declarations {string trimright [lindex $line end] ";"}]
        set wrapper [file join $::env(HANDOFF_CHECK) slice_wrapper.v]
        set channel [open $wrapper w]
        puts $channel "module slice_wrapper ([join $names {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "asf_top u_slice ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $wrapper
        link_design slice_wrapper

        # The writer leaves the derates out of the clock-to-output arcs, so a
        # chip derates them as any cell's delay, and so does this session.
        set_timing_derate -early 0.95 -cell_delay [get_cells u_slice]
        set_timing_derate -late 1.05 -cell_delay [get_cells u_slice]
    }

    create_clock -name clk -period $period [get_ports clk]
    create_clock -name hclk -period 2000 [get_ports hclk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set_input_delay 0 -clock clk [get_ports {bc_valid bc_data[*] rec_ready}]
    set_output_delay 0 -clock clk [get_ports {bc_ready rec_valid rec_data[*]}]
    set_load 4.0 [all_outputs]

    # Input setup and hold, and output delay, the worst bit of each port
    foreach {name patterns} {bc_valid bc_valid bc_data {bc_data[*]} rec_ready rec_ready} {
        set setup -1e9
        set hold -1e9
        foreach port [get_ports $patterns] {
            foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
                set setup [expr {max($setup, $period - [get_property $path slack])}]
            }
            foreach path [find_timing_paths -from $port -path_delay min -group_path_count 1] {
                set hold [expr {max($hold, -[get_property $path slack])}]
            }
        }
        puts [format "FIGURE %s_setup %.1f" $name $setup]
        puts [format "FIGURE %s_hold %.1f" $name $hold]
    }
    foreach {name patterns} {bc_ready bc_ready rec_valid rec_valid rec_data {rec_data[*]}} {
        set late -1e9
        set early 1e9
        foreach port [get_ports $patterns] {
            foreach path [find_timing_paths -to $port -path_delay max -group_path_count 1] {
                set late [expr {max($late, $period - [get_property $path slack])}]
            }
            foreach path [find_timing_paths -to $port -path_delay min -group_path_count 1] {
                set early [expr {min($early, [get_property $path slack])}]
            }
        }
        puts [format "FIGURE %s_late %.1f" $name $late]
        puts [format "FIGURE %s_early %.1f" $name $early]
    }
    puts "SESSION DONE"
    exit 0
}

# ----------------------------------------------------------------------------
#  Table
# ----------------------------------------------------------------------------
set figures [dict create]
foreach part {own model ideal} {
    set log $::env(HANDOFF_CHECK)/compare_$part.log
    set ::env(COMPARE_PART) $part
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] > $log 2>@1} message]} {
        fail "$part session failed, see $log"
    }
    set channel [open $log r]
    set done 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
            if {![string is double -strict $value] || abs($value) > 1e6} {
                fail "$part gave no path for $name"
            }
            dict set figures $part $name $value
        }
        if {$line eq "SESSION DONE"} {
            set done 1
        }
    }
    close $channel
    if {!$done} {
        fail "$part session ended early, see $log"
    }
}

set rows {
    bc_valid_setup  "bc_valid setup"
    bc_valid_hold   "bc_valid hold"
    bc_data_setup   "bc_data setup"
    bc_data_hold    "bc_data hold"
    rec_ready_setup "rec_ready setup"
    rec_ready_hold  "rec_ready hold"
    bc_ready_late   "bc_ready clock to out, max"
    bc_ready_early  "bc_ready clock to out, min"
    rec_valid_late  "rec_valid clock to out, max"
    rec_valid_early "rec_valid clock to out, min"
    rec_data_late   "rec_data clock to out, max"
    rec_data_early  "rec_data clock to out, min"
}
set report [open $handoff/compare.rpt w]
puts $report "Slice Liberty (asf_top_slow.lib) against the slice's own timing at SS 0.63 V 100 C"
puts $report "Own: routed top netlist, partitions' slow Liberty, top SPEF. Model: the slice Liberty in a wrapper."
puts $report "Both: clk 909 ps propagated from the slice pin, port delays 0, no uncertainty, 5% OCV derates, 4 fF loads."
puts $report "The model's clock-to-output arcs take the 5% derate as a cell delay, as a chip applies it."
puts $report "Ideal: the same model written with ideal clocks; model minus ideal is the insertion the arcs carry."
puts $report "Setup and hold are the worst bit's requirement at the pin, clock to out its delay, all in ps."
puts $report ""
puts $report [format "%-28s %9s %9s %9s %9s %13s" figure own model "model-own" ideal "model-ideal"]
set worst 0.0
foreach {key label} $rows {
    set own [dict get $figures own $key]
    set model [dict get $figures model $key]
    set ideal [dict get $figures ideal $key]
    puts $report [format "%-28s %9.1f %9.1f %9.1f %9.1f %13.1f" $label $own $model [expr {$model - $own}] $ideal [expr {$model - $ideal}]]
    set worst [expr {max($worst, abs($model - $own))}]
}
puts $report ""
puts $report [format "largest difference between model and own timing: %.1f ps" $worst]
close $report
puts [format "handoff_compare: PASS %d figures compared, largest difference %.1f ps" [expr {[llength $rows] / 2}] $worst]
