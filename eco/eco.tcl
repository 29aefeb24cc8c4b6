set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
set base $::env(ECO_BASE)
source $::env(ECO_EDITS)

# Down-sizing takes base gates with at least this setup slack at 10 ns, and
# gives back the ECO's added area and this much more, so that the routed
# utilization ends below the start's.
set eco_downsize_slack 0.4
set eco_area_reserve 400.0
# A down-sized gate must keep this much slack at 10 ns on every path through
# it, since the flow reads the register read select about 0.28 ns better
# than sign-off.
set eco_downsize_keep 0.5

read_db $base/9_final.odb
read_sdc $eco_constraints
set_corner_rc
set_dont_use $tech_dont_use
set_placement_padding -masters $tech_tie_cell -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc std_area {} {
    set area 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / double($::dbu * $::dbu)}]
}

# base state
# The start cells with their places and masters, for the record of what the
# ECO moved, resized and removed.
set start_cells {}
set start_names {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
    if {[[$inst getMaster] getType] ne "CORE"} continue
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
set start_area [std_area]

global_route -start_incremental
set touched {}

# Some base nets are held by dont_touch; the patch may still join them, and
# the hold is put back after routing.
set held_nets {}
proc attach {iterm net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::held_nets [$net getName] 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        dict set ::held_nets [$old getName] 1
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Names from the netlists keep their bus brackets escaped in the database,
# as the base's own do.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# nets of the patch
# A net of the resynthesized netlist is a base net where the two carry the
# same values, the base net through a new inverter where they are opposite,
# or a new net.
set net_map {}
foreach {name source} $eco_base_nets { dict set net_map $name $source }
set new_nets {}
set inverters {}
set ties {}
set added_cells {}

proc eco_net {name} {
    global block db net_map new_nets inverters ties added_cells tech_tie_cell touched
    if {[dict exists $new_nets $name]} { return [dict get $new_nets $name] }
    set source [expr {[dict exists $net_map $name] ? [dict get $net_map $name] : ""}]
    if {$source in {1'b0 1'b1}} {
        if {![dict exists $ties $source]} {
            set tie [odb::dbInst_create $block [$db findMaster $tech_tie_cell] eco_tie_[llength [dict keys $ties]]]
            set net [odb::dbNet_create $block eco_tie_[string index $source end]]
            [$tie findITerm [expr {$source eq "1'b1" ? "HI" : "LO"}]] connect $net
            lappend added_cells $tie
            dict set ties $source $net
        }
        set net [dict get $ties $source]
    } elseif {[string index $source 0] eq "!"} {
        set base_net [$block findNet [string range $source 1 end]]
        if {$base_net eq "NULL"} { fail "patch names base net [string range $source 1 end], which is missing" }
        if {![dict exists $inverters $source]} {
            set index [dict size $inverters]
            set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] eco_inv_$index]
            set net [odb::dbNet_create $block eco_inv_net_$index]
            attach [$inverter findITerm A] $base_net
            attach [$inverter findITerm Y] $net
            lappend added_cells $inverter
            lappend touched [$base_net getName]
            dict set inverters $source $net
        }
        set net [dict get $inverters $source]
    } elseif {$source ne ""} {
        set net [$block findNet $source]
        if {$net eq "NULL"} { fail "patch names base net $source, which is missing" }
    } elseif {[string index $name 0] ne "_" && [$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block [escaped $name]]
    } else {
        set net [odb::dbNet_create $block eco_net_[dict size $new_nets]]
    }
    dict set new_nets $name $net
    lappend touched [$net getName]
    return $net
}

# cone cells
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_$name]
    if {$inst eq "NULL"} { fail "can't create eco_$name of $master" }
    foreach {pin net} $pins { attach [$inst findITerm $pin] [eco_net $net] }
    lappend added_cells $inst
}

# new registers, as scan flops; their clock joins a leaf later
set scan_enable [[$block findBTerm scan_en] getNet]
set new_registers {}
foreach register $eco_registers {
    lassign $register name master pins clock
    if {![dict exists $tech_scan_pairs $master]} { fail "new register $name is a $master, which has no scan twin" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $tech_scan_pairs $master]] [escaped $name]]
    foreach {pin net} $pins {
        if {$pin eq "CLK"} continue
        attach [$inst findITerm $pin] [eco_net $net]
    }
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} { fail "clock net $clock of $name is missing" }
    attach [$inst findITerm CLK] $clock_net
    attach [$inst findITerm SCE] $scan_enable
    lappend added_cells $inst
    lappend new_registers $inst
}

