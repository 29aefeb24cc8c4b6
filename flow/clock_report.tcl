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

# tree below a clock port: levels of cells to each clock pin, and the tree's
# buffers and inverters, with those that drive one pin alone
proc clock_structure {clock_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock_name] getNet]
    set depths {}
    set cells 0
    set single 0
    set gates 0
    set stack [list [list $net 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net depth
        set stack [lrange $stack 0 end-1]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [continue] : $iterm}}]
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set gate [regexp $::clock_gate_cells $master]
            if {$gate && [[$iterm getMTerm] getName] ne "CLK"} continue
            if {!$gate && ([$iterm isClocked] || [[$inst getMaster] isBlock])} {
                lappend depths $depth
            } elseif {$gate || [regexp {__(clk)?(buf|inv)} $master]} {
                if {$gate} { incr gates } else { incr cells }
                foreach out [$inst getITerms] {
                    if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
                    set fanout [expr {[llength [[$out getNet] getITerms]] - 1}]
                    if {$fanout == 1 && ![regexp $::clock_gate_cells $master]} { incr single }
                    lappend stack [list [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    if {![llength $depths]} { fail "clock $clock_name reaches no clock pin" }
    return [format "%-10s tree  clock pins %5d  levels %.1f / %d (mean / max)  buffers and inverters %d, %d of them driving one pin  gates %d" \
        $clock_name [llength $depths] [expr {[tcl::mathop::+ {*}$depths] / double([llength $depths])}] \
        [tcl::mathfunc::max {*}$depths] $cells $single $gates]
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
        puts $report [clock_structure $clock_name]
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
    report_reset_tree $stage
}

# The synchronized core reset: the output of the synchronizer's scan bypass,
# found behind its last stage through any buffers, past scan data pins.
proc reset_bypass {} {
    set block [ord::get_db_block]
    set stages [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] $::reset_synchronizer]
    if {[llength $stages] != 1} { fail "[llength $stages] instances match the reset synchronizer $::reset_synchronizer" }
    set bypass {}
    foreach item [buffer_tree [[[$block findInst [lindex $stages 0]] findITerm Q] getNet]] {
        lassign $item kind iterm
        if {$kind eq "sink" && ![[[$iterm getInst] getMaster] isSequential]} { lappend bypass [$iterm getInst] }
    }
    if {[llength $bypass] != 1} { fail "the reset synchronizer feeds [llength $bypass] gates, not its bypass alone" }
    return [lindex $bypass 0]
}

proc is_buffer {inst} { regexp {__(clkbuf|buf|bufbuf)_[0-9]+$} [[$inst getMaster] getName] }

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    fail "[$inst getName] has no output"
}

# buffers and end pins below a net, each with its depth in buffers
proc buffer_tree {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found [list buffer $inst [expr {$depth + 1}]]
            lappend found {*}[buffer_tree [[output_pin $inst] getNet] [expr {$depth + 1}]]
        } else {
            lappend found [list sink $iterm $depth]
        }
    }
    return $found
}

# Levels, insertion delay from the bypass output and the reset's own slacks.
# Every buffer below the bypass must be the tree's, kept from repair.
proc report_reset_tree {stage} {
    set bypass [reset_bypass]
    set root [[output_pin $bypass] getNet]
    set buffers {}
    set sinks {}
    foreach item [buffer_tree $root] {
        lassign $item kind object depth
        if {$kind eq "buffer"} {
            lappend buffers $object $depth
        } else {
            lappend sinks $object $depth
        }
    }
    set loose {}
    foreach {inst depth} $buffers {
        if {![$inst isDoNotTouch]} { lappend loose [$inst getName] }
    }
    if {![llength $buffers] || [llength $loose]} {
        fail "the synchronized core reset has no tree: [llength $loose] of [expr {[llength $buffers] / 2}] buffers\
            below [$bypass getName] are repair's[expr {[llength $loose] ? " (first [lindex $loose 0])" : ""}]"
    }

    set report [open $::build/reports/${stage}_reset.rpt w]
    set depths [lsort -unique -integer [dict values $sinks]]
    puts $report [format "core reset  root %s (%s)  sinks %d  depth %s buffers" [$root getName] [$bypass getName] \
        [expr {[llength $sinks] / 2}] [join [lsort -unique -integer [list [lindex $depths 0] [lindex $depths end]]] " to "]]

    # levels, each with the worst slew at the loads it drives
    foreach level [lsort -unique -integer [dict values $buffers]] {
        set cells {}
        set fanouts {}
        set slew 0.0
        foreach {inst depth} $buffers {
            if {$depth != $level} continue
            dict incr cells [regsub {^.*__} [[$inst getMaster] getName] {}]
            set net [[output_pin $inst] getNet]
            lappend fanouts [expr {[llength [$net getITerms]] - 1}]
            foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        puts $report [format "    level %d  buffers %3d  fanout %2d to %2d  slew %.3f ns  cells %s" $level \
            [llength $fanouts] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] $slew $cells]
    }

    # sinks by unit and pin
    set units {}
    set kinds {}
    foreach {iterm depth} $sinks {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni $::reset_pins} { fail "the core reset reaches [[$iterm getInst] getName]/$pin, no reset pin" }
        # the spare flops count as one unit
        dict incr units [regsub {^(spare)_.*} [lindex [split [[$iterm getInst] getName] .] 0] {\1}]
        dict incr kinds $pin
    }
    puts $report "    pins $kinds"
    puts $report "    units [lsort -stride 2 -index 1 -integer -decreasing $units]"

    # Insertion delay is the late rising arrival at each pin, the release,
    # less that at the bypass output. The pins' own slacks are recovery and
    # removal.
    set start [get_property [get_pins "[$bypass getName]/[[[output_pin $bypass] getMTerm] getName]"] arrival_max_rise]
    set delays {}
    set recovery {}
    set removal {}
    foreach {iterm depth} $sinks {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || ![string is double -strict $start]} {
            fail "no arrival of the core reset at [get_full_name $pin]"
        }
        lappend delays [expr {$arrival - $start}]
        lappend recovery [list [get_property $pin slack_max] [get_full_name $pin]]
        lappend removal [list [get_property $pin slack_min] [get_full_name $pin]]
    }
    set early [tcl::mathfunc::min {*}$delays]
    set late [tcl::mathfunc::max {*}$delays]
    puts $report [format "    insertion %.3f / %.3f / %.3f ns (min / mean / max, ss)  spread %.3f ns" \
        $early [mean $delays] $late [expr {$late - $early}]]
    foreach {name slacks} [list recovery $recovery removal $removal] {
        lassign [lindex [lsort -real -index 0 $slacks] 0] slack pin
        puts $report [format "    worst %-8s slack %.3f ns at %s" $name $slack $pin]
    }
    close $report
    puts "reset: [string trim [exec grep -v {^    [lpu]} $::build/reports/${stage}_reset.rpt]]"
}
