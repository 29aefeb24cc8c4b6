source flow/settings.tcl
set target_utilization 0.40