# changed registers and clock gates take their inputs from the patch
set changed_pins 0
foreach register $eco_changed {
    lassign $register name pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "changed register $name is missing" }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm isOutputSignal]} continue
        set target [eco_net $net]
        set current [$iterm getNet]
        if {$current eq $target} continue
        if {$current ne "NULL"} { lappend touched [$current getName] }
        attach $iterm $target
        incr changed_pins
    }
}

# sweep
# Base gates left driving nothing go, and then those that fed only them.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return 1
}
set added_names {}
foreach inst $added_cells { dict set added_names [$inst getName] 1 }
set removed_cells {}
set swept_area 0.0
set candidates {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { foreach iterm [$net getITerms] { lappend candidates [$iterm getInst] } }
}
while {[llength $candidates]} {
    set next {}
    foreach inst [lsort -unique $candidates] {
        if {[catch {$inst getName} name]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} continue
        if {[dict exists $added_names $name]} continue
        if {[lsearch -exact $tech_clock_buffers [$master getName]] >= 0 || [$master getName] eq $tech_tie_cell} continue
        if {![drives_nothing $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        lappend removed_cells $name
        set swept_area [expr {$swept_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
        foreach net $inputs {
            lappend touched [$net getName]
            foreach iterm [$net getITerms] { lappend next [$iterm getInst] }
        }
    }
    set candidates $next
}
set patched_area [std_area]
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] swept, $changed_pins pins reconnected"

# leaves
# A new flop's clock joins the nearest leaf net below its gate or port, and
# its reset the nearest buffered copy of its reset net, so no tree is
# rebuilt and none of its nets gains a long branch.
proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] u v
    return [expr {abs($x - $u) + abs($y - $v)}]
}

proc buffered_copies {net pattern} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp $pattern [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

proc nearest_copy {inst net pattern pin {limit 0}} {
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net $pattern] {
        if {$limit && [dict exists $::leaf_use [$copy getName]] && [dict get $::leaf_use [$copy getName]] >= $limit} continue
        set sinks 0
        set driver ""
        foreach iterm [$copy getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[[$iterm getMTerm] getName] eq $pin} { incr sinks }
        }
        if {!$sinks || $driver eq ""} continue
        set d [distance $inst $driver]
        if {$best_distance eq "" || $d < $best_distance} {
            set best $copy
            set best_distance $d
        }
    }
    return $best
}

set clock_buffer_pattern {__clk(buf|inv)_}
set buffer_pattern {__(buf|clkbuf)_}

# Every start cell is locked around a placement step, whatever its status,
# and gets that status back after it.
proc lock_base {} {
    set ::locked {}
    foreach inst [$::block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED LOCKED} || ![dict exists $::start_names [$inst getName]]} continue
        lappend ::locked [list $inst $status]
        $inst setPlacementStatus LOCKED
    }
}
proc unlock_base {} {
    foreach entry $::locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

# placement
# New cells start at the mean place of the drivers of their inputs and the
# loads of their outputs, new cells repeatedly. The placer then spreads them
# for wire length from there, with every base cell locked, and the
# legalization that follows moves new cells only.
proc neighbour_mean {inst} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
            if {$input ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    if {$count == 0} { return "" }
    return [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added_cells {
        set place [neighbour_mean $inst]
        if {$place eq ""} continue
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added_cells {
    if {[$inst getPlacementStatus] eq "NONE"} { fail "new cell [$inst getName] has no placed neighbour" }
}
set leaf_use {}
# A new flip-flop stands at the driver of the nearest leaf of its clock
# that has fewer than six new sinks,
# held there while the placer spreads the gates, so that its clock wire is
# short.
foreach inst $new_registers {
    set leaf [nearest_copy $inst [[$inst findITerm CLK] getNet] $clock_buffer_pattern CLK 6]
    dict incr leaf_use [$leaf getName]
    attach [$inst findITerm CLK] $leaf
    lappend touched [$leaf getName]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { $inst setLocation {*}[[$iterm getInst] getLocation] }
    }
    $inst setPlacementStatus LOCKED
}
lock_base
global_placement -incremental -skip_io -density 0.6
foreach inst $new_registers { $inst setPlacementStatus PLACED }
detailed_placement
unlock_base
check_placement -verbose

# leaves
foreach inst $new_registers {
    foreach {pin pattern} [list RESET_B $buffer_pattern SET_B $buffer_pattern] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [nearest_copy $inst [$iterm getNet] $pattern $pin]
        attach $iterm $net
        lappend touched [$net getName]
    }
}

# scan
# A new flop goes into the chain that is shortest at that point, in front of
# the nearest core_clk flop whose chain neighbour before it is a core_clk
# flop too and neither is a synchronizer stage. It takes over that flop's scan
# input and its scan enable net.
set chains {}
set domain {}
set chain -1
set file [open $base/reports/3_scan_chains.rpt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain ([0-9]+)$} $line -> chain]} {
        dict set chains $chain {}
        set previous ""
        set domain core_clk
        continue
    }
    if {[regexp {^  lockup (\S+) (\S+)$} $line -> latch domain]} {
        dict lappend chains $chain [list lockup $latch $domain]
        set previous ""
        continue
    }
    if {[regexp {^  (\S+)$} $line -> escaped]} {
        set name [string map {\\ ""} $escaped]
        set usable [expr {$domain eq "core_clk" && $previous ne "" \
            && ![regexp $sync_stage_pattern $name] && ![regexp $sync_stage_pattern $previous]}]
        dict lappend chains $chain [list flop $name $usable]
        set previous $name
        continue
    }
    if {[string trim $line] ne ""} { fail "unparsed chain report line: $line" }
}
close $file
if {[dict size $chains] != 8} { fail "the base chain report has [dict size $chains] chains" }

