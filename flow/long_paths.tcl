# The paths that the logic column's place lengthens, timed on the detailed
# placement at one grade's core period (LONG_PATH_SDC): the index entry into
# the bank address, which the search cycle map gives no extra stage, and
# the pose into the transform.
source flow/load.tcl
set constraints $::env(LONG_PATH_SDC)
load_stage 4_detail $constraints
estimate_parasitics -placement
set period [get_property [get_clocks core_clk] period]
set bank_address {}
foreach macro [macro_cells] {
    if {[string match {u_search*} [get_full_name $macro]]} {
        lappend bank_address {*}[get_pins -quiet -of_objects $macro -filter "name =~ addr0*"]
    }
}
set long_paths [list \
    "index entry to the bank address" [get_cells -quiet u_voxel_index.u_ram_*.rdata_q*] $bank_address \
    "pose into the transform" [get_cells -quiet {u_regs.pose_r_q* u_regs.pose_t_q*}] [get_cells -quiet u_transform.*]]
set path_file $build/reports/long_paths_[string map {. p} $period].rpt
set report [open $path_file w]
foreach {label from to} $long_paths {
    if {![llength $from] || ![llength $to]} { fail "long paths: no cells for $label" }
    set path [lindex [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack] 0]
    if {$path eq ""} { fail "long paths: no timed path for $label at $period ns" }
    set line [format "%-34s at %4.1f ns: worst slack %7.3f ns, %s to %s" $label $period \
        [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    puts $report $line
    puts "long paths: $line"
}
close $report
foreach {label from to} $long_paths {
    report_checks -path_delay max -from $from -to $to -digits 3 -fields {slew cap fanout} >> $path_file
}
