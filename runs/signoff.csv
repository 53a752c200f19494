name,figure,value
fcj,bench_cycles,3411
fcj,bench_line_rate_pct,100
fcj,cell_area_um2,20654.3
fcj,core_area_um2,68577.3
fcj,die_area_um2,68577.3
fcj,excepted_endpoints,214
fcj,exceptions,20
fcj,hold_slack_ns,0.012006
fcj,max_delays_ns,1
fcj,period_ns,1
fcj,power_mw,167.136
fcj,setup_slack_ns,0.016089
fcj,synth_cells,103806
fcj,timed_endpoints,108229
fcj,wire_length_um,1.21253e+06