proc chain_length {entries} {
    set count 0
    foreach entry $entries { if {[lindex $entry 0] eq "flop"} { incr count } }
    return $count
}

foreach inst $new_registers {
    set shortest ""
    dict for {chain entries} $chains {
        if {$shortest eq "" || [chain_length $entries] < [chain_length [dict get $chains $shortest]]} {
            set shortest $chain
        }
    }
    set entries [dict get $chains $shortest]
    set best ""
    set best_distance ""
    for {set index 0} {$index < [llength $entries]} {incr index} {
        lassign [lindex $entries $index] kind name usable
        if {$kind ne "flop" || !$usable} continue
        set flop [$block findInst $name]
        if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} continue
        set d [distance $inst $flop]
        if {$best_distance eq "" || $d < $best_distance} {
            set best $index
            set best_distance $d
        }
    }
    if {$best eq ""} { fail "chain $shortest has no place for [$inst getName]" }
    set next [$block findInst [lindex [lindex $entries $best] 1]]
    set scan_in [[$next findITerm SCD] getNet]
    set enable [[$next findITerm SCE] getNet]
    attach [$next findITerm SCD] [[$inst findITerm Q] getNet]
    attach [$inst findITerm SCD] $scan_in
    attach [$inst findITerm SCE] $enable
    lappend touched [$scan_in getName] [[[$inst findITerm Q] getNet] getName] [$enable getName]
    # the next flop stays usable, with the new one as its neighbour
    dict set chains $shortest [linsert $entries $best [list flop [string map {\\ ""} [$inst getName]] 0]]
    puts [format "scan: %s into chain %s before %s, %.1f um away" [$inst getName] $shortest [$next getName] \
        [expr {$best_distance / double($dbu)}]]
}
set file [open $build/reports/3_scan_chains.rpt w]
dict for {chain entries} $chains {
    puts $file "chain $chain"
    foreach entry $entries {
        lassign $entry kind name third
        if {$kind eq "lockup"} {
            puts $file "  lockup $name $third"
        } else {
            puts $file "  [string map {[ \\[ ] \\]} $name]"
        }
    }
}
close $file
set lengths {}
dict for {chain entries} $chains { lappend lengths [chain_length $entries] }
puts "scan: chain lengths $lengths"

# routing of the touched nets
global_connect
# The incremental global route takes the wires off every net whose pins
# changed, and the detailed route wires those nets again.
set touched [lsort -unique $touched]
set rerouted [llength $touched]
global_route -end_incremental
detailed_route -output_drc $build/reports/8_eco_patch_drc.rpt -verbose 1
dict for {name _} $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
puts "eco: $rerouted nets routed again"

write_db $build/8_eco_patch.odb

