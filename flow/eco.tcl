set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl

# settings of this stage alone, kept here so that a change to them redoes
# this stage and those after it, not the whole layout
# The ECO repairs against the 100 MHz grade's own 10 ns core period, which
# the earlier stages, aiming at 10.5 ns, leave with little slack. The flow's
# extraction takes the same rules and cut resistance as sign-off, but read
# the register read path 0.28 ns more optimistic on its long wires (build
# V105: +0.31 ns against sign-off's +0.034 ns), so the last round keeps
# 0.3 ns, and the first 0.5 ns, because the nets that it touches are routed
# again and can come out longer.
set eco_constraints constraints/flow_grade.sdc
set eco_setup_margins {0.5 0.3}
set eco_hold_margin 0.0
# Sign-off's extraction read a repair buffer's load 1.1% over its limit and
# four pins' slew 0.7% over after this stage's repair, which had met both on
# its own extraction (build T2), so slew and load keep a tenth in hand.
set eco_slew_margin 10
set eco_cap_margin 10
# Each round's detailed route can draw the nets that its repair touched
# longer than its global route foretold, in the crowded band most: build V1
# ended with a buffer driving 357 fF against 199 fF, and 3.1 ns of slew, and
# a third round (V2) still left pins at 2.16 ns. Sizing a driver up leaves its
# net's route as it was, so the close-out below extracts, sizes up the
# driver of every net within eco_limit_margin percent of a slew or load
# limit, and routes again, up to eco_electrical_passes times. A driver that
# is already at its largest drive gets a buffer halfway to its loads (build
# C1: a 16-drive buffer whose 256 um connection was routed with 381 fF of
# wire).
set eco_limit_margin 5
# A split net's first half can itself come out long (build A2: 2.1 ns at the
# new buffer after the fourth pass), so the close-out has passes to spare.
set eco_electrical_passes 6
set eco_split_buffer sky130_fd_sc_hd__buf_8

load_stage 7_route $eco_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# read data register
# Sign-off's extraction reads the long nets into the register read data about
# 0.25 ns slower than this stage's own (build R5: +0.201 ns at sign-off where
# the stage read +0.443 ns), and no other endpoint under 0.5 ns differs by
# more than 0.18 ns. Its paths are repaired with that much more in hand.
set read_data_margin 0.25
set read_data_clocks [get_pins -hierarchical {u_bridge.rdata_q*/CLK}]
if {[llength $read_data_clocks] != 32} { fail "eco: [llength $read_data_clocks] read data clock pins, 32 expected" }
# the core clock's own setup uncertainty is the specification's 0.4 ns
set_clock_uncertainty -setup [expr {0.4 + $read_data_margin}] $read_data_clocks

# repair on extracted wires
# Each round repairs slew, setup and hold on the extracted routed wires.
# Cells that it leaves alone are locked, so only new and resized cells
# move, and only the nets that it touches are routed again.
set round 0
foreach margin $eco_setup_margins {
    incr round
    extract_corners $build/8_eco_round$round
    remove_fillers
    set unchanged {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set unchanged [$inst getName] [$inst getMaster] }
    }
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $margin
    repair_hold $eco_hold_margin
    write_setup_slacks $build/reports/8_eco_round${round}_slack.tsv
    set locked {}
    dict for {name master} $unchanged {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getMaster] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build/reports/8_eco_drc.rpt -verbose 1

    # fill
    filler_placement $tech_fill_cells
    global_connect
    check_placement -verbose
}

