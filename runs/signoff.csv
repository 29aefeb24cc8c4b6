name,figure,value
kearney_icp-100,bench_budget_irq_cycles,88084
kearney_icp-100,bench_iteration_cycles,2841
kearney_icp-100,bench_point_interval_cycles,5
kearney_icp-100,bench_pose_latency_cycles,56834
kearney_icp-100,cell_area_um2,420590
kearney_icp-100,core_area_um2,3.33188e+06
kearney_icp-100,die_area_um2,3.4225e+06
kearney_icp-100,excepted_endpoints,3052
kearney_icp-100,exceptions,10
kearney_icp-100,hold_slack_ns,0.092065
kearney_icp-100,max_delays_ns,10
kearney_icp-100,period_ns,10
kearney_icp-100,power_mw,94.2084
kearney_icp-100,setup_slack_ns,0.37115
kearney_icp-100,synth_cells,35037
kearney_icp-100,timed_endpoints,26555
kearney_icp-100,wire_length_um,2.4159e+06
kearney_icp-80,bench_budget_irq_cycles,79561
kearney_icp-80,bench_iteration_cycles,2841
kearney_icp-80,bench_point_interval_cycles,5
kearney_icp-80,bench_pose_latency_cycles,56833
kearney_icp-80,cell_area_um2,420590
kearney_icp-80,core_area_um2,3.33188e+06
kearney_icp-80,die_area_um2,3.4225e+06
kearney_icp-80,excepted_endpoints,3052
kearney_icp-80,exceptions,10
kearney_icp-80,hold_slack_ns,0.092065
kearney_icp-80,max_delays_ns,12.5
kearney_icp-80,period_ns,12.5
kearney_icp-80,power_mw,89.0901
kearney_icp-80,setup_slack_ns,2.70111
kearney_icp-80,synth_cells,35037
kearney_icp-80,timed_endpoints,26555
kearney_icp-80,wire_length_um,2.4159e+06
kearney_icp-eco-100,bench_budget_irq_cycles,88084
kearney_icp-eco-100,bench_iteration_cycles,2841
kearney_icp-eco-100,bench_point_interval_cycles,5
kearney_icp-eco-100,bench_pose_latency_cycles,56834
kearney_icp-eco-100,cell_area_um2,413753
kearney_icp-eco-100,core_area_um2,3.33188e+06
kearney_icp-eco-100,die_area_um2,3.4225e+06
kearney_icp-eco-100,excepted_endpoints,2756
kearney_icp-eco-100,exceptions,8
kearney_icp-eco-100,hold_slack_ns,0.06818
kearney_icp-eco-100,max_delays_ns,10
kearney_icp-eco-100,period_ns,10
kearney_icp-eco-100,power_mw,94.0306
kearney_icp-eco-100,setup_slack_ns,0.135607
kearney_icp-eco-100,synth_cells,34590
kearney_icp-eco-100,timed_endpoints,26001
kearney_icp-eco-100,wire_length_um,2.57268e+06
kearney_icp-eco-80,bench_budget_irq_cycles,79561
kearney_icp-eco-80,bench_iteration_cycles,2841
kearney_icp-eco-80,bench_point_interval_cycles,5
kearney_icp-eco-80,bench_pose_latency_cycles,56833
kearney_icp-eco-80,cell_area_um2,413753
kearney_icp-eco-80,core_area_um2,3.33188e+06
kearney_icp-eco-80,die_area_um2,3.4225e+06
kearney_icp-eco-80,excepted_endpoints,2756
kearney_icp-eco-80,exceptions,8
kearney_icp-eco-80,hold_slack_ns,0.06818
kearney_icp-eco-80,max_delays_ns,12.5
kearney_icp-eco-80,period_ns,12.5
kearney_icp-eco-80,power_mw,88.9608
kearney_icp-eco-80,setup_slack_ns,2.63561
kearney_icp-eco-80,synth_cells,34590
kearney_icp-eco-80,timed_endpoints,26001
kearney_icp-eco-80,wire_length_um,2.57268e+06
