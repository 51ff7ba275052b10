# ============================================================================
#  eco_drill.tcl    Metal-only change on a routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_physical
read_corners
read_db $::env(ECO_BASE)
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

set block [ord::get_db_block]
set touched {}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    return [$wire getLength]
}

# ----------------------------------------------------------------------------
#  Connection edits
# ----------------------------------------------------------------------------
proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name is already in the base database"
    }
    odb::dbNet_create $::block $name
}

proc eco_connect {inst_name pin_name net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set term [$inst findITerm $pin_name]
    set net [$::block findNet $net_name]
    if {$term eq "NULL" || $net eq "NULL"} {
        error "no pin $inst_name/$pin_name or no net $net_name"
    }
    # The database refuses to change a dont_touch cell or net, as spare
    # cells and their tie nets are, so each is freed for the edit alone.
    set old [$term getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] [wire_length $old]
        $term disconnect
    }
    if {![dict exists $::touched $net_name]} {
        dict set ::touched $net_name [wire_length $net]
    }
    $term connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    puts "eco: $inst_name/$pin_name [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

set placement {}
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
source $::env(ECO_EDITS)

# Only the touched nets lose their wires; every other wire stays as the
# router left it.
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ----------------------------------------------------------------------------
#  Routing of the touched nets
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-$top_routing_layer 0.20
global_route -end_incremental
set antenna_nets [check_antennas -report_file $build/antenna.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break antenna rules after the change"
}

set drc_report $build/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1
if {![file exists $drc_report] || [file size $drc_report] > 0} {
    error "the router left violations or no report, see $drc_report"
}

# The change may move no cell, so a placement that differs stops here.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placement $name]} {
        error "instance $name was added"
    }
    if {[dict get $placement $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "instance $name was moved, resized or flipped"
    }
}
if {[dict size $placement] != [llength [$block getInsts]]} {
    error "instances were removed"
}
drt::check_drc -output_file $build/final_drc.rpt

# ----------------------------------------------------------------------------
#  Outputs
# ----------------------------------------------------------------------------
# Database and DEF ahead of extraction, as in the final stage
write_db $build/9_final.odb
write_def $build/final.def

set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build/final.v

set channel [open $build/nets.rpt w]
puts $channel [format "%-28s %10s %10s %10s" net "before um" "after um" "added um"]
set units [$block getDbUnitsPerMicron]
set total 0
foreach name [lsort [dict keys $touched]] {
    set before [expr {[dict get $touched $name] / double($units)}]
    set after [expr {[wire_length [$block findNet $name]] / double($units)}]
    set total [expr {$total + $after - $before}]
    puts $channel [format "%-28s %10.2f %10.2f %10.2f" $name $before $after [expr {$after - $before}]]
}
puts $channel [format "%-28s %10s %10s %10.2f" total "" "" $total]
close $channel

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
