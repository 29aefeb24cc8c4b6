set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
load_stage 6_groute
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 1

# repair on extracted wires
# Estimates from the global routes came out up to 1.4 ns off the extracted
# slack, either way, so the last repair works on the routed wires, and only
# the nets that it touches are routed again.
extract_corners $build/7_route
global_route -start_incremental
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/7_route_antennas.rpt]

# fill
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

check_constraints
check_supplies
save_stage 7_route
puts "route: $antennas antenna violations"
