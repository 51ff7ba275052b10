# ============================================================================
#  spares.tcl    Spare-cell groups on a grid, locked before placement
# ============================================================================

# ----------------------------------------------------------------------------
#  Settings
# ----------------------------------------------------------------------------
# Grid pitch and the farthest that any point of the standard-cell area may
# lie from a group, in um. A level's flow/LEVEL/spares.tcl may change these
# and the kinds.
set spare_pitch 34.0
set spare_reach 25.0
set spare_rows  3

# Kind, master and the tie net of its inputs. NAND2, AOI21 and AO22 take the
# high net and the others the low one, so both tie cells of a group have
# loads and an ECO finds either constant in every group. The kit has no
# two-input multiplexer: AO22, with an inverter of the group on the select,
# serves as one. Drives are those that the level's logic uses most for each
# function, one step up for the inverter and buffer, which may drive an ECO
# net across the reach. Flops are plain DFFHQN, so neither the scan swap nor
# the stitching takes them, and every clock pin is tied low, so no spare is
# a clock sink.
set spare_kinds {
    inv_0    INVx2_ASAP7_75t_R     lo
    inv_1    INVx2_ASAP7_75t_R     lo
    inv_2    INVx2_ASAP7_75t_R     lo
    buf_0    BUFx4_ASAP7_75t_R     lo
    buf_1    BUFx4_ASAP7_75t_R     lo
    nand2_0  NAND2x1_ASAP7_75t_R   hi
    nand2_1  NAND2x1_ASAP7_75t_R   hi
    nor2_0   NOR2x1_ASAP7_75t_R    lo
    nor2_1   NOR2x1_ASAP7_75t_R    lo
    aoi21_0  AOI21x1_ASAP7_75t_R   hi
    aoi21_1  AOI21x1_ASAP7_75t_R   hi
    oai21_0  OAI21x1_ASAP7_75t_R   lo
    oai21_1  OAI21x1_ASAP7_75t_R   lo
    ao22     AO22x1_ASAP7_75t_R    hi
    xor2     XOR2x2_ASAP7_75t_R    lo
    dff_0    DFFHQNx1_ASAP7_75t_R  lo
    dff_1    DFFHQNx1_ASAP7_75t_R  lo
    icg      ICGx1_ASAP7_75t_R     lo
}

# Groups of odd number take this list instead where a level sets it, so
# that neighbouring groups along a grid line share out the kinds.
set spare_kinds_odd {}

# Where the reach needs a group in a strip too narrow for the flops, a
# column of gates, one a row, stands there instead.
set spare_column_kinds {
    inv      INVx2_ASAP7_75t_R     lo
    buf      BUFx4_ASAP7_75t_R     lo
    nand2    NAND2x1_ASAP7_75t_R   hi
    nor2     NOR2x1_ASAP7_75t_R    lo
    aoi21    AOI21x1_ASAP7_75t_R   hi
    oai21    OAI21x1_ASAP7_75t_R   lo
    ao22     AO22x1_ASAP7_75t_R    hi
    xor2     XOR2x2_ASAP7_75t_R    lo
}

# Kind, master and output pin of the tie cells; the net is named after the
# kind's last two letters.
set spare_ties {
    tielo    TIELOx1_ASAP7_75t_R   L
    tiehi    TIEHIx1_ASAP7_75t_R   H
}

set level_spares $::env(FLOW_DIR)/$level/spares.tcl
if {[file exists $level_spares]} {
    source $level_spares
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Intervals of sites along a row, in dbu
# ----------------------------------------------------------------------------
proc interval_cut {intervals low high} {
    set kept {}
    foreach interval $intervals {
        lassign $interval x0 x1
        if {$high <= $x0 || $low >= $x1} {
            lappend kept $interval
            continue
        }
        if {$low > $x0} { lappend kept [list $x0 $low] }
        if {$high < $x1} { lappend kept [list $high $x1] }
    }
    return $kept
}

proc interval_common {first second} {
    set common {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} { lappend common [list $x0 $x1] }
        }
    }
    return $common
}

