# Arrival of the rising edge at register, macro and gate clock pins, corner
# by corner: the mean of its early and late figures, as the port budgets
# count it.

proc clock_arrival {pin corner clock} {
    with_output_to_variable report {report_arrival -scene $corner -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $report -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# A register on the clock port's own net means there is no tree to measure.
proc check_tree {clock_name} {
    set term [[ord::get_db_block] findBTerm $clock_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { fail "clock $clock_name has no port net" }
    set direct 0
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm isClocked] || [[[$iterm getInst] getMaster] isBlock]} { incr direct }
    }
    if {$direct} { fail "clock $clock_name has no tree: $direct clock pins on the port's net" }
    if {![get_property [get_clocks $clock_name] is_propagated]} { fail "clock $clock_name is ideal" }
}

# instances below a clock net, through buffers and inverters
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [regexp {__(clk)?(buf|inv)} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$out getNet]]
                }
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc report_clocks {stage} {
    set report [open $::build/reports/${stage}_clocks.rpt w]
    set block [ord::get_db_block]

    # port registers
    set port_pins {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $::port_register_ignore} continue
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {![get_property $pin is_port]} {
                dict set port_pins [get_full_name [get_cells -of_objects $pin]] $name
            }
        }
    }

    # clock gates and their registers
    # The database escapes the brackets of bus bits, which the timer's names lack.
    set gate_of {}
    foreach inst [$block getInsts] {
        if {![regexp $::clock_gate_cells [[$inst getMaster] getName]]} continue
        set gclk [$inst findITerm GCLK]
        if {[$gclk getNet] eq "NULL"} continue
        foreach sink [clock_sinks [$gclk getNet]] {
            dict set gate_of [string map {\\ {}} [$sink getName]] [$inst getName]
        }
    }

    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        check_tree $clock_name
        foreach corner $::corners {
            set registers {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_macro]} continue
                set time [clock_arrival $pin $corner $clock_name]
                if {$time eq ""} { fail "no arrival of $clock_name read at [get_full_name $pin], $corner" }
                dict set registers [get_full_name $cell] $time
            }
            set macros {}
            set gates {}
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    set list macros
                } elseif {[regexp $::clock_gate_cells [$master getName]]} {
                    set list gates
                } else {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {![$iterm isClocked] && [[$iterm getMTerm] getName] ne "CLK"} continue
                    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
                    if {![llength $pin]} continue
                    set time [clock_arrival $pin $corner $clock_name]
                    if {$time ne ""} { lappend $list [get_full_name $pin] $time }
                }
            }
            if {![dict size $registers]} { fail "$clock_name $corner: no register has an arrival" }
            set times [dict values $registers]
            set average [mean $times]
            set early [tcl::mathfunc::min {*}$times]
            set late [tcl::mathfunc::max {*}$times]
            puts $report [format "%-10s %-5s registers %5d  insertion %.3f / %.3f / %.3f ns (min / mean / max)  skew %.3f ns" \
                $clock_name $corner [dict size $registers] $early $average $late [expr {$late - $early}]]

            # clock gate branches against the rest
            set branches {}
            dict for {register time} $registers {
                set gate [expr {[dict exists $gate_of $register] ? [dict get $gate_of $register] : "ungated"}]
                dict lappend branches $gate $time
            }
            dict for {gate values} $branches {
                puts $report [format "    branch %-40s registers %5d  mean %+.3f ns from the clock's mean" \
                    $gate [llength $values] [expr {[mean $values] - $average}]]
            }
            foreach {name time} $gates {
                puts $report [format "    gate   %-40s clock pin %+.3f ns from the mean" $name [expr {$time - $average}]]
            }
            foreach {name time} $macros {
                puts $report [format "    macro  %-40s %+.3f ns from the mean" $name [expr {$time - $average}]]
            }

            # port registers
            set worst ""
            set count 0
            dict for {register port} $port_pins {
                if {![dict exists $registers $register]} continue
                incr count
                set distance [expr {abs([dict get $registers $register] - $average)}]
                if {$worst eq "" || $distance > [lindex $worst 0]} { set worst [list $distance $register $port] }
            }
            if {$count} {
                lassign $worst distance register port
                puts $report [format "    port registers %d, farthest %.3f ns from the mean (%s, port %s), window %.3f ns%s" \
                    $count $distance $register $port $::port_register_window \
                    [expr {$distance > $::port_register_window ? "  OVER" : ""}]]
            }
        }
    }
    close $report
    puts "clocks: [string trim [exec grep -v {^    [bgm]} $::build/reports/${stage}_clocks.rpt]]"
}
