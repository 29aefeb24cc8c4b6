set block [ord::get_db_block]
set bypass [reset_bypass]

# repair's buffers off the reset
# remove_buffers with no instance strips every buffer of the design, the
# clock trees too, so it is called only with names.
set repair_buffers {}
foreach item [buffer_tree [[output_pin $bypass] getNet]] {
    lassign $item kind object
    if {$kind eq "buffer"} { lappend repair_buffers [$object getName] }
}
if {[llength $repair_buffers]} { remove_buffers {*}$repair_buffers }
puts "reset tree: [llength $repair_buffers] repair buffers removed"

set root [[output_pin $bypass] getNet]
set sinks {}
foreach item [buffer_tree $root] {
    lassign $item kind iterm
    if {$kind ne "sink"} { fail "buffer [$iterm getName] is left on the core reset" }
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $reset_pins} { fail "the core reset reaches [[$iterm getInst] getName]/$pin, no reset pin" }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
}
puts "reset tree: [llength $sinks] pins"

# Splits points {x y object} into groups of at most limit, each cut across
# the longer side of its box in the ratio of the groups on either side.
proc cluster {points limit} {
    set count [llength $points]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1} { return [list $points] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set cut [expr {round($count * double($groups / 2) / $groups)}]
    return [concat [cluster [lrange $sorted 0 $cut-1] $limit] [cluster [lrange $sorted $cut end] $limit]]
}

proc centroid {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    return [list $x $y]
}

# A buffer centred on (x, y) that takes the given input pins, all on one
# net, from that net onto its own output.
set smallest_buffer [[ord::get_db] findMaster [lindex $reset_buffer_cells 0]]
proc reset_buffer {name x y loads} {
    global block smallest_buffer
    set driver_net [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block $smallest_buffer $name]
    set net [odb::dbNet_create $block ${name}_x]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $driver_net
    [$inst findITerm X] connect $net
    $inst setLocation [expr {$x - [$smallest_buffer getWidth] / 2}] [expr {$y - [$smallest_buffer getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# leaves, branches and trunks
set tree {}
set points $sinks
foreach level {leaf branch trunk} limit [list $reset_leaf_fanout $reset_branch_fanout $reset_trunk_fanout] {
    set inputs {}
    foreach group [cluster $points $limit] {
        lassign [centroid $group] x y
        set inst [reset_buffer reset_${level}_[llength $inputs] $x $y [lmap point $group {lindex $point 2}]]
        lappend inputs [list $x $y [$inst findITerm A]]
        lappend tree $inst
    }
    dict set counts $level [llength $inputs]
    set points $inputs
}

# The bypass lies at the north edge, far from the band that holds the
# pins. The root beside it drives the drop to a hub buffer between the
# trunks alone, so that no long wire has more than one far load.
lassign [centroid $points] x y
set hub [reset_buffer reset_hub $x $y [lmap point $points {lindex $point 2}]]
lassign [[output_pin $bypass] getAvgXY] found x y
lappend tree $hub [reset_buffer reset_root $x $y [list [$hub findITerm A]]]
global_connect
puts "reset tree: $counts"

# sizes
# Every buffer grows a size at a time until the slew at its loads is within
# reset_slew at ss. A leaf that grows loads its branch more, so the rounds
# go on until no buffer changes.
estimate_parasitics -placement
set rounds 0
set grown 1
while {$grown} {
    set grown 0
    foreach inst $tree {
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set size [lsearch -exact $reset_buffer_cells [[$inst getMaster] getName]]
        if {$slew > $reset_slew && $size < [llength $reset_buffer_cells] - 1} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $reset_buffer_cells $size+1]]
            incr grown
        }
    }
    estimate_parasitics -placement
    incr rounds
}
puts "reset tree: sized in $rounds rounds"

# Repair must not restring the tree, so its buffers and nets are kept as
# built, the bypass output included.
set_dont_touch [get_cells [lmap inst $tree {$inst getName}]]
set_dont_touch [get_nets [concat [$root getName] [lmap inst $tree {[[$inst findITerm X] getNet] getName}]]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