# Cuts a box out of every row it overlaps, widened to whole sites.
proc rows_cut {rows_name box} {
    upvar $rows_name rows
    global site_width site_origin row_height
    lassign $box x0 y0 x1 y1
    set x0 [expr {$site_origin + (($x0 - $site_origin) / $site_width) * $site_width}]
    set x1 [expr {$site_origin + (($x1 - $site_origin + $site_width - 1) / $site_width) * $site_width}]
    dict for {y intervals} $rows {
        if {$y + $row_height <= $y0 || $y >= $y1} continue
        dict set rows $y [interval_cut $intervals $x0 $x1]
    }
}

# ----------------------------------------------------------------------------
#  Standard-cell area
# ----------------------------------------------------------------------------
# Rows, less every macro or partition with its halo and every placement
# blockage. Cells already placed (taps) lie in the area but take sites.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set site_origin [expr {[lindex [$first_row getOrigin] 0] % $site_width}]

set area [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box xMin] - $site_origin) % $site_width} {
        error "row [$row getName] is off the site grid"
    }
    dict lappend area [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
}
dict for {y intervals} $area {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        if {[llength $merged] && [lindex $interval 0] <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], [lindex $interval 1])}]
        } else {
            lappend merged $interval
        }
    }
    dict set area $y $merged
}

lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed before the spare cells"
    }
    set box [$inst getBBox]
    rows_cut area [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    rows_cut area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set free $area
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    rows_cut free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set row_ys [lsort -integer [dict keys $area]]
set bounds {}
foreach y $row_ys {
    foreach interval [dict get $area $y] {
        lassign $interval x0 x1
        if {![llength $bounds]} {
            set bounds [list $x0 $y $x1 [expr {$y + $row_height}]]
        }
        lassign $bounds area_x0 area_y0 area_x1 area_y1
        set bounds [list [expr {min($area_x0, $x0)}] [expr {min($area_y0, $y)}] \
            [expr {max($area_x1, $x1)}] [expr {max($area_y1, $y + $row_height)}]]
    }
}
if {![llength $bounds]} {
    error "no standard-cell area for spare cells"
}
lassign $bounds area_x0 area_y0 area_x1 area_y1

# ----------------------------------------------------------------------------
#  Group shapes
# ----------------------------------------------------------------------------
# A shape is its rows of cells, each cell a list of kind, master and tie net
# or pin. The widest cells are dealt first, each to the row that is shortest
# so far.
proc group_shape {kinds rows} {
    global spare_ties db
    set tie_nets [lmap {kind master pin} $spare_ties { string range $kind end-1 end }]
    set cells {}
    foreach {kind master tie} $kinds {
        if {$tie ni $tie_nets} {
            error "spare kind $kind is tied to $tie, which no tie cell drives"
        }
        lappend cells [list $kind $master $tie]
    }
    foreach {kind master pin} $spare_ties {
        lappend cells [list $kind $master $pin]
    }
    if {$rows eq "column"} {
        set rows [llength $cells]
    }
    set widths {}
    foreach cell $cells {
        set master [$db findMaster [lindex $cell 1]]
        if {$master eq "NULL"} {
            error "no master [lindex $cell 1] for spare kind [lindex $cell 0]"
        }
        lappend widths [list [$master getWidth] $cell]
    }
    set shape [lrepeat $rows {}]
    set row_widths [lrepeat $rows 0]
    foreach entry [lsort -integer -decreasing -index 0 $widths] {
        lassign $entry width cell
        set shortest 0
        for {set index 1} {$index < $rows} {incr index} {
            if {[lindex $row_widths $index] < [lindex $row_widths $shortest]} { set shortest $index }
        }
        lset shape $shortest [concat [lindex $shape $shortest] [list $cell]]
        lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $width}]
    }
    return $shape
}

# Width and rows of a shape's outline
proc shape_size {shape} {
    global db
    set widest 0
    foreach row $shape {
        set width 0
        foreach cell $row {
            incr width [[$db findMaster [lindex $cell 1]] getWidth]
        }
        set widest [expr {max($widest, $width)}]
    }
    list $widest [llength $shape]
}

