set build $::env(BUILD)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
source flow/settings.tcl
source $build/tech/tech.tcl
source flow/checks.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
file mkdir $build/reports

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $tech_cell_lef
foreach lef $tech_macro_lefs { read_lef $lef }

# The platform's technology LEF gives cuts no resistance, so extraction
# takes the kit's own values from the database.
source $build/tech/cuts.tcl
dict for {cut ohms} $tech_cut_resistance { [[ord::get_db_tech] findLayer $cut] setResistance $ohms }

# corners
# Placement repairs setup at the slow corner alone. Stages from the clock
# tree on set corners to {slow fast} before this file, for hold. The macros
# have a typical view only, which serves both under two library names.
if {![info exists corners]} { set corners slow }
set corner_libraries [dict create \
    slow [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$tech_macro_liberty] \
    fast [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$tech_macro_liberty_fast]]
set corner_rc {slow max fast min}
define_corners {*}$corners
foreach corner $corners {
    foreach library [dict get $corner_libraries $corner] { read_liberty -corner $corner $library }
}

# Estimates take the layer RC fitted to extraction of this block. The
# technology files set it for every corner at once, so each command is
# repeated here with its own corner.
proc set_corner_rc {{folder ""}} {
    if {$folder eq ""} { set folder $::build/tech }
    foreach corner $::corners {
        set file [open $folder/rc_[dict get $::corner_rc $corner].tcl]
        foreach command [split [read $file] "\n"] {
            if {[regexp {^set_(layer|wire)_rc } $command]} { {*}$command -corner $corner }
        }
        close $file
    }
}

# Estimates from the global route foretell extraction from the rules, with
# the fit's factors. The rules hold for every corner at once, so setup is
# repaired and timed on the slow corner's rules and hold on the fast
# corner's. set_corner_rc ends them.
proc set_forecast {corner {folder ""}} {
    if {$folder eq ""} { set folder $::build/tech }
    forecast_wires $folder/rules_[dict get $::corner_rc $corner].calibre
}

# extraction with the PDK's rules of each corner's own RC, and timing with
# those parasitics alone
proc extract_corners {prefix} {
    foreach corner $::corners {
        set rules $::kit/../libs.tech/openlane/rules.openrcx.sky130A.[dict get $::corner_rc $corner].calibre
        extract_parasitics -ext_model_file $rules
        write_spef ${prefix}_$corner.spef
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# masters of type BLOCK in the design, and their instances for the timer
proc macro_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
    }
    return [lsort -unique $masters]
}

proc macro_cells {} {
    set cells {}
    foreach master [macro_masters] { lappend cells {*}[get_cells -filter "ref_name == $master" *] }
    return $cells
}

# The strip's layout from the placed macros, in database units: the macro
# columns as {left right} pairs from west to east, the logic column between
# column logic_column_after - 1 and logic_column_after, and the band between
# the macro rows.
proc strip_geometry {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set columns {}
    set band_bottom [$core yMin]
    set band_top [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict set columns [$box xMin] [$box xMax]
        if {[$box yMin] == [$core yMin]} {
            set band_bottom [expr {max($band_bottom, [$box yMax])}]
        } else {
            set band_top [expr {min($band_top, [$box yMin])}]
        }
    }
    set spans {}
    foreach left [lsort -integer [dict keys $columns]] { lappend spans [list $left [dict get $columns $left]] }
    if {[llength $spans] <= $::logic_column_after} { fail "the design has [llength $spans] macro columns" }
    set logic [list [lindex $spans $::logic_column_after-1 1] [lindex $spans $::logic_column_after 0]]
    return [dict create columns $spans logic $logic band [list $band_bottom $band_top]]
}

# The unit regions hold their units through global placement. The
# legalizer's check closes every region to cells of no region, the taps
# among them, and repair adds buffers of no region, so the regions go once
# the units stand in them; later stages move cells only locally.
proc release_unit_regions {} {
    set block [ord::get_db_block]
    set released 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr released
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
    puts "unit regions: released $released cells"
}

# A tie cell beside some cells breaks the PDK's npc.2 spacing, so every
# legalization keeps a site free on either side of it.
proc load_stage {name {constraints constraints/flow.sdc}} {
    read_db $::build/$name.odb
    read_sdc $constraints
    set_corner_rc
    set_dont_use $::tech_dont_use
    set_placement_padding -masters $::tech_tie_cell -left 1 -right 1
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_sdc $::build/$name.sdc
    write_verilog $::build/$name.v
}

# Hold repair would rather shrink an input port's buffer than add delay
# behind it, and a shrunk buffer on a long scan input cost 0.93 ns of setup
# in shift. The port buffers keep the size that setup repair gave them.
proc repair_hold {margin} {
    set buffers {}
    foreach port [get_ports -filter "direction == input"] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property [get_property $cell liberty_cell] is_buffer]} { lappend buffers $cell }
        }
    }
    set_dont_touch $buffers
    repair_timing -hold -hold_margin $margin
    unset_dont_touch $buffers
    puts "hold repair: [llength $buffers] input port buffers kept"
}

# setup slack of every endpoint at the slow corner
proc write_setup_slacks {path} {
    set slacks [dict create]
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        if {[$end check_role] ne "setup"} { continue }
        set name [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
    }
    if {[dict size $slacks] == 0} { error "no setup endpoints for $path" }
    set file [open $path w]
    puts $file "endpoint\tslack_ns"
    dict for {name slack} $slacks { puts $file [format "%s\t%.4f" $name $slack] }
    close $file
    return [dict size $slacks]
}

# setup slack by clock, worst paths and hold
proc report_stage_timing {name} {
    set report [open $::build/reports/${name}_timing.rpt w]
    foreach clock [get_clocks *] {
        set clock_name [get_property $clock name]
        set ends [find_timing_paths -path_delay max -path_group $clock_name -group_path_count 100000 \
            -endpoint_path_count 1]
        set worst ""
        set total 0.0
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
        set line [format "%-10s setup WNS %8.3f ns  TNS %9.3f ns  endpoints %d" $clock_name \
            [expr {$worst eq "" ? 0 : $worst}] $total [llength $ends]]
        puts $report $line
        puts "$name: $line"
    }
    set line [format "worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report $line
    puts "$name: $line"
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            set setup [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
            set hold [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
            set line [format "%-10s worst setup %8.3f ns  worst hold %8.3f ns" $corner \
                [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]]]
            puts $report $line
            puts "$name: $line"
        }
    }
    close $report
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
        >> $::build/reports/${name}_timing.rpt
}
