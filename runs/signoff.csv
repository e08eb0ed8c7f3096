name,figure,value
bdm_bank,bench_burst_interval_cycles,512
bdm_bank,bench_cycles,7997
bdm_bank,bench_peak_from_ns,15321
bdm_bank,bench_peak_intervals,7
bdm_bank,bench_peak_to_ns,41377
bdm_bank,cell_area_um2,167591
bdm_bank,core_area_um2,7.54018e+06
bdm_bank,die_area_um2,7.5872e+06
bdm_bank,excepted_endpoints,410
bdm_bank,exceptions,11
bdm_bank,hold_slack_ns,0.067067
bdm_bank,max_delays_ns,112.54
bdm_bank,period_ns,7.27
bdm_bank,power_mw,101.935
bdm_bank,setup_slack_ns,0.529035
bdm_bank,synth_cells,4513
bdm_bank,timed_endpoints,9709
bdm_bank,wire_length_um,1.01054e+06
bdm_channel,bench_burst_interval_cycles,512
bdm_channel,bench_cycles,7997
bdm_channel,bench_peak_from_ns,15321
bdm_channel,bench_peak_intervals,7
bdm_channel,bench_peak_to_ns,41377
bdm_channel,cell_area_um2,452187
bdm_channel,core_area_um2,1.2505e+06
bdm_channel,die_area_um2,1.2742e+06
bdm_channel,excepted_endpoints,0
bdm_channel,exceptions,2
bdm_channel,hold_slack_ns,0.090336
bdm_channel,period_ns,7.27
bdm_channel,power_mw,22.3508
bdm_channel,setup_slack_ns,0.479066
bdm_channel,synth_cells,26409
bdm_channel,timed_endpoints,14750
bdm_channel,wire_length_um,1.20721e+06
