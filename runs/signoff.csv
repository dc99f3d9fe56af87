name,figure,value
wetherby_eq,bench_burst_cycles,494
wetherby_eq,cell_area_um2,3.29506e+06
wetherby_eq,core_area_um2,5.7416e+06
wetherby_eq,die_area_um2,5.89135e+06
wetherby_eq,excepted_endpoints,380
wetherby_eq,exceptions,20
wetherby_eq,hold_slack_ns,-0.352524
wetherby_eq,max_delays_ns,26.5
wetherby_eq,period_ns,7.8125
wetherby_eq,power_mw,207.327
wetherby_eq,setup_slack_ns,-2.15079
wetherby_eq,synth_cells,415102
wetherby_eq,timed_endpoints,62102
wetherby_eq,wire_length_um,1.27021e+07
