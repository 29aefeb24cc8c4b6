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
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# supply pins at the west and east ends of every met5 strap
set block [ord::get_db_block]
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
