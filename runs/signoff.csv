name,figure,value
rmd,bench_ctu_cycles,964
rmd,bench_steady_end_ns,317981
rmd,bench_steady_start_ns,83067
rmd,cell_area_um2,528433
rmd,core_area_um2,6.0913e+06
rmd,die_area_um2,6.17801e+06
rmd,excepted_endpoints,1094
rmd,exceptions,24
rmd,hold_slack_ns,0.092393
rmd,max_delays_ns,12.82
rmd,period_ns,12.82
rmd,power_mw,125.587
rmd,setup_slack_ns,0.392047
rmd,synth_cells,33745
rmd,timed_endpoints,46183
rmd,wire_length_um,3.2599e+06
rmd-eco,bench_ctu_cycles,964
rmd-eco,bench_steady_end_ns,317981
rmd-eco,bench_steady_start_ns,83067
rmd-eco,cell_area_um2,529913
rmd-eco,core_area_um2,6.0913e+06
rmd-eco,die_area_um2,6.17801e+06
rmd-eco,excepted_endpoints,1094
rmd-eco,exceptions,24
rmd-eco,hold_slack_ns,0.092393
rmd-eco,max_delays_ns,12.82
rmd-eco,period_ns,12.82
rmd-eco,power_mw,125.64
rmd-eco,setup_slack_ns,0.392161
rmd-eco,synth_cells,33561
rmd-eco,timed_endpoints,46189
rmd-eco,wire_length_um,3.29349e+06
