name,figure,value
bdm_channel,bench_burst_interval_cycles,512
bdm_channel,bench_cycles,7997
bdm_channel,cell_area_um2,468797
bdm_channel,core_area_um2,1.37979e+06
bdm_channel,die_area_um2,1.40476e+06
bdm_channel,excepted_endpoints,0
bdm_channel,exceptions,2
bdm_channel,hold_slack_ns,0.066214
bdm_channel,period_ns,7.27
bdm_channel,power_mw,21.0352
bdm_channel,setup_slack_ns,0.472446
bdm_channel,synth_cells,29084
bdm_channel,timed_endpoints,14628
bdm_channel,wire_length_um,1.27574e+06
