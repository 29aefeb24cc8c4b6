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
# Every chain starts and ends at the west edge, beside its scan ports. The
# flops of the clock with the most of them are cut by height into twice as
# many slices as there are chains, of equal count, and chain k runs east
# along slice 2k and back west along slice 2k + 1. The few units of the
# other clocks, all in the logic column, follow the first flop of a chain.
# A scan port is timed against both clocks, and only a flop of the main
# clock meets the crossing bound at either end of a chain. Falling-edge
# flops of a clock come before its rising-edge ones, so that a chain never
# hands data from a rising to a falling edge of one clock.
proc flops_in {units} {
    set count 0
    foreach unit $units { incr count [expr {[llength $unit] - 1}] }
    return $count
}
set main ""
foreach domain [dict keys $units] {
    if {$main eq "" || [llength [dict get $units $domain]] > [llength [dict get $units $main]]} { set main $domain }
}
set chains [lrepeat $scan_chains {}]
foreach domain [lsort -index 1 [lsort -index 0 [dict keys $units]]] {
    if {$domain eq $main} continue
    foreach unit [lsort -integer -index 1 [lsort -integer -index 0 [dict get $units $domain]]] {
        set shortest 0
        for {set chain 1} {$chain < $scan_chains} {incr chain} {
            if {[flops_in [lindex $chains $chain]] < [flops_in [lindex $chains $shortest]]} { set shortest $chain }
        }
        lset chains $shortest [linsert [lindex $chains $shortest] end [list $domain {*}[lrange $unit 2 end]]]
    }
}
set lanes [expr {2 * $scan_chains}]
set slices [lrepeat $lanes {}]
set main_flops 0
foreach unit [dict get $units $main] { incr main_flops [expr {[llength $unit] - 2}] }
set count 0
foreach unit [lsort -integer -index 1 [dict get $units $main]] {
    set slice [expr {min($lanes - 1, $count * $lanes / $main_flops)}]
    lset slices $slice [linsert [lindex $slices $slice] end $unit]
    incr count [expr {[llength $unit] - 2}]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set east [lsort -integer -index 0 [lindex $slices [expr {2 * $chain}]]]
    set west [lsort -integer -decreasing -index 0 [lindex $slices [expr {2 * $chain + 1}]]]
    set others [lindex $chains $chain]
    set sequence {}
    foreach unit [concat $east $west] { lappend sequence [list $main {*}[lrange $unit 2 end]] }
    lset chains $chain [concat [lrange $sequence 0 0] $others [lrange $sequence 1 end]]
}

# Chains end up to a few flops apart, from the other clocks' units and the
# synchronizers. A lone flop from the end of the longest chain, near the west
# edge, moves to the end of the shortest until they differ by one at most.
for {set round 0} {$round < 1000} {incr round} {
    set lengths [lmap chain $chains { flops_in $chain }]
    set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} break
    set donor [lindex $chains $longest]
    set last [lindex $donor end]
    if {[llength $last] != 2 || [lindex $last 0] ne $main} { fail "chain $longest cannot be shortened" }
    lset chains $longest [lrange $donor 0 end-1]
    lset chains $shortest [linsert [lindex $chains $shortest] end $last]
}
# The reset tree takes the core reset synchronizer's last stage as the root
# of a net that feeds the scan bypass alone, so that stage never ends a
# chain, where the scan output would hang on the same net. It changes place
# with the unit before it, of the same clock.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set sequence [lindex $chains $chain]
    set last [lindex $sequence end]
    if {![llength [lsearch -all -regexp [lmap flop [lrange $last 1 end] {$flop getName}] $reset_synchronizer]]} continue
    set before [lindex $sequence end-1]
    if {[llength $sequence] < 2 || [lindex $before 0] ne [lindex $last 0]} {
        fail "chain $chain ends at the core reset synchronizer and cannot end elsewhere"
    }
    lset chains $chain [concat [lrange $sequence 0 end-2] [list $last $before]]
    puts "scan: chain $chain ends before the core reset synchronizer, not at it"
}
set total 0
foreach chain $chains { incr total [flops_in $chain] }

# stitch
set lockup_master [[ord::get_db] findMaster $tech_lockup_latch]
set chain 0
set count 0
set length 0
set lengths {}
set lockups 0
set previous ""
set report [open $build/reports/3_scan_chains.rpt w]
foreach sequence $chains {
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
    }
    if {$previous ne ""} {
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
