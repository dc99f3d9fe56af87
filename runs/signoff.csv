name,figure,value
wetherby_eq,bench_burst_cycles,494
wetherby_eq,cell_area_um2,3.29754e+06
wetherby_eq,core_area_um2,5.7416e+06
wetherby_eq,die_area_um2,5.89135e+06
wetherby_eq,excepted_endpoints,382
wetherby_eq,exceptions,20
wetherby_eq,hold_slack_ns,0.08041
wetherby_eq,max_delays_ns,26.5
wetherby_eq,period_ns,7.8125
wetherby_eq,power_mw,206.625
wetherby_eq,setup_slack_ns,-0.881054
wetherby_eq,synth_cells,415051
wetherby_eq,timed_endpoints,62107
wetherby_eq,wire_length_um,1.26027e+07
wetherby_eq-eco,bench_burst_cycles,494
wetherby_eq-eco,cell_area_um2,3.29714e+06
wetherby_eq-eco,core_area_um2,5.7416e+06
wetherby_eq-eco,die_area_um2,5.89135e+06
wetherby_eq-eco,eco_changed_pct,0.0613345
wetherby_eq-eco,eco_moved_pct,0.019048
wetherby_eq-eco,excepted_endpoints,380
wetherby_eq-eco,exceptions,20
wetherby_eq-eco,hold_slack_ns,0.080016
wetherby_eq-eco,max_delays_ns,26.5
wetherby_eq-eco,period_ns,7.5
wetherby_eq-eco,setup_slack_ns,-1.19694
wetherby_eq-eco,synth_cells,415102
wetherby_eq-eco,timed_endpoints,62102
wetherby_eq-eco,wire_length_um,1.25585e+07