# repair on extracted wires
# Base cells keep their masters and places here, so repair sizes new cells
# and buffers only the nets of the patch.
extract_corners $build/8_eco_patch
report_stage_timing 8_eco_patch
set base_cells {}
foreach inst [$block getInsts] {
    # cells that the flow holds already, such as the reset tree, stay held
    if {[[$inst getMaster] getType] eq "CORE" && [dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend base_cells [$inst getName]
    }
}
set_dont_touch [get_cells $base_cells]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [lindex $eco_setup_margins end]
repair_hold $eco_hold_margin
unset_dont_touch [get_cells $base_cells]

# Repair's trial swaps keep a cell's centre, and a swap taken back can leave
# a base cell a site off its place; such cells go back to their start.
set put_back 0
dict for {name start} $start_cells {
    lassign $start location master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] eq $location} continue
    if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [$db findMaster $master] }
    $inst setLocation {*}$location
    incr put_back
}
puts "eco: $put_back base cells put back at their start"

# area given back
# Base gates and scan flip-flops whose output has slack to spare at 10 ns
# are sized down in place to the smallest narrower drive, the roomiest first, until the ECO has given back the
# area that it added. The smaller cell is no wider and keeps its origin, so
# it stays legal between its locked neighbours; only its nets are routed
# again. Clock cells, held cells, latches and outputs of more than sixteen
# loads are left alone. A batch that leaves setup below the stage's margin,
# or below the slack before it where that is lower, that leaves a down-sized
# gate with less than eco_downsize_keep on a path through it, or that adds a
# slew or capacitance violation, is put back.
set before_recovery [std_area]

