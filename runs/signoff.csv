name,figure,value
chm_band,bench_pass_cycles,68
chm_band,cell_area_um2,916557
chm_band,core_area_um2,1.94648e+06
chm_band,die_area_um2,2.00786e+06
chm_band,excepted_endpoints,60
chm_band,exceptions,8
chm_band,hold_slack_ns,-0.022745
chm_band,max_delays_ns,48.5
chm_band,period_ns,8.5
chm_band,power_mw,71.5668
chm_band,setup_slack_ns,0.394849
chm_band,synth_cells,82068
chm_band,timed_endpoints,59241
chm_band,wire_length_um,3.01137e+06
