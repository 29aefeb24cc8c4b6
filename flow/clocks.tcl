set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/clock_report.tcl
load_stage $::env(CLOCK_STAGE)
report_clocks $::env(CLOCK_STAGE)
