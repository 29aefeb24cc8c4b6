source flow/load.tcl
load_stage 3_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM input drivers
# The macro's address, mask and control pins allow 0.04 ns of slew, which
# ordinary repair does not reach at the slow corner. Each switching one gets
# its own strong driver in the first free row slot outside the halo, facing
# the pin. The drivers are fixed before legalization and kept from repair.
set strong_master [[ord::get_db] findMaster $tech_strong_driver]
set data_master [[ord::get_db] findMaster $tech_port_buffer]
set row_height [$strong_master getHeight]
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSpacing]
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

# the row slot of width at (x, y) if it is free, else nothing
proc free_slot {x y width} {
    upvar #0 rows rows taken taken site site core core row_height height
    set slot_x [expr {[$core xMin] + $site * (($x - [$core xMin]) / $site)}]
    set slot_y [expr {[$core yMin] + $height * (($y - [$core yMin]) / $height)}]
    if {![dict exists $rows $slot_y]} { return "" }
    set free 0
    foreach segment [dict get $rows $slot_y] {
        lassign $segment low high orient
        if {$slot_x >= $low && $slot_x + $width <= $high} { set free 1; break }
    }
    if {!$free} { return "" }
    foreach other [dict get [dict merge [list $slot_y {}] $taken] $slot_y] {
        lassign $other low high
        if {$slot_x < $high && $low < $slot_x + $width} { return "" }
    }
    return [list $slot_x $slot_y $orient]
}

proc driver_slot {x y step_x step_y} {
    upvar taken taken driver_width width
    for {set try 0} {$try < 40} {incr try} {
        set slot [free_slot $x $y $width]
        if {$slot ne ""} {
            lassign $slot slot_x slot_y
            dict lappend taken $slot_y [list $slot_x [expr {$slot_x + $width}]]
            return $slot
        }
        incr x $step_x
        incr y $step_y
    }
    fail "no row slot for an SRAM driver near ($x, $y)"
}

set drivers 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp $sram_driven_pins $pin]} {
            set driver_master $strong_master
        } elseif {[regexp $sram_data_pins $pin]} {
            set driver_master $data_master
        } else {
            continue
        }
        set driver_width [$driver_master getWidth]
        set net [$iterm getNet]
        if {$net eq "NULL"} { fail "[$macro getName]/$pin is open" }
        set constant 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tech_tie_cell} { set constant 1 }
        }
        if {$constant} continue
        lassign [$iterm getAvgXY] found x y
        set west [expr {$x - [$box xMin]}]
        set south [expr {$y - [$box yMin]}]
        set north [expr {[$box yMax] - $y}]
        if {$west < $south && $west < $north} {
            set slot [driver_slot [expr {[$box xMin] - $halo - $driver_width}] [expr {$y - $row_height / 2}] \
                [expr {-$driver_width}] 0]
        } elseif {$south < $north} {
            set slot [driver_slot [expr {$x - $driver_width / 2}] [expr {[$box yMin] - $halo - $row_height}] \
                0 [expr {-$row_height}]]
        } else {
            set slot [driver_slot [expr {$x - $driver_width / 2}] [expr {[$box yMax] + $halo + $row_height - 1}] \
                0 $row_height]
        }
        set name "sram_driver_$drivers"
        set driver [odb::dbInst_create $block $driver_master $name]
        set driven [odb::dbNet_create $block "${name}_x"]
        $iterm disconnect
        $iterm connect $driven
        [$driver findITerm A] connect $net
        [$driver findITerm X] connect $driven
        lassign $slot x y orient
        $driver setOrient $orient
        $driver setLocation $x $y
        $driver setPlacementStatus FIRM
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets "${name}_x"]
        incr drivers
    }
}
global_connect
puts "sram drivers: $drivers"

# port 1 ties
# A macro takes a tie cell of its own in the free slot that lies within reach
# of the most of its tied port 1 pins, kept from repair with its nets like the
# drivers, and each pin within reach of that slot moves to it. The other pins
# keep the shared tie net, which repair buffers round the macro: a tie net
# held from repair that ran 330 um round the macro to addr1[0] broke the
# antenna rule on four macros (build R6). Drivers of the old nets that are
# left without loads are removed.
proc tie_level {net} {
    set inverted 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq $::tech_tie_cell} { return [expr {([[$driver getMTerm] getName] eq "HI") ^ $inverted}] }
        if {[regexp {__(clk)?inv_[0-9]+$} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {__(clk)?buf_[0-9]+$} $master]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc sweep_net {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && ![$net isDoNotTouch]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        odb::dbNet_destroy $net
        if {$driver eq "" || [$driver isDoNotTouch]} return
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
        }
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        incr ::swept
    }
}

