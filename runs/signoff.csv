name,figure,value
bdm_bank,bench_burst_interval_cycles,512
bdm_bank,bench_cycles,7997
bdm_bank,cell_area_um2,184006
bdm_bank,core_area_um2,8.18679e+06
bdm_bank,die_area_um2,8.23579e+06
bdm_bank,excepted_endpoints,410
bdm_bank,exceptions,11
bdm_bank,hold_slack_ns,0.075743
bdm_bank,max_delays_ns,112.54
bdm_bank,period_ns,7.27
bdm_bank,power_mw,98.6652
bdm_bank,setup_slack_ns,0.906784
bdm_bank,synth_cells,6407
bdm_bank,timed_endpoints,9667
bdm_bank,wire_length_um,989780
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
