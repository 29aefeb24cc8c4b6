source flow/load.tcl
load_stage 2_floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/sram_capture.tcl

global_placement -density $place_density -timing_driven
release_unit_regions

source flow/spare_cells.tcl
source flow/scan_stitch.tcl

buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement

check_constraints
check_supplies
save_stage 3_place
report_stage_timing 3_place
