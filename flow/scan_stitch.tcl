set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# the port that clocks a pin, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# scan units
# A synchronizer's stages form one unit in stage order, so a chain can end
# or change clock only behind its last stage.
set units {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    set edge rise
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set edge fall
    }
    set clock [clock_source $clock_pin]
    if {$clock eq ""} { fail "scan flop [$inst getName] has no clock port" }
    lassign [$inst getLocation] x y
    set domain [list $clock $edge]
    if {[regexp $sync_stage_pattern [$inst getName] -> parent stage]} {
        dict set synchronizers $parent $stage $inst
        dict set synchronizers $parent domain $domain
        if {$stage == 0} { dict set synchronizers $parent location [list $x $y] }
        continue
    }
    dict lappend units $domain [list $x $y $inst]
}
dict for {parent stages} $synchronizers {
    set flops {}
    for {set stage 0} {[dict exists $stages $stage]} {incr stage} { lappend flops [dict get $stages $stage] }
    if {[llength $flops] < 2 || ![dict exists $stages location]} {
        fail "synchronizer $parent has stages [dict keys $stages]"
    }
    lassign [dict get $stages location] x y
    dict lappend units [dict get $stages domain] [list $x $y {*}$flops]
}

# order
# Within a domain units run in a serpentine over columns of the strip. The
# falling-edge flops of a clock come before its rising-edge ones, so that a
# chain never hands data from a rising to a falling edge of one clock.
set slice [expr {round($scan_column_width * $dbu)}]
set sequence {}
foreach domain [lsort -index 1 [lsort -index 0 [dict keys $units]]] {
    set keyed {}
    foreach unit [dict get $units $domain] {
        lassign $unit x y
        set column [expr {$x / $slice}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $domain {*}[lrange $unit 2 end]]
    }
    foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend sequence [lrange $unit 2 end]
    }
}
set total 0
foreach unit $sequence { incr total [expr {[llength $unit] - 1}] }

# stitch
set lockup_master [[ord::get_db] findMaster $tech_lockup_latch]
set chain 0
set count 0
set length 0
set lengths {}
set lockups 0
set previous ""
set report [open $build/reports/3_scan_chains.rpt w]
foreach unit $sequence {
    set domain [lindex $unit 0]
    if {$previous eq ""} {
        set term [$block findBTerm "scan_in\[$chain\]"]
        if {$term eq "NULL"} { fail "no port scan_in\[$chain\]" }
        set net [$term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $term connect $net
        }
        set previous_domain $domain
        puts $report "chain $chain"
    }
    if {[lindex $domain 0] ne [lindex $previous_domain 0]} {
        if {[lindex $previous_domain 1] ne "rise"} { fail "chain $chain changes clock behind a falling-edge flop" }
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set net [net_of [$latch findITerm Q] "scan_lockup_${lockups}_q"]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts $report "  lockup [$latch getName] [lindex $domain 0]"
        incr lockups
    }
    foreach flop [lrange $unit 1 end] {
        [$flop findITerm SCD] connect $net
        set net [net_of [$flop findITerm Q] "[$flop getName]_q"]
        set previous $flop
        puts $report "  [$flop getName]"
        incr count
        incr length
    }
    set previous_domain $domain
    if {$count >= round(($chain + 1) * $total / double($scan_chains))} {
        set term [$block findBTerm "scan_out\[$chain\]"]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { fail "no net on scan_out\[$chain\]" }
        set port_net [$term getNet]
        # the tied-low stand-in for the chain output goes, with whatever fed only it
        foreach iterm [$port_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set stand_in [$iterm getInst]
            while {$stand_in ne ""} {
                set input [$stand_in findITerm A]
                set next ""
                if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getITerms]] == 2} {
                    set next_net [$input getNet]
                    foreach other [$next_net getITerms] {
                        if {[$other isOutputSignal]} { set next [$other getInst] }
                    }
                }
                odb::dbInst_destroy $stand_in
                if {$next ne ""} { odb::dbNet_destroy $next_net }
                set stand_in $next
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tech_port_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
        lassign [$previous getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend lengths $length
        set length 0
        set previous ""
        incr chain
    }
}
close $report
if {$chain != $scan_chains} { fail "stitched $chain chains of $scan_chains" }
global_connect
puts "scan: $total flops in $scan_chains chains of [join $lengths /], $lockups lockup latches,\
    [dict size $synchronizers] synchronizers kept whole"
