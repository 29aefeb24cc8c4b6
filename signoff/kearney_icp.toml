include = ["signoff/kearney_icp.limits.toml", "signoff/kearney_icp_common.toml", "signoff/grade_$grade.toml"]
name = "kearney_icp-$grade"
patience = 3

# speed grade, in MHz: 80 is the specification's, and 100 signs off the same
# layout at a 10 ns core period
[vars]
grade = "80"

[files]
synth = "build/1_synth.v"
def = "build/9_final.def"
gds = "build/9_final.gds"
