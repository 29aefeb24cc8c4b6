# 100 MHz grade of the same layout; make writes its design file from design.json
design = "build/grade_100/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func_100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_100.sdc"]

# scan ports in func: a fifth of the core period
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the implementation's own power bound, on the sign-off's workload at 100 MHz
[[goal]]
figure = "power_mw"
max = 102

# the setup bound at the slow corner
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.25

# irq_pose_done within 1 ms of the frame's last transfer on the workload at
# ITER_LIMIT 31, with the budget that the specification gives for the grade
[[goal]]
figure = "bench_budget_irq_cycles"
max = 100000