set tie_master [[ord::get_db] findMaster $tech_tie_cell]
set driver_width [expr {[$tie_master getWidth] + 2 * $site}]
set tie_reach [expr {round($sram_tie_reach * $dbu)}]
set ties 0
set swept 0
set shared {}
set far_pins {}
foreach macro [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {![regexp $sram_tied_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set level [tie_level [$iterm getNet]]
        if {$level eq ""} continue
        lappend pins $iterm $level
    }
    if {![llength $pins]} continue

    # candidate slots: the nearest free slot to each pin, searched along the
    # rows and columns from it; the one that serves the most pins wins
    set candidates {}
    foreach {iterm level} $pins {
        lassign [$iterm getAvgXY] found origin_x origin_y
        foreach {step_x step_y} [list $site 0 -$site 0 0 $row_height 0 -$row_height] {
            set x [expr {$origin_x - $driver_width / 2}]
            set y [expr {$origin_y - $row_height / 2}]
            while {abs($x + $driver_width / 2 - $origin_x) + abs($y + $row_height / 2 - $origin_y) <= $tie_reach} {
                set slot [free_slot $x $y $driver_width]
                if {$slot ne ""} {
                    lappend candidates $slot
                    break
                }
                incr x $step_x
                incr y $step_y
            }
        }
    }
    set best ""
    foreach slot [lsort -unique $candidates] {
        lassign $slot slot_x slot_y
        set served 0
        set distance 0
        foreach {iterm level} $pins {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set reach [expr {abs($pin_x - $slot_x - $driver_width / 2) + abs($pin_y - $slot_y - $row_height / 2)}]
            if {$reach <= $tie_reach} {
                incr served
                incr distance $reach
            }
        }
        if {$served && ($best eq "" || $served > [lindex $best 0] ||
                        ($served == [lindex $best 0] && $distance < [lindex $best 1]))} {
            set best [list $served $distance {*}$slot]
        }
    }
    if {$best eq ""} {
        lappend shared [$macro getName]
        continue
    }

    lassign $best served distance x y orient
    set distance [expr {$distance / $served}]
    dict lappend taken $y [list $x [expr {$x + $driver_width}]]
    set name "sram_tie_$ties"
    set tie [odb::dbInst_create $block $tie_master $name]
    $tie setOrient $orient
    $tie setLocation [expr {$x + $site}] $y
    $tie setPlacementStatus FIRM
    set old_nets {}
    set moved 0
    set centre_x [expr {$x + $driver_width / 2}]
    set centre_y [expr {$y + $row_height / 2}]
    foreach {iterm level} $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {abs($pin_x - $centre_x) + abs($pin_y - $centre_y) > $tie_reach} {
            lappend far_pins "[regsub -all {\\} [$macro getName] {}]/[[$iterm getMTerm] getName]"
            continue
        }
        incr moved
        set output [expr {$level ? "HI" : "LO"}]
        set net [[$tie findITerm $output] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${name}_[string tolower $output]"]
            [$tie findITerm $output] connect $net
        }
        lappend old_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
    }
    if {!$moved} {
        odb::dbInst_destroy $tie
        lappend shared [$macro getName]
        continue
    }
    foreach net [lsort -unique $old_nets] { sweep_net $net }
    set_dont_touch [get_cells $name]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
    }
    puts [format "sram ties: %s takes %s, %.1f um from its pins on average, for %d of %d pins" \
        [regsub -all {\\} [$macro getName] {}] $name [expr {$distance / double($dbu)}] $moved [expr {[llength $pins] / 2}]]
    incr ties
}
global_connect
puts "sram ties: $ties macros with their own tie cell, [llength $shared] on the shared tie net\
    ([join [lmap name $shared { regsub -all {\\} $name {} }] {, }]), $swept old drivers removed"
puts "sram ties: [llength $far_pins] pins beyond reach keep the shared tie net: [join $far_pins {, }]"

# clock gates at their loads
# An SRAM port 0 gate takes the row slot facing the macro's clock pin, like
# the pin drivers, and every other gate the centroid of the clock pins that it
# drives, so that no branch behind a gate is longer than its registers' spread.
set gates 0
foreach gate [$block getInsts] {
    if {![regexp $clock_gate_cells [[$gate getMaster] getName]]} continue
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
    }
    if {![llength $sinks]} { fail "clock gate [$gate getName] drives nothing" }
    set driver_width [[$gate getMaster] getWidth]
    set first [lindex $sinks 0]
    if {[llength $sinks] == 1 && [[[$first getInst] getMaster] isBlock]} {
        set box [[$first getInst] getBBox]
        lassign [$first getAvgXY] found x y
        if {$x - [$box xMin] < $y - [$box yMin] && $x - [$box xMin] < [$box yMax] - $y} {
            set slot [driver_slot [expr {[$box xMin] - $halo - $driver_width}] [expr {$y - $row_height / 2}] \
                [expr {-$driver_width}] 0]
        } elseif {$y - [$box yMin] < [$box yMax] - $y} {
            set slot [driver_slot [expr {$x - $driver_width / 2}] [expr {[$box yMin] - $halo - $row_height}] \
                0 [expr {-$row_height}]]
        } else {
            set slot [driver_slot [expr {$x - $driver_width / 2}] [expr {[$box yMax] + $halo + $row_height - 1}] \
                0 $row_height]
        }
        lassign $slot x y orient
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus FIRM
    } else {
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $sinks]
        $gate setLocation [expr {$sum_x / $count - $driver_width / 2}] [expr {$sum_y / $count}]
        $gate setPlacementStatus PLACED
    }
    incr gates
}
puts "clock gates placed at their loads: $gates"

detailed_placement
check_placement -verbose

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $detail_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constraints
check_supplies
save_stage 4_detail

# reports
report_stage_timing 4_detail
set macros [macro_cells]
report_checks -path_delay max -from $macros -group_path_count 8 -endpoint_path_count 1 -digits 3 \
    -fields {slew cap fanout} > $build/reports/4_detail_sram.rpt
report_checks -path_delay max -to $macros -group_path_count 8 -endpoint_path_count 1 -digits 3 \
    -fields {slew cap fanout} >> $build/reports/4_detail_sram.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $build/reports/4_detail_electrical.rpt
report_design_area
