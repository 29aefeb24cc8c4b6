source flow/views_load.tcl
read_spef $views/kearney_icp_$corner.spef
read_sdc $views/kearney_icp_layout.sdc

set library $views/kearney_icp_$corner.lib
write_timing_model -library_name kearney_icp_$corner -cell_name kearney_icp $library

# port figures of the netlist itself
# Each port is timed from or to its clock's edge at the port, with no
# uncertainty, so that the figures read as the model's arcs do at zero
# slew: setup and hold of an input, and the latest and earliest output.
# They are taken with the derates and without, since the model's check
# arcs carry the derates and its output arcs do not.
set sample_ports {
    depth_data[0] core_clk depth_valid core_clk depth_ready core_clk
    ahb_hwdata[0] fabric_clk ahb_haddr[0] fabric_clk ahb_hrdata[0] fabric_clk irq_pose_done fabric_clk
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach {port clock} $sample_ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

proc port_figures {port clock} {
    set period [get_property [get_clocks $clock] period]
    if {[get_property [get_ports $port] direction] eq "input"} {
        set setup [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
        set hold [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0]
        return [list setup [expr {$period - [sta::time_sta_ui [$setup slack]]}] \
            hold [expr {-[sta::time_sta_ui [$hold slack]]}]]
    }
    set late [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    set early [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0]
    return [list late [expr {$period - [sta::time_sta_ui [$late slack]]}] \
        early [sta::time_sta_ui [$early slack]]]
}

set figures {}
foreach {port clock} $sample_ports { dict set figures $port derated [port_figures $port $clock] }
unset_timing_derate
foreach {port clock} $sample_ports { dict set figures $port plain [port_figures $port $clock] }

set report [open $build/reports/views_${corner}_ports.rpt w]
puts $report "port\tclock\tcheck\tderated_ns\tplain_ns"
foreach {port clock} $sample_ports {
    foreach {check value} [dict get $figures $port derated] {
        puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" $port $clock $check $value \
            [dict get $figures $port plain $check]]
    }
}
close $report

# the model read back by the timer
read_liberty $library
puts "views: $library read back, [llength [get_lib_pins kearney_icp_$corner/kearney_icp/*]] pins"
