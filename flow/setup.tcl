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

# At the top, the buffers at the slice's ports keep their cells through
# hold repair, which pads in front of them instead: the slice's timing model
# takes its output tables from those cells, and a delay cell's tables do
# not reach the fixed points of the integration notes (layout run pd24d).
proc port_buffers {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            lappend buffers [get_cells [$inst getName]]
        }
    }
    return $buffers
}

proc repair_hold {margin} {
    set held {}
    if {$::level eq "asf_top"} {
        set held [port_buffers]
        if {[llength $held]} {
            set_dont_touch $held
        }
    }
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
    if {[llength $held]} {
        unset_dont_touch $held
    }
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
#  Spare cells
# ----------------------------------------------------------------------------
# Each stage from global placement on counts the spare cells against the
# number placed and fails if one was lost, moved, resized, freed or tied to
# another net. An output of a spare gate stays open, and a tie net feeds its
# own group only.
proc check_spares {stage} {
    global build
    set block [ord::get_db_block]
    set recorded [odb::dbIntProperty_find $block spare_cells]
    if {$recorded eq "NULL"} {
        error "no spare cells recorded in the database"
    }
    set expected [$recorded getValue]
    set found 0
    set problems {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_g\d{3})_(\w+)$} $name -> group kind]} continue
        incr found
        set place [odb::dbStringProperty_find $inst spare_place]
        if {$place eq "NULL"} {
            lappend problems "$name has no recorded place"
            continue
        }
        lassign [$place getValue] master x y orient
        if {[[$inst getMaster] getName] ne $master} {
            lappend problems "$name resized to [[$inst getMaster] getName]"
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            lappend problems "$name moved"
        }
        if {[$inst getPlacementStatus] ne "LOCKED" || ![$inst isDoNotTouch]} {
            lappend problems "$name freed"
        }
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$term getNet]
            set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
            set pin [[$term getMTerm] getName]
            if {[$term isInputSignal] && $net_name ni [list ${group}_lo ${group}_hi]} {
                lappend problems "$name/$pin is not on a tie net of its group"
            } elseif {[$term isOutputSignal] && $kind in {tielo tiehi}} {
                if {$net_name ne "${group}_[string range $kind 3 end]"} {
                    lappend problems "$name/$pin does not drive ${group}_[string range $kind 3 end]"
                }
            } elseif {[$term isOutputSignal] && $net_name ne ""} {
                lappend problems "$name/$pin drives $net_name"
            }
        }
    }
    foreach net [$block getNets] {
        if {![regexp {^(spare_g\d{3})_(lo|hi)$} [$net getName] -> group]} continue
        foreach term [$net getITerms] {
            if {![string match ${group}_* [[$term getInst] getName]]} {
                lappend problems "[$net getName] reaches [[$term getInst] getName]"
            }
        }
    }
    if {$found != $expected} {
        lappend problems "[expr {$expected - $found}] of $expected spare cells missing"
    }
    set channel [open $build/spares_$stage.rpt w]
    puts $channel [format "%-16s %6d of %6d spare cells, %d problems" $stage $found $expected [llength $problems]]
    foreach problem $problems {
        puts $channel "  $problem"
    }
    close $channel
    if {[llength $problems]} {
        error "spare cells changed in $stage: [lindex $problems 0], see $build/spares_$stage.rpt"
    }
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

