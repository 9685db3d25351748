name,figure,value
ire_tile,bench_latency_cycles,29
ire_tile,cell_area_um2,505479
ire_tile,core_area_um2,808838
ire_tile,die_area_um2,824521
ire_tile,excepted_endpoints,0
ire_tile,exceptions,2
ire_tile,hold_slack_ns,0.104525
ire_tile,period_ns,7.5
ire_tile,power_mw,24.2599
ire_tile,setup_slack_ns,0.234625
ire_tile,synth_cells,38774
ire_tile,timed_endpoints,11130
ire_tile,wire_length_um,1.51792e+06
ire_top,bench_results_per_kcycle,500
ire_top,cell_area_um2,397488
ire_top,core_area_um2,5.09751e+06
ire_top,die_area_um2,5.13636e+06
ire_top,excepted_endpoints,8
ire_top,exceptions,6
ire_top,hold_slack_ns,0.01973
ire_top,max_delays_ns,7.5
ire_top,period_ns,7.5
ire_top,power_mw,145.052
ire_top,setup_slack_ns,0.016135
ire_top,synth_cells,7741
ire_top,timed_endpoints,13112
ire_top,wire_length_um,2.90874e+06
ire_top-eco,bench_results_per_kcycle,500
ire_top-eco,cell_area_um2,396838
ire_top-eco,core_area_um2,5.09751e+06
ire_top-eco,die_area_um2,5.13636e+06
ire_top-eco,excepted_endpoints,10
ire_top-eco,exceptions,6
ire_top-eco,hold_slack_ns,0.067549
ire_top-eco,max_delays_ns,7.5
ire_top-eco,period_ns,7.5
ire_top-eco,power_mw,144.86
ire_top-eco,setup_slack_ns,0.073135
ire_top-eco,synth_cells,7749
ire_top-eco,timed_endpoints,13113
ire_top-eco,wire_length_um,2.96054e+06
