name,figure,value
sre_strip,bench_px_per_cycle,16
sre_strip,cell_area_um2,530462
sre_strip,core_area_um2,1.16778e+06
sre_strip,die_area_um2,1.16778e+06
sre_strip,excepted_endpoints,444
sre_strip,exceptions,10
sre_strip,hold_slack_ns,0.07483
sre_strip,max_delays_ns,4
sre_strip,multicycles,7
sre_strip,period_ns,8
sre_strip,power_mw,30.024
sre_strip,setup_slack_ns,0.089591
sre_strip,synth_cells,24436
sre_strip,timed_endpoints,18319
sre_strip,wire_length_um,1.72217e+06
sre_strip_140,bench_px_per_cycle,16
sre_strip_140,cell_area_um2,533524
sre_strip_140,core_area_um2,1.16778e+06
sre_strip_140,die_area_um2,1.16778e+06
sre_strip_140,excepted_endpoints,444
sre_strip_140,exceptions,10
sre_strip_140,hold_slack_ns,0.030292
sre_strip_140,max_delays_ns,3.57
sre_strip_140,multicycles,7
sre_strip_140,period_ns,7.14
sre_strip_140,power_mw,33.861
sre_strip_140,setup_slack_ns,0.183507
sre_strip_140,synth_cells,24139
sre_strip_140,timed_endpoints,18319
sre_strip_140,wire_length_um,1.73904e+06
sre_strip_140lp,bench_px_per_cycle,16
sre_strip_140lp,cell_area_um2,530699
sre_strip_140lp,core_area_um2,1.16778e+06
sre_strip_140lp,die_area_um2,1.16778e+06
sre_strip_140lp,excepted_endpoints,496
sre_strip_140lp,exceptions,10
sre_strip_140lp,hold_slack_ns,0.034489
sre_strip_140lp,max_delays_ns,3.57
sre_strip_140lp,multicycles,7
sre_strip_140lp,period_ns,7.14
sre_strip_140lp,power_mw,27.6719
sre_strip_140lp,setup_slack_ns,0.228096
sre_strip_140lp,synth_cells,24079
sre_strip_140lp,timed_endpoints,18369
sre_strip_140lp,wire_length_um,1.63046e+06
sre_top,bench_px_per_cycle,16
sre_top,cell_area_um2,642216
sre_top,core_area_um2,6.93144e+06
sre_top,die_area_um2,6.93798e+06
sre_top,excepted_endpoints,3005
sre_top,exceptions,13
sre_top,hold_slack_ns,0.024377
sre_top,max_delays_ns,12
sre_top,period_ns,8
sre_top,power_mw,157.065
sre_top,setup_slack_ns,0.178572
sre_top,synth_cells,30355
sre_top,timed_endpoints,24903
sre_top,wire_length_um,2.77191e+06
sre_top_140,bench_px_per_cycle,16
sre_top_140,cell_area_um2,649348
sre_top_140,core_area_um2,6.93144e+06
sre_top_140,die_area_um2,6.93798e+06
sre_top_140,excepted_endpoints,3003
sre_top_140,exceptions,13
sre_top_140,hold_slack_ns,0.058604
sre_top_140,max_delays_ns,10.71
sre_top_140,period_ns,7.14
sre_top_140,power_mw,177.669
sre_top_140,setup_slack_ns,0.01931
sre_top_140,synth_cells,30987
sre_top_140,timed_endpoints,24947
sre_top_140,wire_length_um,2.78095e+06
sre_top_140_id,bench_px_per_cycle,16
sre_top_140_id,cell_area_um2,649348
sre_top_140_id,core_area_um2,6.93144e+06
sre_top_140_id,die_area_um2,6.93798e+06
sre_top_140_id,excepted_endpoints,3003
sre_top_140_id,exceptions,13
sre_top_140_id,hold_slack_ns,0.058604
sre_top_140_id,max_delays_ns,10.71
sre_top_140_id,period_ns,7.14
sre_top_140_id,power_mw,177.674
sre_top_140_id,setup_slack_ns,-0.015599
sre_top_140_id,synth_cells,31142
sre_top_140_id,timed_endpoints,24947
sre_top_140_id,wire_length_um,2.78447e+06
sre_top_140_repair,bench_px_per_cycle,16
sre_top_140_repair,cell_area_um2,659253
sre_top_140_repair,core_area_um2,6.93144e+06
sre_top_140_repair,die_area_um2,6.93798e+06
sre_top_140_repair,excepted_endpoints,2893
sre_top_140_repair,exceptions,13
sre_top_140_repair,hold_slack_ns,0.038937
sre_top_140_repair,max_delays_ns,10.71
sre_top_140_repair,period_ns,7.14
sre_top_140_repair,power_mw,179.213
sre_top_140_repair,setup_slack_ns,0.251005
sre_top_140_repair,synth_cells,30752
sre_top_140_repair,timed_endpoints,24989
sre_top_140_repair,wire_length_um,2.9548e+06
sre_top_140lp,bench_px_per_cycle,16
sre_top_140lp,cell_area_um2,621131
sre_top_140lp,core_area_um2,6.93144e+06
sre_top_140lp,die_area_um2,6.93798e+06
sre_top_140lp,excepted_endpoints,3093
sre_top_140lp,exceptions,13
sre_top_140lp,hold_slack_ns,0.060341
sre_top_140lp,max_delays_ns,10.71
sre_top_140lp,period_ns,7.14
sre_top_140lp,power_mw,117.477
sre_top_140lp,setup_slack_ns,0.181998
sre_top_140lp,synth_cells,26413
sre_top_140lp,timed_endpoints,25199
sre_top_140lp,wire_length_um,2.57985e+06
sre_top_bgr,bench_px_per_cycle,16
sre_top_bgr,cell_area_um2,643539
sre_top_bgr,core_area_um2,6.93144e+06
sre_top_bgr,die_area_um2,6.93798e+06
sre_top_bgr,excepted_endpoints,3013
sre_top_bgr,exceptions,13
sre_top_bgr,hold_slack_ns,0.029185
sre_top_bgr,max_delays_ns,12
sre_top_bgr,period_ns,8
sre_top_bgr,power_mw,157.082
sre_top_bgr,setup_slack_ns,0.178618
sre_top_bgr,synth_cells,30872
sre_top_bgr,timed_endpoints,24915
sre_top_bgr,wire_length_um,2.78418e+06
