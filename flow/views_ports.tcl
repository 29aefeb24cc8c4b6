source flow/views_load.tcl
read_spef $views/${top}_$corner.spef
read_sdc $views/${top}_layout.sdc

# the clocks of each port in the model's constraints
set file [open $views/${top}_layout.sdc]
set port_clocks {}
foreach line [split [read $file] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^ {}]+)\}\] .*\[get_ports \{([^ {}]+)\}\]$} \
              $line -> clock port]} {
        fail "unparsed line in $views/${top}_layout.sdc: $line"
    }
    dict set port_clocks $port $clock 1
}
close $file

set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Each port is timed from or to its clock's edge at the port, at zero slew,
# at the constraints' own output load and with no uncertainty, so that the
# figures read as the model's arcs do at the first point of their tables.
# A port with no delay of its own is timed against every clock and marked,
# and the model check fails it. An asynchronous port is not timed and gets
# one row, which the check reads as "no arc allowed".
set reference_slew 0.0
set reference_load 0.010
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $reference_slew [all_inputs]
set_load -pin_load $reference_load [all_outputs]
set ports {}
set asynchronous_rows {}
foreach name $asynchronous_ports {
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "input"} { fail "asynchronous port $name is no input" }
    if {[dict exists $port_clocks $name]} { fail "$name is asynchronous but has a port delay in the constraints" }
    lappend asynchronous_rows [list $name input - - asynchronous - 0 0 0 -]
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [get_property $port direction] ni {input output}} continue
    if {$name in $asynchronous_ports} continue
    if {[dict exists $port_clocks $name]} {
        lappend ports $name [dict keys [dict get $port_clocks $name]] 0
    } else {
        lappend ports $name $clocks 1
    }
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

# whether a path meets an SRAM, whose typical view stands in at every corner
proc through_macro {path} {
    foreach point [$path points] {
        set name [get_full_name [$point pin]]
        if {[regexp {^(.*)/[^/]+$} $name -> inst] && $inst in $::macros} { return 1 }
    }
    foreach pin [list [$path pin] [$path startpoint]] {
        if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst] && $inst in $::macros} { return 1 }
    }
    return 0
}

# Setup and hold are the requirement at the port against the capture edge
# at the port. Clock to output is the arrival at the port from the launch
# edge at the port.
proc port_rows {name related bound checks} {
    set rows {}
    set port [get_ports $name]
    set input [expr {[get_property $port direction] eq "input"}]
    set command [expr {$input ? "set_input_delay" : "set_output_delay"}]
    foreach clock $related {
        # one clock at a time, so that no path of another clock's launch
        # crosses into this one
        $command 0 -clock [get_clocks $clock] $port
        foreach edge {rise fall} {
            foreach transition {rise fall} {
                foreach {check delay} $checks {
                    if {$input} {
                        set paths [find_timing_paths -${transition}_from $port -${edge}_to [get_clocks $clock] \
                            -path_delay $delay -sort_by_slack]
                    } else {
                        set paths [find_timing_paths -${edge}_from [get_clocks $clock] -${transition}_to $port \
                            -path_delay $delay -sort_by_slack]
                    }
                    if {![llength $paths]} continue
                    set path [lindex $paths 0]
                    if {$input} {
                        set start [sta::time_sta_ui [[lindex [$path points] 0] arrival]]
                        if {abs($start) > 1e-6} { fail "$name starts at $start ns, not at the clock edge" }
                        set edge_time [sta::time_sta_ui [$path target_clk_time]]
                        set slack [sta::time_sta_ui [$path slack]]
                        set value [expr {$check eq "setup" ? $edge_time - $slack : -$slack - $edge_time}]
                    } else {
                        set value [sta::time_sta_ui [$path data_arrival_time]]
                    }
                    lappend rows [list $name [expr {$input ? "input" : "output"}] $clock $edge $check $transition \
                        [format %.5f $value] [through_macro $path] $bound [get_full_name [$path pin]]]
                }
            }
        }
    }
    if {![llength $rows]} {
        lappend rows [list $name [expr {$input ? "input" : "output"}] - - none - 0 0 $bound -]
    }
    return $rows
}

# The model's check arcs carry the block's derates, which the top cannot
# apply to a check. Its delay arcs leave them out, since the top derates
# the whole arc as it does any cell's.
set rows $asynchronous_rows
foreach {name related bound} $ports {
    if {[get_property [get_ports $name] direction] eq "input"} {
        lappend rows {*}[port_rows $name $related $bound {setup max hold min}]
    }
}
unset_timing_derate
foreach {name related bound} $ports {
    if {[get_property [get_ports $name] direction] ne "input"} {
        lappend rows {*}[port_rows $name $related $bound {late max early min}]
    }
}

# clock pins: the port's net, pins and wire, at the least and most pin load
foreach name $clock_ports {
    set net [get_nets -of_objects [get_ports $name]]
    foreach extreme {min max} {
        set capacitance [sta::capacitance_sta_ui [$net capacitance [sta::cmd_corner] $extreme]]
        lappend rows [list $name input $name - capacitance $extreme [format %.6f $capacitance] 0 0 -]
    }
}

file mkdir $views/checks
set output $views/checks/ports_$corner.tsv
set file [open $output w]
puts $file "# slew_ns $reference_slew load_pf $reference_load"
puts $file [join {port direction clock edge check transition value macro bound end} "\t"]
foreach row $rows { puts $file [join $row "\t"] }
close $file
puts "views: [llength $rows] port figures in $output"
