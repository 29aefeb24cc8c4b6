set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * $dbu)}]

# logic column, band and macro columns
set geometry [strip_geometry]
set columns {}
foreach span [dict get $geometry columns] { dict set columns {*}$span }
lassign [dict get $geometry band] band_bottom band_top
lassign [dict get $geometry logic] logic_left logic_right
set logic_left [expr {$logic_left + $halo}]
set logic_right [expr {$logic_right - $halo}]

# anchors
set anchors {}
foreach fraction $spare_logic_rows {
    lappend anchors [list [expr {($logic_left + $logic_right) / 2}] \
        [expr {round([$core yMin] + $fraction * ([$core yMax] - [$core yMin]))}]]
}
# A band cluster stands at the centroid of the flip-flops in the band under
# its column, or at the column's middle where there are none.
foreach span [dict get $geometry columns] {
    lassign $span left right
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $left || $x >= $right || $y <= $band_bottom || $y >= $band_top} continue
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count} {
        lappend anchors [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
        lappend anchors [list [expr {($left + $right) / 2}] [expr {($band_bottom + $band_top) / 2}]]
    }
}

# cluster masters, largest first
set tie_master [[ord::get_db] findMaster $tech_tie_cell]
set ties 0
set masters {}
foreach entry $spare_mix {
    lassign $entry name count area
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "spare cells: no master $name" }
    set found [expr {$count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {abs($found - $area) > 0.01} { fail "spare cells: $count $name take [format %.4f $found] um2, the mix says $area" }
    if {$master eq $tie_master} {
        incr ties $count
    } else {
        lappend masters [list [$master getWidth] $master $count]
    }
}
if {$ties != 1} { fail "spare cells: a cluster takes one tie cell, the mix has $ties" }
set masters [lsort -integer -decreasing -index 0 $masters]

# nets
set clock_net [[$block findBTerm $spare_clock] getNet]
if {$clock_net eq "NULL"} { fail "spare cells: $spare_clock has no net" }
set resets {}
foreach iterm [$clock_net getITerms] {
    set reset [[$iterm getInst] findITerm RESET_B]
    if {[[[$iterm getInst] getMaster] isSequential] && $reset ne "NULL" && [$reset getNet] ne "NULL"} {
        dict incr resets [$reset getNet]
    }
}
if {![dict size $resets]} { fail "spare cells: no register on $spare_clock has a reset" }
set reset_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]
set scan_enable [[$block findBTerm scan_en] getNet]

# occupied row stretches
# Fixed cells, macros and blockages claim their sites. The cells that global
# placement left are not counted: with them a cluster spread over up to
# 170 um, and legalization moves them out of a compact cluster instead.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
proc occupy {box} {
    upvar #0 taken taken core core row_height row_height
    set first [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set last [expr {([$box yMax] - [$core yMin] + $row_height - 1) / $row_height}]
    for {set row $first} {$row < $last} {incr row} {
        dict lappend taken [expr {[$core yMin] + $row * $row_height}] [list [$box xMin] [$box xMax]]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { occupy [$inst getBBox] }
}
foreach blockage [$block getBlockages] { occupy [$blockage getBBox] }

# the nearest free site run of width to (x, y), by the distance of its centre
proc spare_slot {x y width} {
    upvar #0 rows rows taken taken core core site site row_height row_height
    set best ""
    set ys [lsort -integer [dict keys $rows]]
    set order [lsort -real -index 1 [lmap row_y $ys { list $row_y [expr {abs($row_y + $row_height / 2 - $y)}] }]]
    foreach item $order {
        lassign $item row_y dy
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set blocked [lsort -integer -index 0 [dict get [dict merge [list $row_y {}] $taken] $row_y]]
        foreach segment [dict get $rows $row_y] {
            lassign $segment low high orient
            set free $low
            foreach stretch [concat $blocked [list [list $high $high]]] {
                lassign $stretch other_low other_high
                set end [expr {min($other_low, $high)}]
                set left [expr {[$core xMin] + $site * (($free - [$core xMin] + $site - 1) / $site)}]
                set right [expr {[$core xMin] + $site * (($end - [$core xMin]) / $site)}]
                if {$right - $left >= $width} {
                    set want [expr {[$core xMin] + $site * round(($x - $width / 2 - [$core xMin]) / double($site))}]
                    set slot_x [expr {min(max($want, $left), $right - $width)}]
                    set cost [expr {abs($slot_x + $width / 2 - $x) + $dy}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $slot_x $row_y $orient] }
                }
                set free [expr {max($free, $other_high)}]
                if {$free >= $high} break
            }
        }
    }
    return [lrange $best 1 end]
}

# clusters
# The tie cell keeps a free site on either side, as legalization gives
# every tie cell. Gates are held from repair with their tie nets, while the
# flip-flops stay free for the clock and reset trees and the scan chains.
proc spare_cell {master name anchor {padding 0}} {
    global block taken site
    lassign $anchor anchor_x anchor_y
    set width [expr {[$master getWidth] + 2 * $padding}]
    set slot [spare_slot $anchor_x $anchor_y $width]
    if {$slot eq ""} { fail "spare cells: no free site for $name" }
    lassign $slot x y orient
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $padding}] $y
    $inst setPlacementStatus FIRM
    return $inst
}

set cluster 0
set centres {}
foreach anchor $anchors {
    set tie [spare_cell $tie_master spare_${cluster}_tie_0 $anchor $site]
    set low [odb::dbNet_create $block spare_${cluster}_tie_0_lo]
    set high [odb::dbNet_create $block spare_${cluster}_tie_0_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    set cells [list $tie]
    foreach entry $masters {
        lassign $entry width master copies
        set kind [regsub {_[0-9]+$} [regsub {^.*__} [$master getName] ""] ""]
        if {[$master isSequential]} { set kind ff }
        for {set index 0} {$index < $copies} {incr index} {
            set inst [spare_cell $master spare_${cluster}_${kind}_$index $anchor]
            lappend cells $inst
            if {[$master isSequential]} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm RESET_B] connect $reset_net
                [$inst findITerm SCE] connect $scan_enable
                [$inst findITerm D] connect $low
                continue
            }
            set level [expr {[regexp {^n?and} $kind] ? $high : $low}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $level }
            }
            $inst setDoNotTouch 1
        }
    }
    foreach object [list $tie $low $high] { $object setDoNotTouch 1 }

    set boxes [lmap inst $cells { $inst getBBox }]
    set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    lappend centres [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
    puts [format "spare cells: cluster %d, %d cells in %.1f x %.1f um at (%.1f, %.1f) um, anchor (%.1f, %.1f) um" \
        $cluster [llength $cells] [expr {($right - $left) / double($dbu)}] [expr {($top - $bottom) / double($dbu)}] \
        {*}[lmap value [concat [lindex $centres end] $anchor] { expr {$value / double($dbu)} }]]
    incr cluster
}
global_connect

# reach of each unit's flip-flops and of each band segment
set lefts [lsort -integer [dict keys $columns]]
set groups {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^(u_[^.]+)\.} [$inst getName] -> unit]} { dict lappend groups $unit [list $x $y] }
    if {$y <= $band_bottom || $y >= $band_top} continue
    foreach left $lefts {
        if {$x >= $left && $x < [dict get $columns $left]} { dict lappend groups "column [lsearch $lefts $left]" [list $x $y] }
    }
}
foreach group [lsort [dict keys $groups]] {
    set points [dict get $groups $group]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
        expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / double($dbu)}
    }]]
    puts [format "spare cells: %s, %d flip-flops, nearest cluster %.0f um" $group [llength $points] $nearest]
}
