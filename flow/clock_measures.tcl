# What the clock tree costs on a saved layout (MEASURE_STAGE), for the
# comparison of layouts: the mean insertion of the core clock at ss (the
# stage's clock report gives it too), the OCV cost of the 100 worst setup
# endpoints at ss (the slack that the timing derates take, as each
# endpoint's slack with the derates less its slack without them), and the
# hold buffers that repair added. The routed stages are timed on their
# extraction, the others on their estimates.
set corners slow
set clock_tree_built 1
source flow/load.tcl
source flow/clock_report.tcl
set stage $::env(MEASURE_STAGE)
load_stage $stage
if {[file exists $build/${stage}_slow.spef]} {
    read_spef $build/${stage}_slow.spef
    set wires extracted
} elseif {[string match 6_* $stage]} {
    set_forecast slow
    estimate_parasitics -global_routing
    set wires "global route"
} else {
    estimate_parasitics -placement
    set wires placement
}
set block [ord::get_db_block]

# insertion
set clock [get_clocks core_clk]
set sum 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == 1" *] -filter "is_clock == 1"] {
    set arrival [clock_arrival $pin slow core_clk]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
if {!$count} { fail "clock measures: no register clock pin of core_clk" }
set insertion [expr {$sum / $count}]

# OCV cost
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
set pins {}
set derated {}
foreach end $ends {
    if {[$end check_role] ne "setup"} continue
    lappend pins [$end pin]
    lappend derated [sta::time_sta_ui [$end slack]]
    if {[llength $pins] == 100} break
}
if {[llength $pins] < 100} { fail "clock measures: [llength $pins] setup endpoints, not 100" }
unset_timing_derate
set costs {}
foreach pin $pins slack $derated {
    set plain [get_property $pin slack_max]
    if {![string is double -strict $plain]} { fail "clock measures: no slack at [get_full_name $pin]" }
    lappend costs [expr {$plain - $slack}]
}
set mean_cost [expr {[tcl::mathop::+ {*}$costs] / [llength $costs]}]
set max_cost [tcl::mathfunc::max {*}$costs]

# hold buffers: the cells that hold repair names as its own
set holds 0
set hold_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr holds
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
}

set line [format "%s (%s wires): core_clk mean insertion at ss %.3f ns over %d registers; OCV cost of the 100 worst setup endpoints at ss %.3f ns mean, %.3f ns most (worst slack %.3f ns); hold buffers %d, %.0f um2" \
    $stage $wires $insertion $count $mean_cost $max_cost [lindex $derated 0] $holds $hold_area]
set file [open $build/reports/${stage}_clock_measures.rpt w]
puts $file $line
close $file
puts "clock measures: $line"
