# ============================================================================
#  pin_table.tcl    Slice pin table from the routed DEF
# ============================================================================

if {$argc != 4} {
    puts stderr "usage: tclsh pin_table.tcl DEF SDC RUN OUTPUT.rst"
    exit 2
}
lassign $argv def_file sdc_file run output

proc fail {message} {
    puts stderr "pin_table: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
#  Pins from the DEF
# ----------------------------------------------------------------------------
# Shapes are made absolute; orientations other than N do not occur on
# the slice's pins and are refused.
set channel [open $def_file r]
set pins [dict create]
set units 0
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x0 die_y0 die_x1 die_y1]} {
    } elseif {[regexp {^PINS } $line]} {
        set section pins
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$section eq "pins" && [regexp {^\s*- (\S+) .*\+ DIRECTION (\S+)} $line -> pin direction]} {
        set shapes {}
        dict set pins $pin direction [string tolower $direction]
        dict set pins $pin use [expr {[regexp {USE (POWER|GROUND)} $line] ? "supply" : "signal"}]
    } elseif {$section eq "pins" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
        lappend shapes [list $layer $a $b $c $d]
    } elseif {$section eq "pins" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> - x y orientation]} {
        if {$orientation ne "N"} {
            fail "pin $pin has orientation $orientation"
        }
        dict set pins $pin shapes [lmap shape $shapes {
            lassign $shape layer a b c d
            list $layer [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]
        }]
    }
}
close $channel
if {$units == 0 || ![info exists die_x1] || [dict size $pins] == 0} {
    fail "no units, die area or pins in $def_file"
}
dict for {pin fields} $pins {
    if {![dict exists $fields shapes] || [llength [dict get $fields shapes]] == 0} {
        fail "pin $pin has no placed shape"
    }
}

# ----------------------------------------------------------------------------
#  Budgets from the constraints in functional mode
# ----------------------------------------------------------------------------
# The SDC runs in an interpreter of its own in which the timing commands
# only record what they are given.
set sdc [interp create]
$sdc eval {
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    set ::budgets {}
    set ::clocks {}
    set ::constants {}
    rename source tcl_source
    proc source {path} {
        if {[file tail $path] ne "sdc.tcl"} {
            error "unexpected source $path"
        }
    }
    proc get_ports {patterns} { return [list ports $patterns] }
    proc get_clocks {names} { return $names }
    proc all_inputs {} { return [list ports *] }
    proc all_outputs {} { return [list ports *] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} {
        set name [lindex $args [expr {[lsearch $args -name] + 1}]]
        set period [lindex $args [expr {[lsearch $args -period] + 1}]]
        lappend ::clocks [list [lindex [lindex $args end] 1] $name $period]
    }
    proc set_case_analysis {value ports} {
        lappend ::constants [list [lindex $ports 1] $value]
    }
    proc port_delay {kind arguments} {
        set clock ""
        set bound ""
        set rest {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            switch -- $word {
                -clock { set clock [lindex $arguments [incr index]] }
                -reference_pin { incr index }
                -max - -min { set bound [string range $word 1 end] }
                default { lappend rest $word }
            }
        }
        lassign $rest value ports
        if {$bound eq ""} {
            lappend ::budgets [list [lindex $ports 1] $kind max $value $clock] [list [lindex $ports 1] $kind min $value $clock]
        } else {
            lappend ::budgets [list [lindex $ports 1] $kind $bound $value $clock]
        }
    }
    proc set_input_delay {args} { port_delay input $args }
    proc set_output_delay {args} { port_delay output $args }
    foreach command {set_clock_uncertainty set_driving_cell set_load set_timing_derate set_max_delay set_false_path} {
        proc $command {args} {}
    }
}
if {[catch {$sdc eval [list tcl_source $sdc_file]} message]} {
    fail "$sdc_file: $message"
}

# Port patterns of get_ports match names with brackets taken literally
proc port_matches {pattern name} {
    string match [string map {\[ \\\[ \] \\\]} $pattern] $name
}

proc budget_of {pin direction} {
    global sdc
    foreach clock [$sdc eval {set ::clocks}] {
        lassign $clock patterns name period
        foreach pattern $patterns {
            if {[port_matches $pattern $pin]} {
                return "clock $name, $period ps"
            }
        }
    }
    foreach constant [$sdc eval {set ::constants}] {
        lassign $constant patterns value
        foreach pattern $patterns {
            if {[port_matches $pattern $pin]} {
                return "held at $value"
            }
        }
    }
    set found [dict create]
    foreach budget [$sdc eval {set ::budgets}] {
        lassign $budget patterns kind bound value clock
        if {$kind ne $direction} {
            continue
        }
        foreach pattern $patterns {
            if {[port_matches $pattern $pin]} {
                dict set found $bound [list $value $clock]
            }
        }
    }
    if {![dict exists $found max] || ![dict exists $found min]} {
        return ""
    }
    lassign [dict get $found max] late clock
    lassign [dict get $found min] early
    return "$late / $early ps, $clock"
}

