name,figure,value
chm_band,bench_pass_cycles,68
chm_band,cell_area_um2,922867
chm_band,core_area_um2,1.94648e+06
chm_band,die_area_um2,2.00786e+06
chm_band,excepted_endpoints,54
chm_band,exceptions,8
chm_band,hold_slack_ns,0.049862
chm_band,max_delays_ns,48.5
chm_band,period_ns,8.5
chm_band,power_mw,72.4192
chm_band,setup_slack_ns,0.229663
chm_band,synth_cells,83310
chm_band,timed_endpoints,59592
chm_band,wire_length_um,3.04387e+06
chm_band_eco,bench_pass_cycles,68
chm_band_eco,cell_area_um2,939168
chm_band_eco,core_area_um2,1.94648e+06
chm_band_eco,die_area_um2,2.00786e+06
chm_band_eco,excepted_endpoints,54
chm_band_eco,exceptions,8
chm_band_eco,hold_slack_ns,0.010485
chm_band_eco,max_delays_ns,48.5
chm_band_eco,period_ns,8.5
chm_band_eco,power_mw,73.0412
chm_band_eco,setup_slack_ns,0.07689
chm_band_eco,synth_cells,83310
chm_band_eco,timed_endpoints,59592
chm_band_eco,wire_length_um,3.0643e+06
chm_top,bench_pass_cycles,68
chm_top,cell_area_um2,1.13933e+06
chm_top,core_area_um2,1.59237e+07
chm_top,die_area_um2,1.6348e+07
chm_top,excepted_endpoints,750
chm_top,exceptions,18
chm_top,hold_slack_ns,0.051713
chm_top,max_delays_ns,117.376
chm_top,period_ns,8.5
chm_top,power_mw,381.628
chm_top,setup_slack_ns,0.12867
chm_top,synth_cells,53921
chm_top,timed_endpoints,79413
chm_top,wire_length_um,6.20426e+06
chm_top_eco,bench_pass_cycles,68
chm_top_eco,cell_area_um2,1.16134e+06
chm_top_eco,core_area_um2,1.59237e+07
chm_top_eco,die_area_um2,1.6348e+07
chm_top_eco,excepted_endpoints,750
chm_top_eco,exceptions,18
chm_top_eco,hold_slack_ns,0.043348
chm_top_eco,max_delays_ns,117.376
chm_top_eco,period_ns,8.5
chm_top_eco,power_mw,382.678
chm_top_eco,setup_slack_ns,0.098942
chm_top_eco,synth_cells,52909
chm_top_eco,timed_endpoints,78678
chm_top_eco,wire_length_um,6.38635e+06
