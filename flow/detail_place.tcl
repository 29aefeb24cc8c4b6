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

proc driver_slot {x y step_x step_y} {
    upvar rows rows taken taken driver_width width site site core core row_height height
    for {set try 0} {$try < 40} {incr try} {
        set slot_x [expr {[$core xMin] + $site * (($x - [$core xMin]) / $site)}]
        set slot_y [expr {[$core yMin] + $height * (($y - [$core yMin]) / $height)}]
        set free [dict exists $rows $slot_y]
        if {$free} {
            set free 0
            foreach segment [dict get $rows $slot_y] {
                lassign $segment low high orient
                if {$slot_x >= $low && $slot_x + $width <= $high} { set free 1; break }
            }
        }
        if {$free} {
            foreach other [dict get [dict merge [list $slot_y {}] $taken] $slot_y] {
                lassign $other low high
                if {$slot_x < $high && $low < $slot_x + $width} { set free 0 }
            }
        }
        if {$free} {
            dict lappend taken $slot_y [list $slot_x [expr {$slot_x + $width}]]
            return [list $slot_x $slot_y $orient]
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
