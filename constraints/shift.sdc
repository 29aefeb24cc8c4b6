# the tester drives both clocks at 20 MHz during shift
set functional_core_period 12.5
set core_period 50.0
set fabric_period 50.0
set scan_case 1
source constraints/kearney_icp.sdc