# Block groups take the even or odd list by their number; both share one
# outline, the larger.
set shapes [dict create]
dict set shapes even [group_shape $spare_kinds $spare_rows]
dict set shapes odd [dict get $shapes even]
if {[llength $spare_kinds_odd]} {
    dict set shapes odd [group_shape $spare_kinds_odd $spare_rows]
}
dict set shapes column [group_shape $spare_column_kinds column]
lassign [shape_size [dict get $shapes even]] even_width
lassign [shape_size [dict get $shapes odd]] odd_width
set outlines [dict create \
    block  [list [expr {max($even_width, $odd_width)}] $spare_rows] \
    column [shape_size [dict get $shapes column]]]

# ----------------------------------------------------------------------------
#  Fitting a group
# ----------------------------------------------------------------------------
# Lower-left corner of the free spot for an outline nearest the target whose
# centre lies in the bounds, or an empty list; all in dbu.
proc group_fit {outline target bounds} {
    global free row_ys row_height site_width site_origin outlines
    lassign [dict get $outlines $outline] width rows
    set height [expr {$rows * $row_height}]
    lassign $target tx ty
    lassign $bounds bx0 by0 bx1 by1
    set best {}
    set best_distance Inf
    foreach y $row_ys {
        set cy [expr {$y + $height / 2.0}]
        if {$cy < $by0 || $cy > $by1} continue
        if {abs($cy - $ty) >= $best_distance} continue
        set common [dict get $free $y]
        for {set index 1} {$index < $rows && [llength $common]} {incr index} {
            set above [expr {$y + $index * $row_height}]
            if {![dict exists $free $above]} {
                set common {}
                break
            }
            set common [interval_common $common [dict get $free $above]]
        }
        foreach interval $common {
            lassign $interval x0 x1
            set low [expr {max($x0, int(ceil($bx0 - $width / 2.0)))}]
            set high [expr {min($x1 - $width, int(floor($bx1 - $width / 2.0)))}]
            set x [expr {int(round($tx - $width / 2.0))}]
            set x [expr {min(max($x, $low), $high)}]
            set x [expr {$site_origin + (($x - $site_origin) / $site_width) * $site_width}]
            if {$x < $low} { incr x $site_width }
            if {$x > $high || $x < $x0 || $x + $width > $x1} continue
            set distance [expr {hypot($x + $width / 2.0 - $tx, $cy - $ty)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $y]
            }
        }
    }
    return $best
}

# A group is its grid line, lower-left corner and outline.
proc group_box {group} {
    global outlines row_height
    lassign $group line x y outline
    lassign [dict get $outlines $outline] width rows
    list $x $y [expr {$x + $width}] [expr {$y + $rows * $row_height}]
}

proc group_take {group} {
    global free
    rows_cut free [group_box $group]
}

proc box_distance {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    expr {hypot($dx, $dy)}
}

# ----------------------------------------------------------------------------
#  Samples of the area
# ----------------------------------------------------------------------------
# Every fourth row and the last, every um along it and the end of each
# stretch
set samples {}
foreach y [concat [lmap {y skip1 skip2 skip3} $row_ys { set y }] [lindex $row_ys end]] {
    set cy [expr {$y + $row_height / 2.0}]
    foreach interval [dict get $area $y] {
        lassign $interval x0 x1
        for {set x $x0} {$x < $x1} {incr x $dbu} {
            lappend samples [list $x $cy]
        }
        lappend samples [list $x1 $cy]
    }
}

# ----------------------------------------------------------------------------
#  Groups on the grid
# ----------------------------------------------------------------------------
# The grid spans the area evenly. Each of its cells that holds some of the
# area takes one group, at the free spot nearest the centre of that part of
# the area and within the cell, so that a group sits in the middle of a
# channel rather than at its edge.
set columns [expr {max(1, int(ceil(($area_x1 - $area_x0) / (double($spare_pitch) * $dbu))))}]
set lines [expr {max(1, int(ceil(($area_y1 - $area_y0) / (double($spare_pitch) * $dbu))))}]
set pitch_x [expr {($area_x1 - $area_x0) / double($columns)}]
set pitch_y [expr {($area_y1 - $area_y0) / double($lines)}]

