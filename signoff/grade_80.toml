# the specification's 80 MHz
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in func: a fifth of the core period
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the implementation's own power bound, on the sign-off's workload at 80 MHz
[[goal]]
figure = "power_mw"
max = 95

# the setup bound at the slow corner
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 2.5

# irq_pose_done within 1 ms of the frame's last transfer on the workload at
# ITER_LIMIT 31, with the budget that the specification gives for the grade
[[goal]]
figure = "bench_budget_irq_cycles"
max = 80000
