# ============================================================================
#  handoff_layout.tcl    Abstract and LVS netlist of one level read back
# ============================================================================

set level $::env(LEVEL)
set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF_FILE)

proc fail {message} {
    puts "handoff_layout: FAIL $::level: $message"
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
#  Routed pins and outline from the DEF
# ----------------------------------------------------------------------------
# Only the header and the PINS section are read; the DEF is in nm.
set channel [open [required $def_file] r]
set def_pins [dict create]
set def_components -1
set in_pins 0
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^COMPONENTS (\d+)} $line -> def_components]} {
    } elseif {[regexp {^PINS } $line]} {
        set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$in_pins && [regexp {^\s*- (\S+) } $line -> pin]} {
        set shapes {}
    } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
        lappend shapes [list $layer $a $b $c $d]
    } elseif {$in_pins && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> x y]} {
        dict set def_pins $pin [lmap shape $shapes {
            lassign $shape layer a b c d
            list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]
        }]
    }
}
close $channel
if {![info exists die] || $def_components < 0 || [dict size $def_pins] == 0} {
    fail "DEF header or PINS section not read"
}

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------
must "technology LEF" {read_lef [required $platform/lef/asap7_tech_1x_201209.lef]}
foreach vt {R L SL} {
    must "cell LEF" {read_lef [required $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]}
}
foreach macro $::env(MACROS) {
    must "memory LEF" {read_lef [required $platform/lef/$macro.lef]}
}
foreach block $::env(BLOCKS) {
    must "partition LEF" {read_lef [required $handoff/$block/$block.lef]}
}

# ----------------------------------------------------------------------------
#  LVS netlist
# ----------------------------------------------------------------------------
must "LVS netlist" {read_verilog [required $handoff/$level/${level}_lvs.v]}
must "link" {link_design $level}
set block [ord::get_db_block]
set instances [llength [$block getInsts]]
set physical 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match TAPCELL* [[$inst getMaster] getName]]} {
        incr physical
    }
}
puts "FIGURE lvs_instances $instances"
puts "FIGURE lvs_fill_and_tap $physical"
if {$instances != $def_components} {
    fail "LVS netlist has $instances instances, the DEF $def_components"
}
if {$physical == 0} {
    fail "LVS netlist has no fill or tap cells"
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        fail "LVS netlist has no $supply connections"
    }
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}

# ----------------------------------------------------------------------------
#  Abstract
# ----------------------------------------------------------------------------
must "abstract" {read_lef -library [required $handoff/$level/$level.lef]}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "the abstract has no macro $level"
}
if {[$master getType] ne "BLOCK"} {
    fail "the abstract is of class [$master getType], not BLOCK"
}
lassign $die x0 y0 x1 y1
if {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0} {
    fail "the abstract is [$master getWidth] x [$master getHeight], the die [expr {$x1 - $x0}] x [expr {$y1 - $y0}]"
}

# Every port a pin with its routed shapes, the supplies marked as such
set misplaced 0
set layers [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$name in {VDD VSS}} {
        if {$type ne [dict get {VDD POWER VSS GROUND} $name]} {
            fail "supply pin $name is of type $type"
        }
    } elseif {$name ni $ports} {
        fail "abstract pin $name is no port of the netlist"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    if {[llength $shapes] == 0} {
        fail "abstract pin $name has no shape"
    }
    if {![dict exists $def_pins $name]} {
        fail "abstract pin $name is not in the DEF"
    }
    foreach shape [dict get $def_pins $name] {
        if {$shape ni $shapes} {
            incr misplaced
            puts "pin $name: DEF shape $shape not in the abstract"
        }
    }
}
foreach port [concat $ports VDD VSS] {
    if {[$master findMTerm $port] eq "NULL"} {
        fail "port $port has no pin in the abstract"
    }
}
if {$misplaced} {
    fail "$misplaced DEF pin shapes differ in the abstract"
}
puts "FIGURE abstract_pins [llength [$master getMTerms]]"
puts "FIGURE pin_shapes_by_layer [join [lmap {layer count} $layers {string cat $layer:$count}] ,]"

set obstructions [dict create]
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
if {[dict size $obstructions] == 0} {
    fail "the abstract has no obstructions"
}
puts "FIGURE obstruction_layers [join [dict keys $obstructions] ,]"
puts [format "handoff_layout: PASS %s: abstract %.2f x %.2f um, %d pins, obstructions on %s; LVS netlist %d instances, %d fill and tap" \
          $level [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength [$master getMTerms]] \
          [join [dict keys $obstructions] ,] $instances $physical]
