name,figure,value
karnali_bdm,bench_burst_cycles,5865
karnali_bdm,bench_handoff_cycles,25
karnali_bdm,bench_stream_end_ns,399995
karnali_bdm,bench_stream_start_ns,1005
karnali_bdm,cell_area_um2,994193
karnali_bdm,core_area_um2,2.63908e+06
karnali_bdm,die_area_um2,2.71202e+06
karnali_bdm,excepted_endpoints,1440
karnali_bdm,exceptions,20
karnali_bdm,hold_slack_ns,0.121786
karnali_bdm,max_delays_ns,8
karnali_bdm,period_ns,8.33
karnali_bdm,power_mw,25.4518
karnali_bdm,setup_slack_ns,0.739598
karnali_bdm,synth_cells,60239
karnali_bdm,timed_endpoints,28952
karnali_bdm,wire_length_um,3.39315e+06
