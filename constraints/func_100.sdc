# 100 MHz grade
set functional_core_period 10.0
set core_period $functional_core_period
set fabric_period 20.0
set scan_case 0
source constraints/kearney_icp.sdc
