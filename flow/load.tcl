set build $::env(BUILD)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
source flow/settings.tcl
source $build/tech/tech.tcl
source flow/checks.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
file mkdir $build/reports

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

proc load_stage {name} {
    read_db $::build/$name.odb
    read_sdc constraints/flow.sdc
    source $::build/tech/rc_max.tcl
    set_dont_use $::tech_dont_use
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_sdc $::build/$name.sdc
    write_verilog $::build/$name.v
}

# setup slack by clock, worst paths and hold
proc report_stage_timing {name} {
    set report [open $::build/reports/${name}_timing.rpt w]
    foreach clock [get_clocks *] {
        set clock_name [get_property $clock name]
        set ends [find_timing_paths -path_delay max -path_group $clock_name -group_path_count 100000 \
            -endpoint_path_count 1]
        set worst ""
        set total 0.0
        foreach end $ends {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
        set line [format "%-10s setup WNS %8.3f ns  TNS %9.3f ns  endpoints %d" $clock_name \
            [expr {$worst eq "" ? 0 : $worst}] $total [llength $ends]]
        puts $report $line
        puts "$name: $line"
    }
    set line [format "worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report $line
    puts "$name: $line"
    close $report
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
        >> $::build/reports/${name}_timing.rpt
}
