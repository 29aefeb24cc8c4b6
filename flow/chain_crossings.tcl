# Every place where a scan chain passes between the clocks must carry a hold
# check in each mode that shifts: a lockup latch into the next flip-flop's
# scan input, and each scan port against the clock of the other domain.
# The crossings are found in the netlist, not in the constraints, and each
# is listed with its hold and setup slack at both corners.
set corners {slow fast}
set stage $::env(CHAIN_STAGE)
set mode $::env(CHAIN_MODE)
set clock_tree_built [expr {$stage eq "9_final"}]
source flow/load.tcl
load_stage $stage $::env(CHAIN_SDC)
if {$clock_tree_built} {
    foreach corner $corners { read_spef -corner $corner $build/${stage}_$corner.spef }
} else {
    estimate_parasitics -placement
}

proc clock_at {pin} {
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {[llength $clocks] != 1} { fail "chain crossings: [get_full_name $pin] is clocked by {$clocks}" }
    return [lindex $clocks 0]
}

proc clock_pin {inst} {
    get_pins -of_objects $inst -filter "direction == input && is_register_clock"
}

# register pins that a pin reaches, past the antenna diodes and loads that
# end a net
proc register_loads {pin} {
    set loads {}
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[llength [clock_pin [get_cells -of_objects $end]]]} { lappend loads $end }
    }
    return $loads
}

# crossings: {start clock, start, end, end clock}
set clocks [lmap clock [all_clocks] { get_full_name $clock }]
set crossings {}
foreach latch [get_cells -quiet scan_lockup_*] {
    set ends [register_loads [get_pins -of_objects $latch -filter "name == Q"]]
    if {[llength $ends] != 1} { fail "chain crossings: [get_full_name $latch] reaches [llength $ends] endpoints" }
    set end [lindex $ends 0]
    set launch [clock_at [clock_pin $latch]]
    set capture [clock_at [clock_pin [get_cells -of_objects $end]]]
    if {$launch eq $capture} { fail "chain crossings: [get_full_name $latch] stays on $launch" }
    lappend crossings [list $launch [get_full_name $latch] [get_full_name $end] $capture]
}
set lockups [llength $crossings]
foreach port [get_ports scan_in*] {
    set ends [register_loads $port]
    if {[llength $ends] != 1} { fail "chain crossings: [get_full_name $port] reaches [llength $ends] endpoints" }
    set end [lindex $ends 0]
    set capture [clock_at [clock_pin [get_cells -of_objects $end]]]
    foreach launch $clocks {
        if {$launch ne $capture} { lappend crossings [list $launch [get_full_name $port] [get_full_name $end] $capture] }
    }
}
foreach port [get_ports scan_out*] {
    set starts [get_fanin -to $port -startpoints_only -flat]
    if {[llength $starts] != 1} { fail "chain crossings: [get_full_name $port] has [llength $starts] startpoints" }
    set flop [get_cells -of_objects [lindex $starts 0]]
    set launch [clock_at [clock_pin $flop]]
    foreach capture $clocks {
        if {$capture ne $launch} { lappend crossings [list $launch [get_full_name $flop] [get_full_name $port] $capture] }
    }
}
if {!$lockups || [llength $crossings] == $lockups} { fail "chain crossings: $lockups lockup latches, [llength $crossings] crossings" }

# worst path into each endpoint, for each pair of clocks and corner
proc worst_paths {delay corner launch capture} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -from [get_clocks $launch] -to [get_clocks $capture] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        dict set worst [get_full_name [$path pin]] [list [get_full_name [get_property $path startpoint]] \
            [sta::time_sta_ui [$path slack]]]
    }
    return $worst
}

set report [open $build/reports/chain_crossings_${mode}_$stage.rpt w]
puts $report [format "%-6s %-52s %-44s %9s %9s" corner start end hold_ns setup_ns]
set rows 0
set no_hold 0
set no_setup 0
foreach corner $corners {
    set paths {}
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} continue
            dict set paths min $launch $capture [worst_paths min $corner $launch $capture]
            dict set paths max $launch $capture [worst_paths max $corner $launch $capture]
        }
    }
    foreach crossing $crossings {
        lassign $crossing launch start end capture
        set slacks {}
        foreach delay {min max} {
            set found [dict get $paths $delay $launch $capture]
            if {[dict exists $found $end] && [string first $start [lindex [dict get $found $end] 0]] == 0} {
                lappend slacks [format %.3f [lindex [dict get $found $end] 1]]
            } else {
                lappend slacks none
            }
        }
        puts $report [format "%-6s %-52s %-44s %9s %9s" $corner "$start ($launch)" "$end ($capture)" {*}$slacks]
        incr rows
        if {[lindex $slacks 0] eq "none"} { incr no_hold }
        if {[lindex $slacks 1] eq "none"} { incr no_setup }
    }
}
close $report
puts "chain crossings: $mode on $stage, $lockups lockup latches and [expr {[llength $crossings] - $lockups}] port crossings"
if {$no_hold} { fail "chain crossings: $no_hold of $rows in $mode have no hold check" }
if {$no_setup} { fail "chain crossings: $no_setup of $rows in $mode have no setup check" }
