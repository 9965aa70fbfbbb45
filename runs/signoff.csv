name,figure,value
rau_part,bench_completion_latency_max,5
rau_part,bench_completion_to_egress_max,17
rau_part,bench_dead_cycles_max,0
rau_part,bench_shift_cycles,400
rau_part,bench_sustained_from_ns,3763
rau_part,bench_sustained_to_ns,109679
rau_part,cell_area_um2,470434
rau_part,core_area_um2,1.44127e+06
rau_part,die_area_um2,1.46183e+06
rau_part,excepted_endpoints,2812
rau_part,exceptions,9
rau_part,hold_slack_ns,0.053455
rau_part,ir_drop_judged_pct,0.0967708
rau_part,max_delays_ns,10
rau_part,period_ns,8.5333
rau_part,power_mw,19.2183
rau_part,setup_slack_ns,0.113444
rau_part,synth_cells,15945
rau_part,timed_endpoints,42486
rau_part,wire_length_um,2.07819e+06
rau_top,bench_completion_latency_max,5
rau_top,bench_completion_to_egress_max,17
rau_top,bench_dead_cycles_max,0
rau_top,bench_shift_cycles,400
rau_top,bench_sustained_from_ns,3763
rau_top,bench_sustained_to_ns,109679
rau_top,cell_area_um2,560376
rau_top,core_area_um2,7.90261e+06
rau_top,die_area_um2,7.96097e+06
rau_top,excepted_endpoints,9424
rau_top,exceptions,29
rau_top,hold_slack_ns,0.050285
rau_top,ir_drop_judged_pct,0.910729
rau_top,max_delays_ns,38.5333
rau_top,period_ns,8.5333
rau_top,power_mw,130.049
rau_top,setup_slack_ns,0.202649
rau_top,synth_cells,21578
rau_top,timed_endpoints,52488
rau_top,wire_length_um,2.58833e+06
