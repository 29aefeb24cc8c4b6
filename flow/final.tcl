set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/clock_report.tcl
load_stage 8_eco

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the wires it reads.
save_stage 9_final

extract_corners $build/9_final

report_stage_timing 9_final
report_clocks 9_final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $build/reports/9_final_electrical.rpt
set macros [macro_cells]
report_checks -path_delay max -from $macros -group_path_count 8 -endpoint_path_count 1 -digits 3 \
    -fields {slew cap fanout} > $build/reports/9_final_sram.rpt
report_design_area
