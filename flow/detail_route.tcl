set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
load_stage 6_groute
set_routing_layers -signal $signal_layers -clock $clock_layers

# The netlist and placement stay those of the global route, so that its
# estimate can be held against extraction of the same design. Repair on
# the extracted wires is the ECO stage's.
detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/reports/7_route_antennas.rpt]

# fill
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

check_constraints
check_supplies
save_stage 7_route
extract_corners $build/7_route
report_stage_timing 7_route
puts "route: $antennas antenna violations"
puts "route: [report_net_layers $build/reports/7_route_net_layers.rpt] planned nets leave their range"
