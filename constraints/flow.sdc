# Layout constraints. scan_en and scan_mode stay free, so that repair sees
# the shift paths as well as the functional ones, and the scan ports carry
# their shift budget. The layout is built for the 100 MHz grade, and the
# same layout is signed off at the specification's 80 MHz too. Its core
# clock aims at 10.5 ns: at 10 ns repair took the routed cells to 48.7% of
# the rows (build A10), against the outline's 45% and the one point that the
# floorplan check allows, and at 10.5 ns to 45.8% (V105). The ECO stage then
# repairs against the grade's 10 ns (flow_grade.sdc).
set functional_core_period 10.5
set core_period $functional_core_period
set fabric_period 20.0
set scan_case ""
set scan_period 50.0
source constraints/kearney_icp.sdc
