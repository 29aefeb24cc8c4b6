# Layout constraints. scan_en and scan_mode stay free, so that repair sees
# the shift paths as well as the functional ones. The layout is built for
# the 100 MHz grade, and the same layout is signed off at the
# specification's 80 MHz too. Its core
# clock aims at 10.5 ns: at 10 ns repair took the routed cells to 48.7% of
# the rows (build A10), against the outline's 45% and the one point that the
# floorplan check allows, and at 10.5 ns to 45.8% (V105). The ECO stage then
# repairs against the grade's 10 ns (flow_grade.sdc).
set functional_core_period 10.5
set core_period $functional_core_period
set fabric_period 20.0
set scan_case ""
# The scan ports carry the func budget of the specification's 12.5 ns
# period, 2.5 ns, the larger of the two grades'. A chain's first flip-flop
# is padded for hold against the other clock's reference, and on that path
# the 80 MHz setup goal of +2.5 ns is 0.5 ns harder than the 100 MHz goal,
# since the budget is a fifth of the period. The shift mode's 5 ns within
# its 50 ns period is met by far.
set scan_port_period 12.5
source constraints/kearney_icp.sdc
