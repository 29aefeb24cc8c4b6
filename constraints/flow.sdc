# Layout constraints. scan_en and scan_mode stay free, so that repair sees
# the shift paths as well as the functional ones, and the scan ports carry
# their shift budget.
set core_period 12.5
set fabric_period 20.0
set scan_case ""
set scan_period 50.0
source constraints/kearney_icp.sdc
