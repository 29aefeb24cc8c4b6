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
except = []
reason = "filled in from the ECO run"

# the ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0
