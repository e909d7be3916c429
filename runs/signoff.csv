name,figure,value
rmd,bench_ctu_cycles,964
rmd,bench_steady_end_ns,317981
rmd,bench_steady_start_ns,83067
rmd,cell_area_um2,544649
rmd,core_area_um2,6.0913e+06
rmd,die_area_um2,6.17801e+06
rmd,excepted_endpoints,1100
rmd,exceptions,24
rmd,hold_slack_ns,0.119717
rmd,max_delays_ns,12.82
rmd,period_ns,12.82
rmd,power_mw,124.462
rmd,setup_slack_ns,1.745
rmd,synth_cells,34652
rmd,timed_endpoints,46196
rmd,wire_length_um,3.31259e+06
rmd90,bench_ctu_cycles,964
rmd90,bench_steady_end_ns,317981
rmd90,bench_steady_start_ns,83067
rmd90,cell_area_um2,544649
rmd90,core_area_um2,6.0913e+06
rmd90,die_area_um2,6.17801e+06
rmd90,excepted_endpoints,1100
rmd90,exceptions,24
rmd90,hold_slack_ns,0.119717
rmd90,max_delays_ns,11.11
rmd90,period_ns,11.11
rmd90,power_mw,143.166
rmd90,setup_slack_ns,0.437128
rmd90,synth_cells,34652
rmd90,timed_endpoints,46196
rmd90,wire_length_um,3.31259e+06
