name,figure,value
wetherby_eq,bench_burst_cycles,494
wetherby_eq,cell_area_um2,3.29323e+06
wetherby_eq,core_area_um2,5.7416e+06
wetherby_eq,die_area_um2,5.89135e+06
wetherby_eq,excepted_endpoints,380
wetherby_eq,exceptions,20
wetherby_eq,hold_slack_ns,0.007651
wetherby_eq,max_delays_ns,26.5
wetherby_eq,period_ns,7.8125
wetherby_eq,power_mw,206.395
wetherby_eq,setup_slack_ns,-2.62967
wetherby_eq,synth_cells,415102
wetherby_eq,timed_endpoints,62102
wetherby_eq,wire_length_um,1.25563e+07
