name,figure,value
rmd,bench_ctu_cycles,964
rmd,bench_steady_end_ns,318019
rmd,bench_steady_start_ns,83106
rmd,cell_area_um2,536149
rmd,core_area_um2,6.0913e+06
rmd,die_area_um2,6.17801e+06
rmd,excepted_endpoints,1100
rmd,exceptions,24
rmd,hold_slack_ns,0.09727
rmd,max_delays_ns,12.82
rmd,period_ns,12.82
rmd,power_mw,122.535
rmd,setup_slack_ns,2.06793
rmd,synth_cells,34561
rmd,timed_endpoints,46214
rmd,wire_length_um,3.25021e+06
rmd90,bench_ctu_cycles,964
rmd90,bench_steady_end_ns,318019
rmd90,bench_steady_start_ns,83106
rmd90,cell_area_um2,536149
rmd90,core_area_um2,6.0913e+06
rmd90,die_area_um2,6.17801e+06
rmd90,excepted_endpoints,1100
rmd90,exceptions,24
rmd90,hold_slack_ns,0.09727
rmd90,max_delays_ns,11.11
rmd90,period_ns,11.11
rmd90,power_mw,140.978
rmd90,setup_slack_ns,0.357927
rmd90,synth_cells,34561
rmd90,timed_endpoints,46214
rmd90,wire_length_um,3.25021e+06
rmd_p30,bench_ctu_cycles,1736
rmd_p30,bench_steady_end_ns,545523
rmd_p30,bench_steady_start_ns,122668
rmd_p30,cell_area_um2,346682
rmd_p30,core_area_um2,3.64204e+06
rmd_p30,die_area_um2,3.70916e+06
rmd_p30,excepted_endpoints,1004
rmd_p30,exceptions,24
rmd_p30,hold_slack_ns,0.079532
rmd_p30,max_delays_ns,12.82
rmd_p30,period_ns,12.82
rmd_p30,power_mw,75.4817
rmd_p30,setup_slack_ns,0.706616
rmd_p30,synth_cells,21207
rmd_p30,timed_endpoints,33159
rmd_p30,wire_length_um,1.93373e+06
