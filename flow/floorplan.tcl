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
set logic_width [expr {$core_width - $macro_columns * $macro_width - ($macro_columns - 2) * $macro_channel}]
set band_height [expr {$core_height - 2 * $macro_height}]
puts [format "floorplan: synthesized %.0f um2, planned %.0f um2, core %.1f x %.1f um, logic column %.1f um, band %.1f um" \
    $synth_area $cell_area $core_width $core_height $logic_width $band_height]
if {$logic_width < 4 * $macro_halo || $band_height < 4 * $macro_halo} {
    fail "the core is too small for the macro columns"
}
if {$logic_column_after < 1 || $logic_column_after >= $macro_columns} {
    fail "the logic column must stand between two macro columns"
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
# Columns run from the west and east core edges inward, in data-flow order,
# with the logic column between them. The end columns sit flush with the
# core edges. Each column's rows take the orientation that the settings
# give, so that every port-0 edge faces the band or a channel.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
proc column_left {column} {
    global core_left core_right macro_width macro_channel macro_columns logic_column_after site_width
    if {$column < $logic_column_after} {
        set x [expr {$core_left + $column * ($macro_width + $macro_channel)}]
        return [expr {$site_width * ceil(($x - $core_left) / $site_width - 1e-6) + $core_left}]
    }
    set x [expr {$core_right - ($macro_columns - $column) * $macro_width - ($macro_columns - 1 - $column) * $macro_channel}]
    return [expr {$site_width * floor(($x - $core_left) / $site_width + 1e-6) + $core_left}]
}
set logic_left [expr {[column_left [expr {$logic_column_after - 1}]] + $macro_width}]
set logic_right [column_left $logic_column_after]
puts [format "floorplan: logic column from x %.2f to %.2f um" $logic_left $logic_right]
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
    if {![dict exists $macro_orientations $column $row]} { fail "no orientation for column $column $row" }
    set inst [lindex $found 0]
    set x [column_left $column]
    if {$row eq "north"} {
        set y [expr {$core_top - $macro_height}]
    } else {
        set y $core_bottom
    }
    $inst setOrient [dict get $macro_orientations $column $row]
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
    if {$column == $logic_column_after - 1} continue
    set left [expr {[column_left $column] + $macro_width}]
    set right [column_left [expr {$column + 1}]]
    foreach {bottom top} [list $core_bottom [expr {$core_bottom + $macro_height}] \
                              [expr {$core_top - $macro_height}] $core_top] {
        set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
        $blockage setSoft
    }
}
check_macros

# pins
# North and south pins stand within the logic column, clear of its halos.
foreach {side patterns} $pin_sides {
    set ports {}
    foreach pattern $patterns {
        set matched [get_ports $pattern]
        if {![llength $matched]} { fail "pin pattern $pattern matches no port" }
        foreach port $matched { lappend ports [get_property $port name] }
    }
    switch $side {
        north { set region "top:[expr {$logic_left + $macro_halo}]-[expr {$logic_right - $macro_halo}]" }
        south { set region "bottom:[expr {$logic_left + $macro_halo}]-[expr {$logic_right - $macro_halo}]" }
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

# unit regions
# After the scan swap, which makes the flip-flops anew.
# Each region is a box found from the floorplan: the logic column over the
# core height, and the west and east bands between the macro rows, clear
# of the core edges where ports enter.
# A unit's cells are found by the prefix of their names, which synthesis
# gives from the hierarchy. The placer, the legalizer and repair keep a
# region's members inside it, and other cells may stand there too.
set geometry [strip_geometry]
lassign [dict get $geometry logic] region_left region_right
lassign [dict get $geometry band] region_bottom region_top
set port_margin [expr {round($region_port_margin * $dbu)}]
set reach_left [expr {$region_left - round([dict get $logic_band_reach west] * $dbu)}]
set reach_right [expr {$region_right + round([dict get $logic_band_reach east] * $dbu)}]
set region_boxes [dict create \
    logic [list $region_left [expr {[$core yMin] + $port_margin}] $region_right [expr {[$core yMax] - $port_margin}]] \
    west [list [expr {[$core xMin] + $port_margin}] $region_bottom $reach_left $region_top] \
    east [list $reach_right $region_bottom [$core xMax] $region_top]]
set region_units [dict create]
dict for {name units} $unit_regions {
    if {![dict exists $region_boxes $name]} { fail "unit region $name has no box" }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[dict get $region_boxes $name]
    if {$name eq "logic" && $reach_left < $region_left} {
        odb::dbBox_create $region $reach_left $region_bottom $region_left $region_top
    }
    if {$name eq "logic" && $reach_right > $region_right} {
        odb::dbBox_create $region $region_right $region_bottom $reach_right $region_top
    }
    set group [odb::dbGroup_create $region $name]
    foreach unit $units { dict set region_units $unit [list $group 0] }
}
proc unit_of {inst} {
    if {[regexp {^([^.]+)\.} [$inst getName] -> unit] && [dict exists $::region_units $unit]} { return $unit }
    return ""
}
set top_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of $inst]
    if {$unit eq ""} {
        lappend top_cells $inst
        continue
    }
    lassign [dict get $region_units $unit] group count
    $group addInst $inst
    dict set region_units $unit [list $group [incr count]]
}
# a cell of the top joins the region whose units its nets reach most, the
# logic column where they reach none
set joined [dict create]
foreach inst $top_cells {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}} continue
        foreach other [$net getITerms] {
            set unit [unit_of [$other getInst]]
            if {$unit ne ""} { dict incr votes [[lindex [dict get $region_units $unit] 0] getName] }
        }
    }
    set best logic
    dict for {name count} $votes {
        if {![dict exists $votes $best] || $count > [dict get $votes $best]} { set best $name }
    }
    [$block findGroup $best] addInst $inst
    dict incr joined $best
}
dict for {name count} $joined { puts "floorplan: $count cells of the top in region $name" }
dict for {unit entry} $region_units {
    lassign $entry group count
    if {!$count} { fail "unit $unit has no cells for its region" }
    puts "floorplan: $count cells of $unit in region [$group getName]"
}


check_supplies
save_stage 2_floorplan
