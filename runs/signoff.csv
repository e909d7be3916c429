name,figure,value
rmd,bench_ctu_cycles,964
rmd,bench_steady_end_ns,317981
rmd,bench_steady_start_ns,83067
rmd,cell_area_um2,536110
rmd,core_area_um2,6.0913e+06
rmd,die_area_um2,6.17801e+06
rmd,excepted_endpoints,1094
rmd,exceptions,24
rmd,hold_slack_ns,0.107338
rmd,max_delays_ns,12.82
rmd,period_ns,12.82
rmd,power_mw,122.335
rmd,setup_slack_ns,2.11412
rmd,synth_cells,34652
rmd,timed_endpoints,46193
rmd,wire_length_um,3.32144e+06
rmd90,bench_ctu_cycles,964
rmd90,bench_steady_end_ns,317981
rmd90,bench_steady_start_ns,83067
rmd90,cell_area_um2,536110
rmd90,core_area_um2,6.0913e+06
rmd90,die_area_um2,6.17801e+06
rmd90,excepted_endpoints,1094
rmd90,exceptions,24
rmd90,hold_slack_ns,0.107338
rmd90,max_delays_ns,11.11
rmd90,period_ns,11.11
rmd90,power_mw,140.747
rmd90,setup_slack_ns,0.40412
rmd90,synth_cells,34652
rmd90,timed_endpoints,46193
rmd90,wire_length_um,3.32144e+06
rmd_p30,bench_ctu_cycles,1736
rmd_p30,bench_steady_end_ns,545485
rmd_p30,bench_steady_start_ns,122630
rmd_p30,cell_area_um2,345108
rmd_p30,core_area_um2,3.64204e+06
rmd_p30,die_area_um2,3.70916e+06
rmd_p30,excepted_endpoints,1008
rmd_p30,exceptions,24
rmd_p30,hold_slack_ns,0.070458
rmd_p30,max_delays_ns,12.82
rmd_p30,period_ns,12.82
rmd_p30,power_mw,75.3763
rmd_p30,setup_slack_ns,0.862761
rmd_p30,synth_cells,21193
rmd_p30,timed_endpoints,33141
rmd_p30,wire_length_um,1.98174e+06