# electrical close-out
# Drivers of nets within eco_limit_margin percent of a slew or load limit,
# from the extracted wires. The limit reports list pins worst slack first;
# the list is read until its slack passes the margin of the largest limit.
proc near_limit_drivers {margin} {
    set drivers {}
    set unfixed {}
    foreach check {max_slew max_capacitance} {
        set count 2000
        while 1 {
            with_output_to_variable text { report_check_types -$check -max_count $count -digits 4 }
            set read 0
            set last ""
            set largest 0.0
            set found {}
            foreach line [split $text "\n"] {
                if {![string match "*(VIOLATED)" $line] && ![string match "*(MET)" $line]} continue
                if {![regexp {^(\S+)/(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name pin limit value slack]} {
                    fail "eco: unparsed limit line: $line"
                }
                incr read
                set last $slack
                if {$limit > $largest} { set largest $limit }
                if {$slack >= $limit * $margin / 100.0} continue
                lappend found $name $pin
            }
            if {$read < $count || ($last ne "" && $last >= $largest * $margin / 100.0)} break
            set count [expr {$count * 2}]
        }
        foreach {name pin} $found {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
            if {$inst eq "NULL"} { fail "eco: limit pin $name/$pin, which the database lacks" }
            # macro pins with the kit's 0.04 ns limit are sign-off's macro pins
            if {[[$inst getMaster] isBlock]} continue
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "eco: limit pin $name/$pin has no net" }
            set net [$iterm getNet]
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set driver [$term getInst]
                if {[[$driver getMaster] isBlock] || [$driver isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
                    dict set unfixed [$net getName] $check
                } else {
                    dict set drivers [$driver getName] $check
                }
            }
        }
    }
    return [list $drivers $unfixed]
}

# the next drive of the same cell that synthesis may use
proc bigger_master {inst} {
    set master [$inst getMaster]
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} { return "" }
    foreach step {1 2 4 6 8 12 16} {
        if {$step <= $drive} continue
        set bigger [[ord::get_db] findMaster ${family}_$step]
        if {$bigger eq "NULL" || [lsearch -exact $::tech_dont_use [$bigger getName]] >= 0} continue
        return $bigger
    }
    return ""
}

set pass 0
set sized_total 0
set last_misses -1
while 1 {
    extract_corners $build/8_eco_electrical[expr {$pass + 1}]
    lassign [near_limit_drivers $eco_limit_margin] drivers unfixed
    set last_misses [dict size $drivers]
    puts "eco: electrical pass [expr {$pass + 1}]: [dict size $drivers] drivers within $eco_limit_margin% of a limit, [dict size $unfixed] nets driven by macros, held or clock cells"
    dict for {net check} $unfixed { puts "eco:   not sized: $net ($check)" }
    if {[dict size $drivers] == 0 || $pass >= $eco_electrical_passes} break
    incr pass
    remove_fillers
    global_route -start_incremental
    set sized {}
    set split 0
    dict for {name check} $drivers {
        set inst [$block findInst $name]
        set bigger [bigger_master $inst]
        if {$bigger ne ""} {
            $inst swapMaster $bigger
            lappend sized $inst
            continue
        }
        # A driver at its largest drive, whose net's wire is the miss: a
        # buffer halfway to its loads halves the wire that each drives.
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set net [$term getNet]
            lassign [$inst getLocation] x y
            set loads 0
            set sum_x 0
            set sum_y 0
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                lassign [[$load getInst] getLocation] lx ly
                incr loads
                incr sum_x $lx
                incr sum_y $ly
            }
            if {$loads == 0} continue
            set dbu [$block getDbUnitsPerMicron]
            set at [list [expr {($x + $sum_x / $loads) / 2.0 / $dbu}] [expr {($y + $sum_y / $loads) / 2.0 / $dbu}]]
            set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $eco_split_buffer \
                -location $at -buffer_name eco_split -net_name eco_split]
            if {[catch {get_full_name $buffer} buffer_name]} { set buffer_name [$buffer getName] }
            lappend sized [$block findInst $buffer_name]
            incr split
            puts "eco:   net [$net getName] of $name ([[$inst getMaster] getName], $check) split at $at um"
        }
    }
    puts "eco: electrical pass $pass: [expr {[llength $sized] - $split}] drivers sized up, $split nets split"
    incr sized_total [llength $sized]
    if {[llength $sized] == 0} {
        global_route -end_incremental
        filler_placement $tech_fill_cells
        global_connect
        break
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $build/reports/8_eco_drc.rpt -verbose 1
    filler_placement $tech_fill_cells
    global_connect
    check_placement -verbose
}
puts "eco: electrical close-out: $pass passes, $sized_total drivers sized up or nets split, $last_misses left within $eco_limit_margin% of a limit"
set antennas [check_antennas -report_file $build/reports/8_eco_antennas.rpt]

check_constraints
check_supplies
save_stage 8_eco
puts "eco: $round rounds, $antennas antenna violations"
