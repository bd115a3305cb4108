name,figure,value
karnali_bdm,bench_burst_cycles,5865
karnali_bdm,bench_handoff_cycles,22
karnali_bdm,bench_stream_end_ns,399970
karnali_bdm,bench_stream_start_ns,1005
karnali_bdm,cell_area_um2,994629
karnali_bdm,core_area_um2,2.63908e+06
karnali_bdm,die_area_um2,2.71202e+06
karnali_bdm,excepted_endpoints,1440
karnali_bdm,exceptions,20
karnali_bdm,hold_slack_ns,0.042925
karnali_bdm,max_delays_ns,8
karnali_bdm,period_ns,8.33
karnali_bdm,power_mw,25.4095
karnali_bdm,setup_slack_ns,0.801499
karnali_bdm,synth_cells,60072
karnali_bdm,timed_endpoints,28952
karnali_bdm,wire_length_um,3.82091e+06
