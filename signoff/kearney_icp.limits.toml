# kearney_icp, the specification's limits

kind = "block"
kit = "sky130hd"

# planned size 38,000 cells; this is the ceiling, twice the estimate
cells = 76000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[timing]
max_delay_ns = 12.5

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# port budgets, functional mode
[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ahb_*", "irq_pose_done", "fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# throughput, from the bench's workload run
[[goal]]
figure = "bench_point_interval_cycles"
max = 5

[[goal]]
figure = "bench_iteration_cycles"
max = 3000

[[goal]]
figure = "bench_pose_latency_cycles"
max = 60000

# outline, fixed at RTL freeze: 3:1 strip at 45% utilization, die 3,185.50 x 1,074.40 um
[[goal]]
figure = "die_area_um2"
min = 3419000
max = 3426000
