name,figure,value
bdm_bank,bench_burst_interval_cycles,512
bdm_bank,bench_cycles,7997
bdm_bank,bench_peak_from_ns,15321
bdm_bank,bench_peak_intervals,7
bdm_bank,bench_peak_to_ns,41377
bdm_bank,cell_area_um2,166424
bdm_bank,core_area_um2,7.54018e+06
bdm_bank,die_area_um2,7.5872e+06
bdm_bank,excepted_endpoints,410
bdm_bank,exceptions,11
bdm_bank,hold_slack_ns,0.074126
bdm_bank,max_delays_ns,112.54
bdm_bank,period_ns,7.27
bdm_bank,power_mw,103.261
bdm_bank,setup_slack_ns,0.912469
bdm_bank,synth_cells,4506
bdm_bank,timed_endpoints,9689
bdm_bank,wire_length_um,1.02894e+06
bdm_bank_eco,bench_burst_interval_cycles,512
bdm_bank_eco,bench_cycles,7997
bdm_bank_eco,bench_peak_from_ns,15321
bdm_bank_eco,bench_peak_intervals,7
bdm_bank_eco,bench_peak_to_ns,41377
bdm_bank_eco,cell_area_um2,167930
bdm_bank_eco,core_area_um2,7.54018e+06
bdm_bank_eco,die_area_um2,7.5872e+06
bdm_bank_eco,excepted_endpoints,410
bdm_bank_eco,exceptions,11
bdm_bank_eco,hold_slack_ns,0.073822
bdm_bank_eco,max_delays_ns,112.54
bdm_bank_eco,period_ns,7.27
bdm_bank_eco,power_mw,103.482
bdm_bank_eco,setup_slack_ns,0.520336
bdm_bank_eco,synth_cells,4501
bdm_bank_eco,timed_endpoints,9719
bdm_bank_eco,wire_length_um,1.06345e+06
bdm_channel,bench_burst_interval_cycles,512
bdm_channel,bench_cycles,7997
bdm_channel,bench_peak_from_ns,15321
bdm_channel,bench_peak_intervals,7
bdm_channel,bench_peak_to_ns,41377
bdm_channel,cell_area_um2,459315
bdm_channel,core_area_um2,1.25773e+06
bdm_channel,die_area_um2,1.28155e+06
bdm_channel,excepted_endpoints,0
bdm_channel,exceptions,2
bdm_channel,hold_slack_ns,0.047837
bdm_channel,period_ns,7.27
bdm_channel,power_mw,22.7537
bdm_channel,setup_slack_ns,0.465247
bdm_channel,synth_cells,26409
bdm_channel,timed_endpoints,14804
bdm_channel,wire_length_um,1.23173e+06
