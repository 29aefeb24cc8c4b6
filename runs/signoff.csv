name,figure,value
kearney_icp,bench_iteration_cycles,2841
kearney_icp,bench_point_interval_cycles,5
kearney_icp,bench_pose_latency_cycles,56833
kearney_icp,cell_area_um2,407879
kearney_icp,core_area_um2,3.33188e+06
kearney_icp,die_area_um2,3.4225e+06
kearney_icp,excepted_endpoints,2714
kearney_icp,exceptions,8
kearney_icp,hold_slack_ns,0.09916
kearney_icp,max_delays_ns,12.5
kearney_icp,period_ns,12.5
kearney_icp,power_mw,128.397
kearney_icp,setup_slack_ns,1.35686
kearney_icp,synth_cells,32294
kearney_icp,timed_endpoints,25803
kearney_icp,wire_length_um,2.79322e+06