set centres [dict create]
foreach sample $samples {
    lassign $sample x y
    set column [expr {min($columns - 1, int(($x - $area_x0) / $pitch_x))}]
    set line [expr {min($lines - 1, int(($y - $area_y0) / $pitch_y))}]
    if {![dict exists $centres $line $column]} {
        dict set centres $line $column {0.0 0.0 0}
    }
    lassign [dict get $centres $line $column] sum_x sum_y count
    dict set centres $line $column [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}

set groups {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $centres $line $column]} continue
        lassign [dict get $centres $line $column] sum_x sum_y count
        set bx0 [expr {$area_x0 + $column * $pitch_x}]
        set by0 [expr {$area_y0 + $line * $pitch_y}]
        set bounds [list $bx0 $by0 [expr {$bx0 + $pitch_x}] [expr {$by0 + $pitch_y}]]
        set corner [group_fit block [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $bounds]
        if {![llength $corner]} continue
        set group [list $line {*}$corner block]
        group_take $group
        lappend groups $group
    }
}
set grid_groups [llength $groups]

# ----------------------------------------------------------------------------
#  Reach
# ----------------------------------------------------------------------------
# While a sample lies beyond the reach, a group is added at the centre of the
# samples beyond it near the farthest one.
set nearest {}
foreach sample $samples {
    set distance Inf
    foreach group $groups {
        set distance [expr {min($distance, [box_distance {*}$sample [group_box $group]])}]
    }
    lappend nearest $distance
}