# ----------------------------------------------------------------------------
#  Rows, one a bus or pin
# ----------------------------------------------------------------------------
proc microns {value} {
    global units
    return [format %.2f [expr {double($value) / $units}]]
}

set rows [dict create]
dict for {pin fields} $pins {
    set direction [dict get $fields direction]
    set shapes [dict get $fields shapes]
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set centres_x [lmap shape $shapes {expr {([lindex $shape 1] + [lindex $shape 3]) / 2}}]
    set centres_y [lmap shape $shapes {expr {([lindex $shape 2] + [lindex $shape 4]) / 2}}]
    set x [tcl::mathfunc::min {*}$centres_x]
    set y [tcl::mathfunc::min {*}$centres_y]
    if {[dict get $fields use] eq "supply"} {
        set side "over the slice"
        set budget supply
    } else {
        set low_x [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
        set high_x [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
        set low_y [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
        set high_y [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
        if {$low_x <= $die_x0} {
            set side west
        } elseif {$high_x >= $die_x1} {
            set side east
        } elseif {$low_y <= $die_y0} {
            set side south
        } elseif {$high_y >= $die_y1} {
            set side north
        } else {
            fail "pin $pin does not reach the die edge"
        }
        set budget [budget_of $pin $direction]
        if {$budget eq ""} {
            fail "pin $pin has no budget in $sdc_file"
        }
    }
    # Bits of one bus with another budget get a row of their own.
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> bus bit]} {
        set key [list $bus $budget]
    } else {
        set key [list $pin $budget]
        set bit ""
    }
    dict lappend rows $key [list $bit $direction $side $layers $x $y $budget [llength $shapes]]
}

set table {}
dict for {key bits} $rows {
    set indices [lsearch -all -inline -not [lmap entry $bits {lindex $entry 0}] ""]
    set name [lindex $key 0]
    if {[llength $indices] == 1} {
        set name "$name\[[lindex $indices 0]\]"
    } elseif {[llength $indices]} {
        set name "$name\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
    }
    foreach column {direction side budget} index {1 2 6} {
        set values [lsort -unique [lmap entry $bits {lindex $entry $index}]]
        if {[llength $values] > 1} {
            fail "$name has more than one $column: $values"
        }
        set $column [lindex $values 0]
    }
    set layers [lsort -unique [concat {*}[lmap entry $bits {lindex $entry 3}]]]
    set xs [lmap entry $bits {lindex $entry 4}]
    set ys [lmap entry $bits {lindex $entry 5}]
    switch -- $side {
        west - east {
            set axis y
            set values $ys
        }
        default {
            set axis x
            set values $xs
        }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$side eq "over the slice"} {
        set count [lindex [lindex $bits 0] 7]
        set position "$count straps, x [microns $low] to [microns [tcl::mathfunc::max {*}[lmap shape [dict get $pins [lindex $key 0] shapes] {expr {([lindex $shape 1] + [lindex $shape 3]) / 2}}]]]"
    } elseif {$low == $high} {
        set position "$axis [microns $low]"
    } else {
        set position "$axis [microns $low] to [microns $high]"
    }
    set order [lsearch {west south east north "over the slice"} $side]
    lappend table [list $order $low $name $direction $side [join $layers ", "] $position $budget]
}
set table [lsort -integer -index 0 [lsort -integer -index 1 $table]]

# ----------------------------------------------------------------------------
#  reStructuredText
# ----------------------------------------------------------------------------
set headings {"Pin or bus" Direction Side Layer "Position (um)" "Budget, max / min"}
set columns [lmap heading $headings {list $heading}]
set widths [lmap heading $headings {string length $heading}]
set body [lmap row $table {lrange $row 2 end}]
foreach row $body {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc line {cells widths} {
    string trimright [join [lmap cell $cells width $widths {format "%-*s" $width $cell}] "  "]
}

set channel [open $output w]
puts $channel ".. Generated by scripts/pin_table.tcl from the routed DEF and the slice"
puts $channel ".. constraints; regenerate it with 'make pin-table' rather than editing it."
puts $channel ""
puts $channel "The slice's pins are listed below as layout run $run placed them. Positions"
puts $channel "are the pin centres in um from the slice's lower left corner, along the"
puts $channel "edge that the pin sits on. Budgets are the external delays of the"
puts $channel "functional mode, counted from the mean clock arrival at the slice's"
puts $channel "registers."
puts $channel ""
puts $channel $rule
puts $channel [line $headings $widths]
puts $channel $rule
foreach row $body {
    puts $channel [line $row $widths]
}
puts $channel $rule
close $channel
puts "pin_table: [llength $body] rows from [dict size $pins] pins written to $output"
