set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
source flow/clock_report.tcl
load_stage 5_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# capacity
# Lower layers lose more to pin access and the rails, so less of them is
# offered; the adjustments are set here, after placement, because the placer
# would read them too.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

source flow/layer_plan.tcl

global_route -congestion_report_file $build/reports/6_groute_congestion.rpt
set_forecast slow
estimate_parasitics -global_routing

# antennas
repair_antennas $tech_diode_cell -ratio_margin $antenna_ratio_margin

# repair on routed estimates
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin

# Cells that the earlier stages upsized beyond what the routed estimate needs
# go back down, keeping the stage's margin, so that repair's area stays
# within the outline's utilization.
repair_timing -recover_power 100 -setup_margin $route_setup_margin
set_forecast fast
estimate_parasitics -global_routing
repair_hold $route_hold_margin
set_forecast slow
detailed_placement
check_placement -verbose
global_route -end_incremental

# Nets that repair added were routed around those already in place, some at
# three times their length, so the whole design is routed again.
global_route -congestion_report_file $build/reports/6_groute_congestion.rpt
estimate_parasitics -global_routing
check_antennas -report_file $build/reports/6_groute_antennas.rpt
puts "global route: [report_net_layers $build/reports/6_groute_net_layers.rpt] planned nets leave their range"

check_constraints
check_supplies
save_stage 6_groute
report_stage_timing 6_groute
report_clocks 6_groute
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $build/reports/6_groute_electrical.rpt
report_design_area