set reach [expr {$spare_reach * $dbu}]
set added 0
while {1} {
    set worst -1
    set worst_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $reach} break
    if {$added >= 200} {
        error "spare groups: still [format %.1f [expr {$worst / $dbu}]] um from a group after $added added"
    }
    lassign [lindex $samples $worst_index] px py
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach sample $samples distance $nearest {
        lassign $sample x y
        if {$distance > $reach && hypot($x - $px, $y - $py) <= $reach} {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set bounds [list [expr {$px - $reach}] [expr {$py - $reach}] [expr {$px + $reach}] [expr {$py + $reach}]]
    set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set line [expr {min($lines - 1, int(($py - $area_y0) / $pitch_y))}]
    set group {}
    foreach {outline target} [list block $centre block [list $px $py] column $centre column [list $px $py]] {
        set corner [group_fit $outline $target $bounds]
        if {[llength $corner] && [box_distance $px $py [group_box [list $line {*}$corner $outline]]] <= $reach} {
            set group [list $line {*}$corner $outline]
            break
        }
    }
    if {![llength $group]} {
        error "spare groups: no free spot within $spare_reach um of ([expr {$px / $dbu}], [expr {$py / $dbu}])"
    }
    group_take $group
    lappend groups $group
    incr added
    set box [group_box $group]
    set nearest [lmap sample $samples distance $nearest {
        expr {min($distance, [box_distance {*}$sample $box])}
    }]
}

# ----------------------------------------------------------------------------
#  Redundant groups
# ----------------------------------------------------------------------------
# Where channels cross or a thin strip straddles a grid line, neighbouring
# cells of the grid place groups that cover the same samples. A group goes
# when every sample within its reach is within reach of another, the groups
# that cover least going first.
set covered {}
set cover_count [lrepeat [llength $samples] 0]
foreach group $groups {
    lassign [group_box $group] x0 y0 x1 y1
    set indices {}
    set index 0
    foreach sample $samples {
        lassign $sample x y
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        if {$dx * $dx + $dy * $dy <= $reach * $reach} {
            lappend indices $index
            lset cover_count $index [expr {[lindex $cover_count $index] + 1}]
        }
        incr index
    }
    lappend covered [list [llength $indices] $group $indices]
}
set kept {}
set dropped 0
foreach entry [lsort -integer -index 0 $covered] {
    lassign $entry size group indices
    set needed 0
    foreach index $indices {
        if {[lindex $cover_count $index] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        lappend kept $group
        continue
    }
    foreach index $indices {
        lset cover_count $index [expr {[lindex $cover_count $index] - 1}]
    }
    incr dropped
}
set groups $kept

set nearest {}
foreach sample $samples {
    set distance Inf
    foreach group $groups {
        set distance [expr {min($distance, [box_distance {*}$sample [group_box $group]])}]
    }
    lappend nearest $distance
}
set worst_distance [expr {[tcl::mathfunc::max {*}$nearest] / double($dbu)}]

# ----------------------------------------------------------------------------
#  Cells
# ----------------------------------------------------------------------------
# Groups are numbered row-major from the lower left, by grid line and then x.
# Every cell is locked in place and marked dont_touch, as are the tie nets,
# so that no repair, legalization or tie fanout step changes them.
set groups [lsort -integer -index 1 $groups]
set groups [lsort -integer -index 0 $groups]

set tie_kinds [lmap {kind master pin} $spare_ties { set kind }]
set number 0
set spare_count 0
set column_groups 0
foreach group $groups {
    lassign $group line gx gy outline
    set prefix [format spare_g%03d $number]
    if {$outline eq "column"} {
        set shape [dict get $shapes column]
        incr column_groups
    } else {
        set shape [dict get $shapes [expr {$number % 2 ? "odd" : "even"}]]
    }
    set nets [dict create]
    foreach {kind master pin} $spare_ties {
        set tie [string range $kind end-1 end]
        dict set nets $tie [odb::dbNet_create $block ${prefix}_$tie]
    }
    set members {}
    set y $gy
    foreach row_cells $shape {
        set x $gx
        set orient [dict get $row_orient $y]
        foreach cell $row_cells {
            lassign $cell kind master_name tie
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            if {$kind in $tie_kinds} {
                [$inst findITerm $tie] connect [dict get $nets [string range $kind end-1 end]]
            } else {
                foreach term [$master getMTerms] {
                    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} continue
                    [$inst findITerm [$term getName]] connect [dict get $nets $tie]
                }
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend members $inst
            odb::dbStringProperty_create $inst spare_place [list $master_name $x $y $orient]
            set x [expr {$x + [$master getWidth]}]
            incr spare_count
        }
        incr y $row_height
    }

    # The database refuses connections to a dont_touch net or cell, so the
    # marks come last.
    foreach inst $members {
        $inst setDoNotTouch 1
    }
    dict for {tie net} $nets {
        $net setDoNotTouch 1
    }
    incr number
}
odb::dbIntProperty_create $block spare_cells $spare_count
global_connect

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------
set channel [open $build/spares.rpt w]
puts $channel [format "%-22s %10s" "grid pitch" [format "%.2f x %.2f um" [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]]
puts $channel [format "%-22s %10d" "groups on the grid" $grid_groups]
puts $channel [format "%-22s %10d" "groups added for reach" $added]
puts $channel [format "%-22s %10d" "redundant groups" $dropped]
puts $channel [format "%-22s %10d" "column groups" $column_groups]
puts $channel [format "%-22s %10d" "spare cells" $spare_count]
dict for {outline size} $outlines {
    lassign $size width rows
    puts $channel [format "%-22s %10s" "$outline outline" [format "%.3f x %.3f um" [expr {$width / double($dbu)}] \
        [expr {$rows * $row_height / double($dbu)}]]]
}
puts $channel [format "%-22s %10.1f um (reach %.1f um)" "farthest from a group" $worst_distance $spare_reach]
puts $channel ""
puts $channel [format "%-14s %10s %10s  %s" group "x um" "y um" outline]
set number 0
foreach group $groups {
    lassign $group line gx gy outline
    puts $channel [format "spare_g%03d     %10.3f %10.3f  %s" $number [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] $outline]
    incr number
}
close $channel
puts [format "spare cells: %d groups (%d placed on the grid, %d added for reach, %d redundant), %d cells, farthest %.1f um" \
    [llength $groups] $grid_groups $added $dropped $spare_count $worst_distance]
