name,figure,value
fcj,bench_cycles,3411
fcj,bench_line_rate_pct,100
fcj,cell_area_um2,20699.4
fcj,core_area_um2,68577.3
fcj,die_area_um2,68577.3
fcj,excepted_endpoints,214
fcj,exceptions,20
fcj,hold_slack_ns,0.013689
fcj,max_delays_ns,1
fcj,period_ns,1
fcj,power_mw,166.754
fcj,setup_slack_ns,0.010346
fcj,synth_cells,104458
fcj,timed_endpoints,108477
fcj,wire_length_um,1.20593e+06
