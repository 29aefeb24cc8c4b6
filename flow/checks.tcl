proc fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

# every endpoint constrained, every constraint matched
# An input port that drives nothing has no path to constrain, but the timer
# lists it as an unconstrained endpoint once its delay has a reference pin.
proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose -multiple_clock -loops -generated_clocks}
    set text [string trim $report]
    append text [held_clock_pins]
    lassign [unconstrained_endpoints] count names
    set open $count
    foreach name $names {
        set term [[ord::get_db_block] findBTerm $name]
        if {$term ne "NULL" && [$term getIoType] eq "INPUT" && [llength [[$term getNet] getITerms]] == 0} {
            incr open -1
        } else {
            append text "\nunconstrained endpoint $name"
        }
    }
    if {$open && $text eq ""} { set text "$count unconstrained endpoints" }
    if {$text ne ""} {
        puts $text
        fail "constraints are incomplete"
    }
}

# a net driven by a tie cell, directly or through buffers and inverters that
# repair added
proc tied_net {net} {
    set path {}
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [list 0 "[$net getName] has no driver"] }
        set master [[$driver getMaster] getName]
        lappend path "[$driver getName] ($master)"
        if {$master eq $::tech_tie_cell} { return [list 1 $path] }
        if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master]} { return [list 0 $path] }
        set net [[$driver findITerm A] getNet]
    }
    return [list 0 $path]
}

# Unclocked register pins, less those tied to a constant. The SRAMs' port 1
# clock is held low on purpose, and the timer lists it as unclocked all the
# same.
proc held_clock_pins {} {
    with_output_to_variable report {check_setup -verbose -no_clock}
    set lines {}
    foreach line [split [string trim $report] \n] {
        if {![regexp {^\[(WARNING|INFO) [A-Z]+-[0-9]+\]} $line]} { lappend lines $line }
    }
    if {![llength $lines] || [lindex $lines 0] eq ""} { return "" }
    if {![regexp {^Warning: There are (\d+) unclocked register/latch pins\.$} [lindex $lines 0] -> count]
        || [llength $lines] != $count + 1} {
        return "\n[string trim $report]"
    }
    set text ""
    set held 0
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        lassign {0 {}} constant path
        if {$pin ne ""} {
            lassign [tied_net [[sta::sta_to_db_pin $pin] getNet]] constant path
        }
        if {$constant} {
            incr held
        } else {
            append text "\nunclocked register pin $name"
            if {[llength $path]} { append text ", driven by [join $path { from }]" }
        }
    }
    puts "clock pins held constant: $held"
    return $text
}

# macros inside the core, on the grid, apart and fixed
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} { fail "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
    return [expr {[llength $boxes] / 2}]
}

# every supply pin on its net, and once cells are legal, both nets whole
proc check_supplies {{grid legal}} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { fail "$open supply pins are unconnected" }
    if {$grid ne "legal"} return
    foreach net {VPWR VGND} {
        if {[catch {check_power_grid -net $net} message]} { fail "power grid of $net: $message" }
    }
}
