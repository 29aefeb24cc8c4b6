# A net in the upper range runs on met3 and met4 alone and one in the lower
# range on met1 and met2 alone, so both routers lay it on the same layers.

estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set step [expr {round($layer_plan_step * $dbu)}]
set x_bins [expr {([$core xMax] - [$core xMin] + $step - 1) / $step}]
set y_bins [expr {([$core yMax] - [$core yMin] + $step - 1) / $step}]

# free span across each cut
# Macros and their halos close met1 to met4, so a vertical cut at x offers
# horizontal tracks only over the height that no macro covers there, and a
# horizontal cut likewise.
set halo [expr {round($macro_halo * $dbu)}]
set free_height [lrepeat $x_bins [expr {[$core yMax] - [$core yMin]}]]
set free_width [lrepeat $y_bins [expr {[$core xMax] - [$core xMin]}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    for {set bin [expr {($x0 - [$core xMin]) / $step}]} {$bin < ($x1 - [$core xMin]) / $step} {incr bin} {
        lset free_height $bin [expr {max(0, [lindex $free_height $bin] - ($y1 - $y0))}]
    }
    for {set bin [expr {($y0 - [$core yMin]) / $step}]} {$bin < ($y1 - [$core yMin]) / $step} {incr bin} {
        lset free_width $bin [expr {max(0, [lindex $free_width $bin] - ($x1 - $x0))}]
    }
}

# tracks that each range may take at each cut
proc plan_capacity {spans layer share} {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set capacity {}
    foreach span $spans { lappend capacity [expr {int($share * $span / $pitch)}] }
    return $capacity
}
set capacity [dict create]
foreach range {upper lower} {
    lassign [split [set layer_plan_$range] -] horizontal vertical
    set share [set layer_plan_${range}_share]
    dict set capacity $range x [plan_capacity $free_height $horizontal $share]
    dict set capacity $range y [plan_capacity $free_width $vertical $share]
    dict set used $range x [lrepeat $x_bins 0]
    dict set used $range y [lrepeat $y_bins 0]
}

# long nets with their span and slack
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { continue }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    if {$span < $layer_plan_length} { continue }
    set slack 1e3
    if {$driver ne ""} {
        set pin [get_pins -quiet [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
        if {$pin ne ""} {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value]} { set slack $value }
        }
    }
    set bins [list [expr {([lindex $xs 0] - [$core xMin]) / $step}] [expr {([lindex $xs end] - [$core xMin]) / $step}] \
        [expr {([lindex $ys 0] - [$core yMin]) / $step}] [expr {([lindex $ys end] - [$core yMin]) / $step}]]
    set critical [expr {$slack < $layer_plan_slack}]
    lappend nets [list [expr {$critical ? $slack : $layer_plan_slack + 1e4 - $span}] $net $span $slack $bins]
}

# Greedy assignment, most critical and then longest first. A net uses one
# track at every cut inside its span.
proc plan_fits {range bins} {
    lassign $bins x0 x1 y0 y1
    foreach {axis from to} [list x $x0 $x1 y $y0 $y1] {
        set capacity [dict get $::capacity $range $axis]
        set used [dict get $::used $range $axis]
        for {set bin $from} {$bin < $to} {incr bin} {
            if {[lindex $used $bin] >= [lindex $capacity $bin]} { return 0 }
        }
    }
    return 1
}
proc plan_take {range bins} {
    lassign $bins x0 x1 y0 y1
    foreach {axis from to} [list x $x0 $x1 y $y0 $y1] {
        set used [dict get $::used $range $axis]
        for {set bin $from} {$bin < $to} {incr bin} { lset used $bin [expr {[lindex $used $bin] + 1}] }
        dict set ::used $range $axis $used
    }
}
set members [dict create upper {} lower {} free {}]
set report [open $build/reports/6_groute_layer_plan.tsv w]
puts $report "net\tspan_um\tslack_ns\trange"
foreach entry [lsort -real -index 0 $nets] {
    lassign $entry key net span slack bins
    set range free
    foreach candidate {upper lower} {
        if {[plan_fits $candidate $bins]} {
            plan_take $candidate $bins
            set range $candidate
            break
        }
    }
    dict lappend members $range $net
    puts $report [format "%s\t%.1f\t%.3f\t%s" [$net getName] $span $slack $range]
}
close $report

foreach range {upper lower} {
    set names {}
    foreach net [dict get $members $range] { lappend names [$net getName] }
    if {[llength $names] > 0} { set_net_layers $names [set layer_plan_$range] }
}

proc plan_peak {range axis} {
    set peak 0.0
    foreach used [dict get $::used $range $axis] capacity [dict get $::capacity $range $axis] {
        if {$capacity > 0} { set peak [expr {max($peak, double($used) / $capacity)}] }
    }
    return $peak
}
puts [format "layer plan: %d nets over %.0f um, %d upper (%s), %d lower (%s), %d free" [llength $nets] \
    $layer_plan_length [llength [dict get $members upper]] $layer_plan_upper [llength [dict get $members lower]] \
    $layer_plan_lower [llength [dict get $members free]]]
foreach range {upper lower} {
    puts [format "layer plan: %s range at %.2f and %.2f of its share of the tracks across the worst vertical and horizontal cut" \
        $range [plan_peak $range x] [plan_peak $range y]]
}
