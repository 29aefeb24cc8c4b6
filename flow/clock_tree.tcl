set corners {slow fast}
source flow/load.tcl
source flow/clock_report.tcl
load_stage 4_detail
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# trees
# One tree for each clock. The SRAM clock pins are sinks of the register
# tree, and the branches behind the unit clock gates are balanced with it.
clock_tree_synthesis -root_buf $tech_clock_root -buf_list $tech_clock_buffers -max_skew $clock_max_skew
estimate_parasitics -placement

# reset tree
# It follows the clock trees, whose builder then sees the placement that
# detailed placement left.
source flow/reset_tree.tcl

# constraints against the built tree
# The port budgets now count from the registers' mean arrival.
set clock_tree_built 1
read_sdc constraints/flow.sdc
set_corner_rc
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $clock_setup_margin

# Cells that placement upsized beyond what the built tree needs go back down,
# keeping the stage's margin, so that repair's area stays within the outline's
# utilization.
repair_timing -recover_power 100 -setup_margin $clock_setup_margin
repair_hold $clock_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constraints
check_supplies
save_stage 5_cts
report_stage_timing 5_cts
report_clocks 5_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $build/reports/5_cts_electrical.rpt
report_design_area
