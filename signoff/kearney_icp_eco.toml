include = ["signoff/kearney_icp.limits.toml", "signoff/kearney_icp_common.toml", "signoff/eco_grade_$grade.toml"]
name = "kearney_icp-eco-$grade"
patience = 3

# Release 1.5: the track cycle budget, made as a functional ECO on release
# 1.4's routed database, signed off at both grades
[vars]
grade = "80"

[files]
synth = "build/eco/1_synth.v"
def = "build/eco/9_final.def"
gds = "build/eco/9_final.gds"

# The workload of the power figure is release 1.4's, unchanged; the bench's
# budget runs come after the existing runs' own checks.
[power]
workload = "test=workload"

[frozen]
start = "build/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["met5"]
# The ECO removes the base gates that the patch leaves driving nothing (the
# list is the ECO run's record, 8_eco_record.rpt), and adds the new scan
# flip-flops as sinks of the configuration and result gates' branches and
# of the core clock's leaves.
except = [
    "_31487_", "_33612_", "_33613_", "_33614_", "_33615_", "_33616_",
    "_37451_", "_37452_", "_37455_", "_37456_", "_37458_", "_37460_",
    "_37462_", "_37464_", "_37466_", "_59998_", "_60239_", "rebuffer2017",
    "rebuffer5230", "rebuffer17107", "_33610_", "_33611_", "_37426_", "_37454_",
    "_37457_", "_37459_", "_37461_", "_37463_", "_37465_", "_59997_",
    "rebuffer1479", "rebuffer1492", "rebuffer17108", "rebuffer2974", "rebuffer17096", "rebuffer2973",
    "_33609_", "_33606_",
    "u_regs.track_budget_q*", "u_regs.result_budget_q*", "u_control.result_budget_q*", "u_control.budget_over_q*",
]
reason = """gates swept by the patch, and the new flip-flops of TRACK_BUDGET, RESULT_STATUS.BUDGET and the
budget check on the clock tree's leaves"""

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

# The patch's own synthesized cells are its cone of 181 gates and its 20
# flip-flops (eco/cones.py on the patched netlist); the ECO may add twice that.
[[goal]]
figure = "cells_added"
max = 402
