name,figure,value
tranent_vpu,bench_latency_cycles,13
tranent_vpu,bench_macs_per_cycle,16
tranent_vpu,bench_ops_per_cycle,1
tranent_vpu,cell_area_um2,7289.3
tranent_vpu,core_area_um2,69498.8
tranent_vpu,die_area_um2,71867
tranent_vpu,excepted_endpoints,372
tranent_vpu,exceptions,14
tranent_vpu,hold_slack_ns,0.006313
tranent_vpu,max_delays_ns,0.943
tranent_vpu,period_ns,0.943
tranent_vpu,power_mw,287.638
tranent_vpu,setup_slack_ns,0.089702
tranent_vpu,synth_cells,18354
tranent_vpu,timed_endpoints,44614
tranent_vpu,wire_length_um,440958
vpu_checker,bench_latency_cycles,13
vpu_checker,bench_macs_per_cycle,16
vpu_checker,bench_ops_per_cycle,1
vpu_checker,cell_area_um2,1598.54
vpu_checker,core_area_um2,9111.92
vpu_checker,die_area_um2,10194.3
vpu_checker,excepted_endpoints,0
vpu_checker,exceptions,2
vpu_checker,hold_slack_ns,0.005766
vpu_checker,period_ns,0.943
vpu_checker,power_mw,23.3723
vpu_checker,setup_slack_ns,0.119346
vpu_checker,synth_cells,6272
vpu_checker,timed_endpoints,11480
vpu_checker,wire_length_um,91254
vpu_slice,bench_latency_cycles,13
vpu_slice,bench_macs_per_cycle,16
vpu_slice,bench_ops_per_cycle,1
vpu_slice,cell_area_um2,4959.81
vpu_slice,core_area_um2,9870.54
vpu_slice,die_area_um2,10749.5
vpu_slice,excepted_endpoints,0
vpu_slice,exceptions,2
vpu_slice,hold_slack_ns,0.005742
vpu_slice,period_ns,0.943
vpu_slice,power_mw,64.469
vpu_slice,setup_slack_ns,0.029436
vpu_slice,synth_cells,25153
vpu_slice,timed_endpoints,24106
vpu_slice,wire_length_um,225313
