source flow/load.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN_TOP)
read_sdc constraints/flow.sdc
set_corner_rc
set_dont_use $tech_dont_use
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro master
# The columns are laid out for one macro size, so every macro must share
# one master.
set macro_masters [macro_masters]
if {[llength $macro_masters] != 1} {
    fail "the macro columns take one master, the design has [llength $macro_masters] ([join $macro_masters {, }])"
}
set macro_master [lindex $macro_masters 0]
set macro [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]

# core size
# The core holds the macros with their halos and the planned cell area at the
# target utilization, in a strip of the planned aspect. CELL_AREA overrides
# the synthesized area, for a netlist that is not yet the full design.
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {[info exists ::env(CELL_AREA)] && $::env(CELL_AREA) ne ""} {
    set cell_area $::env(CELL_AREA)
} else {
    set cell_area [expr {$synth_area * $cell_area_growth}]
}
set macro_count [llength $macro_patterns]
set halo_area [expr {($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set core_area [expr {$macro_count * $halo_area + $cell_area / $target_utilization}]
set site [[lindex [[ord::get_db] getLibs] 0] findSite $tech_site]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core_height [expr {$row_height * round(sqrt($core_area / $strip_aspect) / $row_height)}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}
set column_span [expr {$macro_columns * $macro_width + ($macro_columns - 1) * $macro_channel + 2 * $macro_halo}]
set logic_width [expr {$core_width - $column_span}]
set band_height [expr {$core_height - 2 * $macro_height}]
puts [format "floorplan: synthesized %.0f um2, planned %.0f um2, core %.1f x %.1f um, logic column %.1f um, band %.1f um" \
    $synth_area $cell_area $core_width $core_height $logic_width $band_height]
if {$logic_width < 4 * $macro_halo || $band_height < 4 * $macro_halo} {
    fail "the core is too small for the macro columns"
}

set margin_x [expr {$site_width * round($core_margin / $site_width)}]
set margin_y [expr {$row_height * round($core_margin / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $tech_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
tech_make_tracks

# macros
# Columns run east of the logic column in data-flow order. The north row is
# in R0 and the south row in MX, so that both port-0 edges face the band.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set placed {}
foreach entry $macro_patterns {
    lassign $entry pattern row column
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { fail "macro pattern $pattern matches [llength $found] instances" }
    set inst [lindex $found 0]
    set x [expr {$core_right - $macro_halo - ($macro_columns - $column) * $macro_width \
        - ($macro_columns - 1 - $column) * $macro_channel}]
    set x [expr {$site_width * floor(($x - $core_left) / $site_width) + $core_left}]
    if {$row eq "north"} {
        set y [expr {$core_top - $macro_height}]
        $inst setOrient R0
    } else {
        set y $core_bottom
        $inst setOrient MX
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} { fail "macro [$inst getName] has no place" }
}

# halos and channels
# Halos are hard placement blockages. The channels between columns get soft
# ones, which keep global placement out of their mouths but let repair
# buffers in.
foreach inst $placed {
    set box [$inst getBBox]
    set grow [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $grow, [$core xMin])}] \
        [expr {max([$box yMin] - $grow, [$core yMin])}] [expr {min([$box xMax] + $grow, [$core xMax])}] \
        [expr {min([$box yMax] + $grow, [$core yMax])}]
}
for {set column 0} {$column < $macro_columns - 1} {incr column} {
    set left [expr {$core_right - $macro_halo - ($macro_columns - 1 - $column) * $macro_width \
        - ($macro_columns - 1 - $column) * $macro_channel}]
    foreach {bottom top} [list $core_bottom [expr {$core_bottom + $macro_height}] \
                              [expr {$core_top - $macro_height}] $core_top] {
        set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round(($left + $macro_channel) * $dbu)}] [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
}
check_macros

# pins
set logic_right [expr {$core_left + $logic_width}]
foreach {side patterns} $pin_sides {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports $pattern]
        if {![llength $matched]} { fail "pin pattern $pattern matches no port" }
        foreach port $matched { lappend ports [get_property $port name] }
    }
    switch $side {
        north { set region "top:[expr {$margin_x + 10}]-[expr {$logic_right - 10}]" }
        south { set region "bottom:[expr {$margin_x + 10}]-[expr {$logic_right - 10}]" }
        west { set region "left:*" }
    }
    set_io_pin_constraint -pin_names $ports -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance $tap_distance -tapcell_master $tech_tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power_grid.tcl
source flow/scan_swap.tcl

check_supplies
save_stage 2_floorplan
