# ============================================================================
#  clock_branches.tcl    Top clock tree branches from the routed DEF
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
read_physical
read_def $::env(BUILD_DIR)/final.def
set block [ord::get_db_block]
set depth_shown [expr {[info exists ::env(BRANCH_DEPTH)] ? $::env(BRANCH_DEPTH) : 4}]

# Buffers and inverters carry the tree, every other load is a sink
proc tree_cell {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Walk one net, returning the partitions and cells below it and its lines
proc walk {net depth} {
    global depth_shown
    set partitions {}
    set cells 0
    set lines {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend partitions [$inst getName]
            continue
        }
        if {![tree_cell $inst]} {
            incr cells
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lassign [walk [$output getNet] [expr {$depth + 1}]] below_partitions below_cells below_lines
            lassign [$inst getLocation] x y
            if {$depth < $depth_shown} {
                lappend lines [format "%-6d %-24s %-22s %8.1f %8.1f %7d  %s" $depth [$inst getName] \
                    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $below_cells \
                    [join [lsort -unique $below_partitions] ,]]
            }
            set lines [concat $lines $below_lines]
            set partitions [concat $partitions $below_partitions]
            incr cells $below_cells
        }
    }
    return [list $partitions $cells $lines]
}

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock_branches: FAIL no clk port or net in the DEF"
    exit 1
}
lassign [walk [$port getNet] 0] partitions cells lines
if {[llength $lines] == 0} {
    puts "clock_branches: FAIL no tree buffer on clk"
    exit 1
}

puts [format "%-6s %-24s %-22s %8s %8s %7s  %s" depth buffer cell "x um" "y um" cells partitions]
foreach line $lines {
    puts $line
}
puts ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts [format "%-10s %-5s %8.1f %8.1f" [$inst getName] [$inst getOrient] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}
set missing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch $partitions [$inst getName]] < 0} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing] > 0} {
    puts "clock_branches: FAIL partitions not on the clk tree: $missing"
    exit 1
}
puts "clock_branches: PASS [llength [lsort -unique $partitions]] partitions and $cells top cells on the clk tree"
