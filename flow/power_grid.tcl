# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# core grid
# met5 runs the whole length of the strip over the macros, since the block is
# fed only at its west and east ends
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset [expr {$met4_strap_pitch / 4}] -spacing [expr {$met4_strap_pitch / 2 - $met4_strap_width}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -offset [expr {$met5_strap_pitch / 4}] -spacing [expr {$met5_strap_pitch / 2 - $met5_strap_width}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro rings
define_pdn_grid -name sram -macro -cells [macro_masters] -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# rail connections in the band
# Each strap's via stack down to a rail closes a met3 track at that rail,
# and the strap columns held two thirds of the global route's overflow in
# the band. A band rail fed every 480 um drops under 4 mV even under the
# densest cells, so there only every fourth strap of each net keeps its
# stacks. The band's mouths at the logic column carry every net between the
# column and the band, and the first straps' stacks there held most of the
# overflow at a 10 ns core period, so the kept straps start at the third of
# each net counted from the logic column. The outermost strap of each net
# keeps its stacks as well, so that the band's end at the core edge is not
# fed from one side only. The logic column keeps every stack.
set block [ord::get_db_block]
set geometry [strip_geometry]
lassign [dict get $geometry logic] logic_left logic_right
lassign [dict get $geometry band] band_bottom band_top
# rows beside the macros' halos end at the channels and keep their stacks
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set band_bottom [expr {$band_bottom + $halo}]
set band_top [expr {$band_top - $halo}]
set removed 0
foreach name {VPWR VGND} {
    set straps {west {} east {}}
    set stacks {}
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {($x >= $logic_left && $x <= $logic_right) || $y < $band_bottom || $y > $band_top} continue
            if {![$box isVia]} {
                set layer [[$box getTechLayer] getName]
                if {$layer eq "met4"} { dict lappend straps [expr {$x < $logic_left ? "west" : "east"}] $x }
                if {$layer in {met2 met3}} { lappend stacks [list $x $box] }
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getTopLayer] getName] in {met2 met3 met4}} { lappend stacks [list $x $box] }
        }
    }
    set kept {}
    set count 0
    foreach side {west east} {
        # from the logic column outward
        set band_straps [lsort -unique -integer [dict get $straps $side]]
        if {$side eq "west"} { set band_straps [lreverse $band_straps] }
        incr count [llength $band_straps]
        set index 0
        foreach x $band_straps {
            if {$index % $band_strap_stride == $band_strap_stride / 2} { lappend kept $x }
            incr index
        }
        if {[llength $band_straps] && [lindex $band_straps end] ni $kept} { lappend kept [lindex $band_straps end] }
    }
    foreach stack $stacks {
        lassign $stack x box
        if {$x ni $kept} {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
    puts "power grid: $name keeps [llength $kept] of $count band straps on the rails"
}
puts "power grid: $removed vias and pads removed from the band's rail connections"

# supply pins at the west and east ends of every met5 strap
set die [$block getDieArea]
set pin_length [expr {round($supply_pin_length * [$block getDbUnitsPerMicron])}]
set met5 [[ord::get_db_tech] findLayer met5]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $name] }
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
            foreach {edge inner} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                       [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$box xMin] > $edge || [$box xMax] < $inner} continue
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $met5 $edge [$box yMin] $inner [$box yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends < 2} { fail "$name has $ends supply pins at the strip ends" }
    puts "power grid: $name has $ends supply pins"
}
