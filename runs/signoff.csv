name,figure,value
karnali_bdm,bench_burst_cycles,8604
karnali_bdm,bench_handoff_cycles,22
karnali_bdm,bench_stream_end_ns,407592
karnali_bdm,bench_stream_start_ns,1005
karnali_bdm,cell_area_um2,771055
karnali_bdm,core_area_um2,2.19248e+06
karnali_bdm,die_area_um2,2.259e+06
karnali_bdm,excepted_endpoints,1608
karnali_bdm,exceptions,20
karnali_bdm,hold_slack_ns,0.113343
karnali_bdm,max_delays_ns,8
karnali_bdm,period_ns,8.33
karnali_bdm,power_mw,21.4409
karnali_bdm,setup_slack_ns,0.640635
karnali_bdm,synth_cells,44304
karnali_bdm,timed_endpoints,24000
karnali_bdm,wire_length_um,3.06352e+06
karnali_bdm_2_3,bench_burst_cycles,8604
karnali_bdm_2_3,bench_handoff_cycles,22
karnali_bdm_2_3,bench_stream_end_ns,407592
karnali_bdm_2_3,bench_stream_start_ns,1005
karnali_bdm_2_3,cell_area_um2,748926
karnali_bdm_2_3,core_area_um2,2.19248e+06
karnali_bdm_2_3,die_area_um2,2.259e+06
karnali_bdm_2_3,excepted_endpoints,1462
karnali_bdm_2_3,exceptions,20
karnali_bdm_2_3,hold_slack_ns,0.110603
karnali_bdm_2_3,max_delays_ns,8
karnali_bdm_2_3,period_ns,8.33
karnali_bdm_2_3,power_mw,21.3207
karnali_bdm_2_3,setup_slack_ns,0.821484
karnali_bdm_2_3,synth_cells,42779
karnali_bdm_2_3,timed_endpoints,23131
karnali_bdm_2_3,wire_length_um,2.80947e+06
