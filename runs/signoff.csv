name,figure,value
groundsel_tsp,bench_cycles,30835
groundsel_tsp,bench_hit_rate,1
groundsel_tsp,bench_traffic_end_ns,303704
groundsel_tsp,bench_traffic_start_ns,293487
groundsel_tsp,bench_uncontended_latency_cycles,17
groundsel_tsp,bench_word_rate,1
groundsel_tsp,cell_area_um2,274738
groundsel_tsp,core_area_um2,6.52328e+06
groundsel_tsp,die_area_um2,6.58515e+06
groundsel_tsp,excepted_endpoints,1640
groundsel_tsp,exceptions,16
groundsel_tsp,hold_slack_ns,0.089905
groundsel_tsp,max_delays_ns,12.475
groundsel_tsp,period_ns,12.475
groundsel_tsp,power_mw,175.466
groundsel_tsp,setup_slack_ns,0.609328
groundsel_tsp,synth_cells,15930
groundsel_tsp,timed_endpoints,25320
groundsel_tsp,wire_length_um,1.94924e+06
tsp_quadrant,bench_cycles,30835
tsp_quadrant,bench_hit_rate,1
tsp_quadrant,bench_traffic_end_ns,303704
tsp_quadrant,bench_traffic_start_ns,293487
tsp_quadrant,bench_uncontended_latency_cycles,17
tsp_quadrant,bench_word_rate,1
tsp_quadrant,cell_area_um2,144640
tsp_quadrant,core_area_um2,300198
tsp_quadrant,die_area_um2,314447
tsp_quadrant,excepted_endpoints,2794
tsp_quadrant,exceptions,14
tsp_quadrant,hold_slack_ns,0.129408
tsp_quadrant,max_delays_ns,12.475
tsp_quadrant,period_ns,12.475
tsp_quadrant,power_mw,12.7208
tsp_quadrant,setup_slack_ns,0.597384
tsp_quadrant,synth_cells,10897
tsp_quadrant,timed_endpoints,9770
tsp_quadrant,wire_length_um,572235
