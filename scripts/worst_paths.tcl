# ============================================================================
#  worst_paths.tcl    Worst setup paths of the flat slice, one per endpoint
# ============================================================================
# Reads the slice flat across both levels at SS in functional mode, with the
# top's constraints (ASF_GRADE picks the period), and writes the worst
# setup path of each of the PATHS_COUNT worst endpoints: slack, start, end,
# the level of each end, logic depth (cells between the two registers or
# ports), and any memory or port on the path. It reports, and judges
# nothing: a run record reads it. It also writes the worst path of each
# memory group and of each of verify's engine stages. It fails when it finds
# no path, no cell of a group, or cannot read a path's points.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
set check worst_paths
set folder build/checks/worst_paths
if {[info exists ::env(CHECK_BUILD)]} {
    set folder $::env(CHECK_BUILD)
}
set count 60
if {[info exists ::env(PATHS_COUNT)]} {
    set count $::env(PATHS_COUNT)
}
file mkdir $folder

# PATHS_DELAY=min gives the worst hold paths at FF instead, without the
# named paths.
set delay max
if {[info exists ::env(PATHS_DELAY)]} {
    set delay $::env(PATHS_DELAY)
}
if {$delay ni {max min}} {
    check_fail $check "PATHS_DELAY is $delay: give max or min"
}
read_flat_slice $check func [dict get {max slow min fast} $delay]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

proc level_of {name} {
    if {[regexp {^(u_lane[0-3]|u_verify)/} $name -> level]} {
        return $level
    }
    return top
}

set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    check_fail $check "no path"
}
set handle [open $folder/worst_paths_$delay.txt w]
puts $handle [format "%8s  %-9s %-9s %5s  %-60s %-60s %s" slack from to depth startpoint endpoint "memory or port on the path"]
foreach path $paths {
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cells {}
    set marks {}
    set points [get_property $path points]
    if {[llength $points] == 0} {
        check_fail $check "path to $end has no points"
    }
    foreach point $points {
        set pin [$point pin]
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            lappend marks port:$name
            continue
        }
        set instance [get_cells -of_objects $pin]
        set cell [get_full_name $instance]
        set master [get_property [get_lib_cells -of_objects $instance] name]
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
            if {[string match fakeram* $master]} {
                lappend marks memory:$cell
            }
        }
    }
    # The launching and capturing cells are not logic levels.
    set depth [expr {max(0, [llength $cells] - 2)}]
    puts $handle [format "%8.1f  %-9s %-9s %5d  %-60s %-60s %s" $slack [level_of $start] [level_of $end] $depth $start $end [join [lsort -unique $marks] " "]]
}
close $handle
if {$delay eq "min"} {
    puts "FIGURE hold_wns_ps [worst_slack -min]"
    puts "$check: wrote [llength $paths] hold paths to $folder/worst_paths_min.txt"
    exit 0
}

# ----------------------------------------------------------------------------
#  Named paths
# ----------------------------------------------------------------------------
# The memories and verify's engine stages, each with its worst setup path,
# whatever limits it: from a memory (its read), into a memory (address,
# data and enables), or into the data pins of a group of registers.
set groups {
    "lane window SRAMs, read"                  from {^u_lane[0-3]/u_window_(lo|hi)\.u_macro$}
    "lane window SRAMs, address and write"     to   {^u_lane[0-3]/u_window_(lo|hi)\.u_macro$}
    "lane seed-table copies, read"             from {^u_lane[0-3]/u_seed[0-3]\.u_macro$}
    "lane seed-table copies, address and write" to  {^u_lane[0-3]/u_seed[0-3]\.u_macro$}
    "verify queue SRAMs, read"                 from {^u_verify/u_queue\.g_bank\[[0-9]+\]\.u_sram\.u_macro$}
    "verify queue SRAMs, address and write"    to   {^u_verify/u_queue\.g_bank\[[0-9]+\]\.u_sram\.u_macro$}
    "verify engine step (pv, mv, match)"       to   {^u_verify/g_engine\[[0-9]+\]\.u_engine\.(pv|mv|match)\[}
    "verify engine column and window"          to   {^u_verify/g_engine\[[0-9]+\]\.u_engine\.(column|feed_index|window|wild)\[}
    "verify score stage 1"                     to   {^u_verify/g_engine\[[0-9]+\]\.u_engine\.u_score\.s1_}
    "verify score stage 2"                     to   {^u_verify/g_engine\[[0-9]+\]\.u_engine\.u_score\.s2_}
    "verify score stage 3"                     to   {^u_verify/g_engine\[[0-9]+\]\.u_engine\.u_score\.s3_}
    "verify score stage 4"                     to   {^u_verify/g_engine\[[0-9]+\]\.u_engine\.u_score\.s4_}
    "verify score result"                      to   {^u_verify/g_engine\[[0-9]+\]\.u_engine\.u_score\.(best|result)}
}
set macros [get_cells -hierarchical *u_macro*]
set registers [all_registers -cells]
set handle [open $folder/named_paths.txt w]
puts $handle [format "%-44s %6s %8s %5s  %-60s %s" group cells slack depth startpoint endpoint]
foreach {group side pattern} $groups {
    set pool [expr {[string match *SRAM* $group] || [string match *seed* $group] ? $macros : $registers}]
    set cells [lmap cell $pool {expr {[regexp $pattern [get_full_name $cell]] ? $cell : [continue]}}]
    if {[llength $cells] == 0} {
        check_fail $check "no cell for $group"
    }
    # A register group is reached at its data pins alone: in functional
    # mode the scan inputs carry no data.
    set ends $cells
    if {$pool ne $macros} {
        set ends {}
        foreach cell $cells {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "D"} {
                    lappend ends $pin
                }
            }
        }
        if {[llength $ends] == 0} {
            check_fail $check "no data pin for $group"
        }
    }
    set found [find_timing_paths -path_delay max -$side $ends -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
        check_fail $check "no setup path for $group"
    }
    set path [lindex $found 0]
    set instances {}
    foreach point [get_property $path points] {
        set pin [$point pin]
        if {![get_property $pin is_port]} {
            set instance [get_full_name [get_cells -of_objects $pin]]
            if {[lsearch -exact $instances $instance] < 0} {
                lappend instances $instance
            }
        }
    }
    puts $handle [format "%-44s %6d %8.1f %5d  %-60s %s" $group [llength $cells] [get_property $path slack] \
                      [expr {max(0, [llength $instances] - 2)}] [get_full_name [get_property $path startpoint]] \
                      [get_full_name [get_property $path endpoint]]]
}
close $handle
puts "FIGURE setup_wns_ps [worst_slack -max]"
puts "$check: wrote [llength $paths] setup paths to $folder/worst_paths_max.txt and [expr {[llength $groups] / 3}] named paths to $folder/named_paths.txt"
