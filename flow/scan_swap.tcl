# ============================================================================
#  scan_swap.tcl    Replace flops with their scan twins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
#  Scan enable net
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# ----------------------------------------------------------------------------
#  Flop swap
# ----------------------------------------------------------------------------
# SDFH has the pins of DFFHQN plus SE and SI, and only an inverting output,
# so a chain inverts at every stage. The swap rebuilds each instance under
# its own name, because odb swaps only masters with equal pins.
set swapped 0
set kept {}
foreach inst [lsort [$block getInsts]] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} continue
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {$excluded} {
        lappend kept [$inst getName]
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
#  Clock gates
# ----------------------------------------------------------------------------
# Gates inferred in synthesis have their test enable tied low; scan must open
# them during shift.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
    if {$net ne "NULL"} {
        $pin disconnect
        set drivers [lmap term [$net getITerms] { expr {[[$term getMTerm] getIoType] eq "OUTPUT" ? $term : [continue]} }]
        if {[llength [$net getITerms]] == [llength $drivers]} {
            foreach driver $drivers { odb::dbInst_destroy [$driver getInst] }
            odb::dbNet_destroy $net
        }
    }
    $pin connect $scan_enable
    incr gates
}

set report [open $build/scan_swap.rpt w]
puts $report [format "%-24s %8d" "flops swapped" $swapped]
puts $report [format "%-24s %8d" "flops kept off chains" [llength $kept]]
puts $report [format "%-24s %8d" "clock gates on scan_en" $gates]
foreach name $kept {
    puts $report "  kept $name"
}
close $report

write_db $build/2_scan.odb
