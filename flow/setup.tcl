# ============================================================================
#  setup.tcl    Libraries and settings shared by every stage
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set_thread_count $::env(THREADS)

# Settings of the layout tool's own, from the make include
proc after_constraints {} {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# ----------------------------------------------------------------------------
#  Physical views
# ----------------------------------------------------------------------------
proc read_physical {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $::env(BLOCKS) {
        read_lef $::env(BLOCK_VIEWS)/$block.lef
    }
}

# ----------------------------------------------------------------------------
#  Timing views, one corner a session
# ----------------------------------------------------------------------------
proc read_timing {{corner slow}} {
    global platform
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                           AO_${vt}_${kit_corner}_nldm_211120.lib.gz OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
                           SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    foreach block $::env(BLOCKS) {
        read_liberty $::env(BLOCK_VIEWS)/${block}_$corner.lib
    }
}

# Both corners in one session, for repair after the clock tree
proc read_corners {} {
    global platform
    define_corners slow fast
    foreach corner {slow fast} {
        set kit_corner [dict get {slow SS fast FF} $corner]
        foreach vt {RVT LVT SLVT} {
            foreach group [list INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                               AO_${vt}_${kit_corner}_nldm_211120.lib.gz OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
                               SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
            }
        }
        foreach macro $::env(MACROS) {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
        foreach block $::env(BLOCKS) {
            read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
        }
    }
}

# ----------------------------------------------------------------------------
#  Constraints and wires
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, instead of the
# kit's default of 51 ohm/um. M8 and M9 have no resistance in the kit's
# settings, so they take the extraction rules' values.
proc read_constraints {{mode func}} {
    global platform sdc_file level
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc_file
    after_constraints
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$level eq "asf_top"} {
        set_layer_rc -layer M8 -resistance 8.4e-3
        set_layer_rc -layer M9 -resistance 8.9e-3
    }
}

# Cells that repair may use; flops stay as scan insertion left them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* SDFHx4*}

# The kit's delay cells give hold repair several buffers' delay in one
# cell. They are freed for that repair alone, since they fall under *xp*.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# Reset synchronizers stay off the scan chains
set scan_exclude {*u_rst_sync.*}

# First stages of synchronizers, which must not end a chain
set scan_first_stages {*_sync.stage1*}

# Keep-out around every macro, x then y in um
set macro_halo {2.16 2.16}

# Partitions route M1 to M6, the top adds M7.
if {$level eq "asf_top"} {
    set top_routing_layer M7
} else {
    set top_routing_layer M6
}

# ----------------------------------------------------------------------------
#  Stage report
# ----------------------------------------------------------------------------
proc report_stage {name} {
    global build
    set channel [open $build/$name.rpt w]
    puts $channel [format "%-8s %10s %12s %10s %12s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $channel [format "%-8s %10.1f %12.1f %10.1f %12.1f" [$scene name] {*}$figures]
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach clock [all_clocks] {
            foreach scene [sta::scenes] {
                puts $channel [format "mean arrival %-6s %-6s %8.1f" [get_name $clock] [$scene name] \
                    [mean_clock_arrival [get_name $clock] [$scene name]]]
            }
        }
    }
    close $channel
    foreach scene {slow fast} {
        report_clock_latency -include_internal_latency -scenes $scene -digits 1 >> $build/$name.rpt
        report_clock_skew -include_internal_latency -scenes $scene -digits 1 >> $build/$name.rpt
    }
    report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $build/$name.rpt
    report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $build/$name.rpt
    report_checks -path_delay max -digits 1 >> $build/$name.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/$name.rpt
    report_design_area >> $build/$name.rpt
}

