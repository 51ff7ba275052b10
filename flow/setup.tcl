# ============================================================================
#  setup.tcl    Libraries and settings shared by every stage
# ============================================================================

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set sdc_file $::env(SDC_FILE)
set_thread_count $::env(THREADS)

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
    set kit_corner [dict get {slow SS fast FF} $corner]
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

# ----------------------------------------------------------------------------
#  Constraints and wires
# ----------------------------------------------------------------------------
proc read_constraints {{mode func}} {
    global platform sdc_file
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $sdc_file
    source $platform/setRC.tcl
}

# Cells that repair may use; flops stay as scan insertion left them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG* SDFL* SDFHx4*}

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
