# Before the clock tree, clock nets are unbuffered and their pulse widths and
# slews mean nothing, so placement stages end on these checks alone. Scan
# inputs stay open from the flop swap to the stitch.
#
# From the clock tree on, port delays count from a register's clock pin. The
# clock tree stage reads the constraints a second time, and their first
# delay on each scan port then replaces the other clock's from the first
# read, which the next line adds back (STA-9738). The timer also lists an
# input port that drives nothing as an untimed end once its delay has a
# reference pin (STA-9764, and the check timed), so from there on
# flow/checks.tcl judges untimed ends alone. The checks at the end of a run
# time one corner and say so (STA-1556). The router names the technology
# LEF's current and density rules, which none of its steps checks (DRT-9890);
# the PDK's decks judge density, and current is not a limit of the block.
switch -glob $::env(LAYOUT_STAGE) {
    2_* { check_run {clocked} }
    3_* - 4_* { check_run {clocked timed} }
    default { check_run -allow {STA-9738 STA-9764 STA-1556 DRT-9890} {clocked placement} }
}

# the count and names of unconstrained endpoints; under --no-guess the
# message names only the first
proc unconstrained_endpoints {} {
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    if {[regexp {STA-9764\] check_setup: ([0-9]+) unconstrained endpoint\(s\), first (\S+)\.} $report -> count name]} {
        return [list $count [list $name]]
    }
    set names {}
    foreach line [lrange [split [string trim $report] "\n"] 1 end] { lappend names [string trim $line] }
    return [list [llength $names] $names]
}

# layer ranges of single nets, which the global and detailed routes and the
# repairs keep to; new buffers' nets take over their range
proc set_net_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# the nets that leave their range, by global routes where there are no wires
proc report_net_layers {path} {
    report_net_routing -violators > $path
    set misses 0
    foreach line [split [read [set file [open $path]]] "\n"] {
        if {[regexp {^(\d+) of (\d+) nets miss} $line -> misses total]} { break }
    }
    close $file
    return $misses
}

# Estimates then foretell extraction from these rules, for every corner at
# once, until set_layer_rc or set_wire_rc is given again.
proc forecast_wires {rules} {
    set_extraction_rules_file $rules
}
