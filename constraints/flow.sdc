# Layout constraints. scan_en and scan_mode stay free, so that repair sees
# the shift paths as well as the functional ones, and the scan ports carry
# their shift budget. The layout is built for the 100 MHz grade, and the
# same layout is signed off at the specification's 80 MHz too.
set functional_core_period 10.0
set core_period $functional_core_period
set fabric_period 20.0
set scan_case ""
set scan_period 50.0
source constraints/kearney_icp.sdc
