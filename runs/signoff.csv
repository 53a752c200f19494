name,figure,value
fcj,bench_cycles,3411
fcj,bench_line_rate_pct,100
fcj,cell_area_um2,20317.5
fcj,core_area_um2,64945.7
fcj,die_area_um2,64945.7
fcj,excepted_endpoints,214
fcj,exceptions,20
fcj,hold_slack_ns,-0.027932
fcj,max_delays_ns,1
fcj,period_ns,1
fcj,power_mw,165.64
fcj,setup_slack_ns,-0.110724
fcj,synth_cells,102167
fcj,timed_endpoints,103115
fcj,wire_length_um,1.23311e+06
