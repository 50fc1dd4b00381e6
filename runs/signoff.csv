name,figure,value
tranent_vpu,bench_latency_cycles,11
tranent_vpu,bench_macs_per_cycle,16
tranent_vpu,bench_ops_per_cycle,1
tranent_vpu,cell_area_um2,5538.27
tranent_vpu,core_area_um2,69498.8
tranent_vpu,die_area_um2,71867
tranent_vpu,excepted_endpoints,372
tranent_vpu,exceptions,14
tranent_vpu,hold_slack_ns,0.006584
tranent_vpu,max_delays_ns,0.943
tranent_vpu,period_ns,0.943
tranent_vpu,power_mw,287.377
tranent_vpu,setup_slack_ns,0.096955
tranent_vpu,synth_cells,17161
tranent_vpu,timed_endpoints,42840
tranent_vpu,wire_length_um,401578
tranent_vpu_1150,bench_latency_cycles,11
tranent_vpu_1150,bench_macs_per_cycle,16
tranent_vpu_1150,bench_ops_per_cycle,1
tranent_vpu_1150,cell_area_um2,5540.25
tranent_vpu_1150,core_area_um2,69498.8
tranent_vpu_1150,die_area_um2,71867
tranent_vpu_1150,excepted_endpoints,372
tranent_vpu_1150,exceptions,14
tranent_vpu_1150,hold_slack_ns,0.00649
tranent_vpu_1150,max_delays_ns,0.869
tranent_vpu_1150,period_ns,0.869
tranent_vpu_1150,power_mw,312.026
tranent_vpu_1150,setup_slack_ns,0.08975
tranent_vpu_1150,synth_cells,17161
tranent_vpu_1150,timed_endpoints,42840
tranent_vpu_1150,wire_length_um,399861
tranent_vpu_eco,bench_latency_cycles,11
tranent_vpu_eco,bench_macs_per_cycle,16
tranent_vpu_eco,bench_ops_per_cycle,1
tranent_vpu_eco,cell_area_um2,5538.27
tranent_vpu_eco,core_area_um2,69498.8
tranent_vpu_eco,die_area_um2,71867
tranent_vpu_eco,excepted_endpoints,372
tranent_vpu_eco,exceptions,14
tranent_vpu_eco,hold_slack_ns,0.006584
tranent_vpu_eco,max_delays_ns,0.943
tranent_vpu_eco,period_ns,0.943
tranent_vpu_eco,power_mw,287.378
tranent_vpu_eco,setup_slack_ns,0.096953
tranent_vpu_eco,synth_cells,17161
tranent_vpu_eco,timed_endpoints,42840
tranent_vpu_eco,wire_length_um,412329
tranent_vpu_eco_1150,bench_latency_cycles,11
tranent_vpu_eco_1150,bench_macs_per_cycle,16
tranent_vpu_eco_1150,bench_ops_per_cycle,1
tranent_vpu_eco_1150,cell_area_um2,5540.34
tranent_vpu_eco_1150,core_area_um2,69498.8
tranent_vpu_eco_1150,die_area_um2,71867
tranent_vpu_eco_1150,excepted_endpoints,372
tranent_vpu_eco_1150,exceptions,14
tranent_vpu_eco_1150,hold_slack_ns,0.00649
tranent_vpu_eco_1150,max_delays_ns,0.869
tranent_vpu_eco_1150,period_ns,0.869
tranent_vpu_eco_1150,power_mw,312.026
tranent_vpu_eco_1150,setup_slack_ns,0.045353
tranent_vpu_eco_1150,synth_cells,17161
tranent_vpu_eco_1150,timed_endpoints,42840
tranent_vpu_eco_1150,wire_length_um,410542
vpu_checker,bench_latency_cycles,11
vpu_checker,bench_macs_per_cycle,16
vpu_checker,bench_ops_per_cycle,1
vpu_checker,cell_area_um2,2442.53
vpu_checker,core_area_um2,10587.2
vpu_checker,die_area_um2,11701.3
vpu_checker,excepted_endpoints,0
vpu_checker,exceptions,2
vpu_checker,hold_slack_ns,0.007398
vpu_checker,period_ns,0.943
vpu_checker,power_mw,22.7791
vpu_checker,setup_slack_ns,0.034512
vpu_checker,synth_cells,9597
vpu_checker,timed_endpoints,16992
vpu_checker,wire_length_um,127359
vpu_checker_1150,bench_latency_cycles,11
vpu_checker_1150,bench_macs_per_cycle,16
vpu_checker_1150,bench_ops_per_cycle,1
vpu_checker_1150,cell_area_um2,2460.05
vpu_checker_1150,core_area_um2,10587.2
vpu_checker_1150,die_area_um2,11701.3
vpu_checker_1150,excepted_endpoints,0
vpu_checker_1150,exceptions,2
vpu_checker_1150,hold_slack_ns,0.008806
vpu_checker_1150,period_ns,0.869
vpu_checker_1150,power_mw,24.685
vpu_checker_1150,setup_slack_ns,0.038003
vpu_checker_1150,synth_cells,9597
vpu_checker_1150,timed_endpoints,16992
vpu_checker_1150,wire_length_um,128183
vpu_slice,bench_latency_cycles,11
vpu_slice,bench_macs_per_cycle,16
vpu_slice,bench_ops_per_cycle,1
vpu_slice,cell_area_um2,4903.74
vpu_slice,core_area_um2,9870.54
vpu_slice,die_area_um2,10749.5
vpu_slice,excepted_endpoints,0
vpu_slice,exceptions,2
vpu_slice,hold_slack_ns,0.008155
vpu_slice,period_ns,0.943
vpu_slice,power_mw,64.7193
vpu_slice,setup_slack_ns,0.036687
vpu_slice,synth_cells,24748
vpu_slice,timed_endpoints,23890
vpu_slice,wire_length_um,246046
vpu_slice_1150,bench_latency_cycles,11
vpu_slice_1150,bench_macs_per_cycle,16
vpu_slice_1150,bench_ops_per_cycle,1
vpu_slice_1150,cell_area_um2,5069.54
vpu_slice_1150,core_area_um2,9870.54
vpu_slice_1150,die_area_um2,10749.5
vpu_slice_1150,excepted_endpoints,0
vpu_slice_1150,exceptions,2
vpu_slice_1150,hold_slack_ns,0.004979
vpu_slice_1150,period_ns,0.869
vpu_slice_1150,power_mw,70.308
vpu_slice_1150,setup_slack_ns,0.016814
vpu_slice_1150,synth_cells,24748
vpu_slice_1150,timed_endpoints,23890
vpu_slice_1150,wire_length_um,247710
