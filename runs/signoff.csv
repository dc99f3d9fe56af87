name,figure,value
wetherby_eq,bench_burst_cycles,494
wetherby_eq,cell_area_um2,3.41844e+06
wetherby_eq,core_area_um2,5.68031e+06
wetherby_eq,die_area_um2,5.82928e+06
wetherby_eq,excepted_endpoints,374
wetherby_eq,exceptions,18
wetherby_eq,hold_slack_ns,-0.212592
wetherby_eq,max_delays_ns,26.5
wetherby_eq,period_ns,7.8125
wetherby_eq,power_mw,193.623
wetherby_eq,setup_slack_ns,-3.01946
wetherby_eq,synth_cells,419973
wetherby_eq,timed_endpoints,57631
wetherby_eq,wire_length_um,1.30855e+07
