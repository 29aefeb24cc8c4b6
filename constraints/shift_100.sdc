# 100 MHz grade, shift at the specification's 20 MHz
set functional_core_period 10.0
set core_period 50.0
set fabric_period 50.0
set scan_case 1
source constraints/kearney_icp.sdc
