set stage $::env(RC_STAGE)
set out $::env(RC_OUT)
if {$stage ni {3_place 4_detail}} {
    set corners {slow fast}
    set clock_tree_built 1
}
source flow/load.tcl
load_stage $stage
file mkdir [file dirname $out]

# a set of layer values and rules other than the flow's, such as the kit's or a fit's trial
set rc_folder ""
if {[info exists ::env(RC_LAYERS)] && $::env(RC_LAYERS) ne ""} {
    set rc_folder $::env(RC_LAYERS)
    set_corner_rc $rc_folder
}
if {$stage eq "6_groute"} { set_forecast slow $rc_folder }

# parasitics as the stage sees them
switch $stage {
    3_place - 4_detail - 5_cts { estimate_parasitics -placement }
    6_groute { estimate_parasitics -global_routing }
    7_route - 9_final { extract_corners $out }
    default { error "rc_dump: no parasitics for stage $stage" }
}

set count [write_setup_slacks ${out}_slack.tsv]
puts "rc_dump: $stage, $count setup endpoints"

# wire delays from the routes
if {$stage in {6_groute 7_route 9_final}} {
    set block [ord::get_db_block]
    set routed {}
    set kinds [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} { continue }
        dict set kinds [string map {\\ ""} [$net getName]] [string tolower [$net getSigType]]
        if {$stage eq "6_groute" ? [llength [$net getGuides]] == 0 : [$net getWire] eq "NULL"} { continue }
        lappend routed [$net getName]
    }
    if {$stage ne "6_groute"} {
        report_wire_length -net $routed -detailed_route -verbose -file ${out}_lengths.txt
    } else {
        report_wire_length -net $routed -global_route -verbose -file ${out}_lengths.txt
    }

    # Wire delay of a net is its worst rise or fall from a driver to a load,
    # taken as the difference of their latest arrivals. Nets with no arrival,
    # such as ties, are listed as untimed.
    set file [open ${out}_nets.tsv w]
    puts $file "net\ttype\tloads\tdelay_ns\tcapacitance_pf\tload"
    set count 0
    set untimed 0
    foreach net [get_nets *] {
        set name [get_full_name $net]
        if {![dict exists $kinds $name]} { continue }
        set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
            [get_ports -quiet -of_objects $net -filter "direction == input"]]
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $drivers] != 1 || [llength $loads] == 0} { continue }
        set driver [lindex $drivers 0]
        set worst ""
        set worst_load ""
        foreach load $loads {
            foreach edge {rise fall} {
                set from [get_property $driver arrival_max_$edge]
                set to [get_property $load arrival_max_$edge]
                if {![string is double -strict $from] || ![string is double -strict $to]} { continue }
                if {abs($from) > 1e6 || abs($to) > 1e6} { continue }
                set delay [expr {$to - $from}]
                if {$worst eq "" || $delay > $worst} {
                    set worst $delay
                    set worst_load $load
                }
            }
        }
        set capacitance [sta::capacitance_sta_ui [sta::Net_wire_capacitance $net [sta::find_corner slow] max]]
        if {$worst eq ""} {
            puts $file [format "%s\t%s\t%d\tuntimed\t%.6f\t-" $name [dict get $kinds $name] [llength $loads] \
                $capacitance]
            incr untimed
            continue
        }
        puts $file [format "%s\t%s\t%d\t%.5f\t%.6f\t%s" $name [dict get $kinds $name] [llength $loads] $worst \
            $capacitance [get_full_name $worst_load]]
        incr count
    }
    close $file
    puts "rc_dump: $stage, wire delays of $count nets, $untimed untimed"
}