# buffers and inverters that lead to a clock pin, tied ones too, count as
# clock tree and keep their size
set clock_cells {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK CLK_N clk0 clk1}} continue
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
            if {$driver eq "" || [dict exists $clock_cells [$driver getName]]} break
            if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal)} [[$driver getMaster] getName]]} break
            dict set clock_cells [$driver getName] 1
            set net ""
            foreach other [$driver getITerms] { if {[$other isInputSignal]} { set net [$other getNet] } }
            if {$net eq ""} break
        }
    }
}
puts "eco: [dict size $clock_cells] buffers and inverters lead to clock pins"
set needed [expr {$before_recovery - $start_area + $eco_area_reserve}]
set candidates {}
foreach name $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $clock_cells $name]} continue
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match *__sdf* [$master getName]]} continue
    if {[lsearch -exact $tech_clock_buffers [$master getName]] >= 0} continue
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> family drive]} continue
    set smaller ""
    foreach step {0 1 2 3 4 6 8} {
        if {$step >= $drive} continue
        set other [$db findMaster ${family}_$step]
        if {$other eq "NULL" || [lsearch -exact $tech_dont_use [$other getName]] >= 0} continue
        if {[$other getWidth] >= [$master getWidth]} continue
        set smaller $other
        break
    }
    if {$smaller eq ""} continue
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    }
    if {$output eq "" || [[$output getNet] getSigType] ne "SIGNAL" || [llength [[$output getNet] getITerms]] > 17} continue
    set slack [get_property [get_pins "$name/[[$output getMTerm] getName]"] slack_max]
    if {$slack eq "" || $slack < $eco_downsize_slack} continue
    set saved [expr {([$master getWidth] - [$smaller getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    if {$saved <= 0} continue
    lappend candidates [list $slack $name [$master getName] [$smaller getName] $saved]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
set given_back 0.0
set downsized {}
set downsized_sorted {}
set floor [expr {min([lindex $eco_setup_margins end], [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set potential 0.0
foreach entry $candidates { set potential [expr {$potential + [lindex $entry 4]}] }

# batches of 25, each candidate of a batch that fails tried alone
proc try_sizes {entries} {
    foreach entry $entries {
        lassign $entry slack name from to saved
        [$::block findInst $name] swapMaster [$::db findMaster $to]
    }
    set kept 1
    foreach entry $entries {
        set name [lindex $entry 1]
        set inst [$::block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set slack [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] slack_max]
            if {$slack ne "" && $slack < $::eco_downsize_keep} { set kept 0 }
        }
    }
    if {$kept && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $::floor
        && [sta::max_slew_violation_count] <= $::slew_violations
        && [sta::max_capacitance_violation_count] <= $::cap_violations} { return 1 }
    foreach entry $entries {
        lassign $entry slack name from to saved
        [$::block findInst $name] swapMaster [$::db findMaster $from]
    }
    return 0
}
set index 0
set refused 0
while {$given_back < $needed && $index < [llength $candidates]} {
    set batch [lrange $candidates $index [expr {$index + 24}]]
    incr index 25
    if {[try_sizes $batch]} {
        set accepted $batch
    } else {
        set accepted {}
        foreach entry $batch {
            if {[try_sizes [list $entry]]} { lappend accepted $entry } else { incr refused }
        }
    }
    foreach entry $accepted {
        lassign $entry slack name from to saved
        set given_back [expr {$given_back + $saved}]
        lappend downsized $name
    }
}
set downsized_sorted [lsort $downsized]
puts [format "eco: setup floor %.3f ns, %d down-sizings refused, %.2f um2 within reach" $floor $refused $potential]
puts [format "eco: %d of %d candidates sized down, %.2f um2 given back against %.2f needed" \
    [llength $downsized] [llength $candidates] $given_back $needed]

# The flow reads the register read select about 0.28 ns better than
# sign-off, so paths that down-sizing brought near the floor are repaired
# back to the stage's full margin by sizing the down-sized cells alone, and
# the slew and load limits by buffers on the nets of any cell; every other
# base cell is held. A cell that comes out wider than at the start, or off
# its place, gets its start master and place back.
set held {}
foreach name $base_cells {
    if {[lsearch -exact -sorted $downsized_sorted $name] < 0 && [$block findInst $name] ne "NULL"} { lappend held $name }
}
set_dont_touch [get_cells $held]
repair_timing -setup -sequence size -setup_margin [lindex $eco_setup_margins 0]
repair_design -slew_margin 5 -cap_margin 5
unset_dont_touch [get_cells $held]
set put_back 0
dict for {name start} $start_cells {
    lassign $start location master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set start_master [$db findMaster $master]
    if {[$inst getLocation] eq $location && [[$inst getMaster] getWidth] <= [$start_master getWidth]} continue
    $inst swapMaster $start_master
    $inst setLocation {*}$location
    incr put_back
}
puts "eco: $put_back resized base cells put back at their start master and place"
set given_back [expr {$before_recovery - [std_area]}]

lock_base
detailed_placement
unlock_base
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build/reports/8_eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/8_eco_antennas.rpt]

# fill
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

# record
# cells against the start: added, removed, resized and moved, with areas
set moved {}
set resized 0
set removed 0
set kept 0
dict for {name start} $start_cells {
    lassign $start location master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match FILLER_* $name]} { incr removed }
        continue
    }
    incr kept
    if {[$inst getLocation] ne $location} { lappend moved $name }
    if {[[$inst getMaster] getName] ne $master} { incr resized }
}
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $start_cells [$inst getName]]} { incr added }
}
set final_area [std_area]
set report [open $build/reports/8_eco_record.rpt w]
puts $report [format "cone cells of the patch      %6d" [llength $eco_cells]]
puts $report [format "new registers                %6d" [llength $eco_registers]]
puts $report [format "changed registers and gates  %6d" [llength $eco_changed]]
puts $report [format "cells added                  %6d" $added]
puts $report [format "cells removed (swept)        %6d" $removed]
puts $report [format "cells resized                %6d" $resized]
puts $report [format "cells moved                  %6d" [llength $moved]]
puts $report [format "nets routed again            %6d" $rerouted]
puts $report [format "cell area at the start       %12.2f um2" $start_area]
puts $report [format "area swept                   %12.2f um2" $swept_area]
puts $report [format "area added by the patch      %12.2f um2" [expr {$patched_area - $start_area + $swept_area}]]
puts $report [format "area added by repair         %12.2f um2" [expr {$before_recovery - $patched_area}]]
puts $report [format "area given back by sizing    %12.2f um2" $given_back]
puts $report [format "net area                     %12.2f um2" [expr {$final_area - $start_area}]]
puts $report [format "antenna violations           %6d" $antennas]
foreach name [lrange $moved 0 19] { puts $report "moved $name" }
foreach name $removed_cells { puts $report "swept $name" }
foreach inst $new_registers { puts $report "new register [$inst getName] clock [[[$inst findITerm CLK] getNet] getName]" }
close $report

check_constraints
check_supplies
save_stage 8_eco
puts "eco: $added cells added, $removed removed, $resized resized, [llength $moved] moved, net area [format %.2f [expr {$final_area - $start_area}]] um2"
