set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set site [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set reach [expr {round($capture_reach * $dbu)}]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# the nearest free slot to x in the row at y, within reach of x
proc capture_slot {x y width} {
    upvar rows rows taken taken site site reach reach
    if {![dict exists $rows $y]} { return "" }
    for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach shift [list $step [expr {-$step}]] {
            foreach segment [dict get $rows $y] {
                lassign $segment low high orient
                set left [expr {$low + $site * round(($x - $low) / double($site)) + $shift * $site}]
                if {$left < $low || $left + $width > $high} continue
                set free 1
                foreach other [dict get [dict merge [list $y {}] $taken] $y] {
                    lassign $other other_low other_high
                    if {$left < $other_high && $other_low < $left + $width} { set free 0; break }
                }
                if {$free} {
                    dict lappend taken $y [list $left [expr {$left + $width}]]
                    return [list $left $orient]
                }
            }
        }
    }
    return ""
}

# SRAM read-data capture
# Each dout0 bit goes straight to its capture flop, which is fixed in the
# first free row outside the halo, centred on the pin. The net is kept from
# repair, so that no buffer or inverter pair comes between pin and flop.
# Bits that the design does not read have no flop.
set captured 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp $sram_capture_pins $pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} { lappend loads $other }
        }
        if {![llength $loads]} continue
        set flop [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![[$flop getMaster] isSequential]} {
            fail "[$macro getName]/$pin does not drive exactly one flip-flop"
        }
        lassign [$iterm getAvgXY] found x y
        set width [[$flop getMaster] getWidth]
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set row_y [expr {$core_bottom + $row_height * (([$box yMin] - $halo - $core_bottom) / $row_height - 1)}]
            set step [expr {-$row_height}]
        } else {
            set row_y [expr {$core_bottom + $row_height * (([$box yMax] + $halo - $core_bottom + $row_height - 1) / $row_height)}]
            set step $row_height
        }
        set slot ""
        for {set try 0} {$try < 4 && $slot eq ""} {incr try} {
            set slot [capture_slot [expr {$x - $width / 2}] $row_y $width]
            if {$slot eq ""} { incr row_y $step }
        }
        if {$slot eq ""} { fail "no row slot for the capture flop of [$macro getName]/$pin" }
        lassign $slot left orient
        $flop setOrient $orient
        $flop setLocation $left $row_y
        $flop setPlacementStatus FIRM
        $net setDoNotTouch 1
        incr captured
    }
}
puts "sram capture: $captured flip-flops placed at their dout0 pins"
