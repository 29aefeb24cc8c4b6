set core_period 12.5
set fabric_period 20.0
set scan_case 0
source constraints/kearney_icp.sdc
