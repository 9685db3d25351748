name,figure,value
ire_tile,bench_latency_cycles,29
ire_tile,cell_area_um2,503783
ire_tile,core_area_um2,808838
ire_tile,die_area_um2,824521
ire_tile,excepted_endpoints,0
ire_tile,exceptions,2
ire_tile,hold_slack_ns,0.124909
ire_tile,period_ns,7.5
ire_tile,power_mw,24.2091
ire_tile,setup_slack_ns,0.063665
ire_tile,synth_cells,38511
ire_tile,timed_endpoints,11226
ire_tile,wire_length_um,1.62379e+06
