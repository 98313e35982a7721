name,figure,value
frame_engine,bench_cycles_per_burst,263
frame_engine,bench_verdict_latency,315
frame_engine,cell_area_um2,475665
frame_engine,core_area_um2,2.37556e+06
frame_engine,die_area_um2,2.39259e+06
frame_engine,excepted_endpoints,0
frame_engine,exceptions,5
frame_engine,hold_slack_ns,0.043059
frame_engine,period_ns,8.47
frame_engine,power_mw,7.93589
frame_engine,setup_slack_ns,0
frame_engine,synth_cells,17385
frame_engine,timed_endpoints,20132
frame_engine,wire_length_um,2.08647e+06
frame_engine_130mhz,bench_cycles_per_burst,264
frame_engine_130mhz,bench_verdict_latency,315
frame_engine_130mhz,cell_area_um2,478510
frame_engine_130mhz,core_area_um2,2.37556e+06
frame_engine_130mhz,die_area_um2,2.39259e+06
frame_engine_130mhz,excepted_endpoints,0
frame_engine_130mhz,exceptions,5
frame_engine_130mhz,hold_slack_ns,0.017674
frame_engine_130mhz,period_ns,7.69
frame_engine_130mhz,power_mw,8.80186
frame_engine_130mhz,setup_slack_ns,0
frame_engine_130mhz,synth_cells,17666
frame_engine_130mhz,timed_endpoints,20132
frame_engine_130mhz,wire_length_um,2.04486e+06
goslarite_chip,bench_cycles_per_burst,263
goslarite_chip,bench_verdict_latency,315
goslarite_chip,cell_area_um2,398587
goslarite_chip,core_area_um2,4.25142e+06
goslarite_chip,die_area_um2,7.6608e+06
goslarite_chip,excepted_endpoints,5065
goslarite_chip,exceptions,27
goslarite_chip,hold_slack_ns,0.117841
goslarite_chip,max_delays_ns,67.44
goslarite_chip,period_ns,8.47
goslarite_chip,power_mw,44.1458
goslarite_chip,setup_slack_ns,0
goslarite_chip,synth_cells,14765
goslarite_chip,timed_endpoints,19712
goslarite_chip,wire_length_um,1.65905e+06
goslarite_chip_130mhz,bench_cycles_per_burst,263
goslarite_chip_130mhz,bench_verdict_latency,315
goslarite_chip_130mhz,cell_area_um2,404241
goslarite_chip_130mhz,core_area_um2,4.25142e+06
goslarite_chip_130mhz,die_area_um2,7.6608e+06
goslarite_chip_130mhz,excepted_endpoints,5079
goslarite_chip_130mhz,exceptions,27
goslarite_chip_130mhz,hold_slack_ns,0.105056
goslarite_chip_130mhz,max_delays_ns,65.88
goslarite_chip_130mhz,period_ns,7.69
goslarite_chip_130mhz,power_mw,46.749
goslarite_chip_130mhz,setup_slack_ns,0
goslarite_chip_130mhz,synth_cells,14904
goslarite_chip_130mhz,timed_endpoints,19830
goslarite_chip_130mhz,wire_length_um,1.62552e+06
goslarite_chip_eco,bench_cycles_per_burst,263
goslarite_chip_eco,bench_verdict_latency,315
goslarite_chip_eco,cell_area_um2,400159
goslarite_chip_eco,core_area_um2,4.25142e+06
goslarite_chip_eco,die_area_um2,7.6608e+06
goslarite_chip_eco,eco_changed_cells,145
goslarite_chip_eco,excepted_endpoints,5069
goslarite_chip_eco,exceptions,27
goslarite_chip_eco,hold_slack_ns,0.118778
goslarite_chip_eco,max_delays_ns,67.44
goslarite_chip_eco,period_ns,8.47
goslarite_chip_eco,power_mw,44.105
goslarite_chip_eco,setup_slack_ns,0
goslarite_chip_eco,synth_cells,14860
goslarite_chip_eco,timed_endpoints,19770
goslarite_chip_eco,wire_length_um,1.68823e+06
goslarite_chip_eco2,bench_cycles_per_burst,263
goslarite_chip_eco2,bench_verdict_latency,315
goslarite_chip_eco2,cell_area_um2,400159
goslarite_chip_eco2,core_area_um2,4.25142e+06
goslarite_chip_eco2,die_area_um2,7.6608e+06
goslarite_chip_eco2,excepted_endpoints,5069
goslarite_chip_eco2,exceptions,27
goslarite_chip_eco2,hold_slack_ns,0.118777
goslarite_chip_eco2,max_delays_ns,67.44
goslarite_chip_eco2,period_ns,8.47
goslarite_chip_eco2,power_mw,44.1688
goslarite_chip_eco2,setup_slack_ns,0
goslarite_chip_eco2,synth_cells,14848
goslarite_chip_eco2,timed_endpoints,19770
goslarite_chip_eco2,wire_length_um,1.695e+06
goslarite_chip_rev2,bench_cycles_per_burst,263
goslarite_chip_rev2,bench_verdict_latency,315
goslarite_chip_rev2,cell_area_um2,403216
goslarite_chip_rev2,core_area_um2,4.25142e+06
goslarite_chip_rev2,die_area_um2,7.6608e+06
goslarite_chip_rev2,excepted_endpoints,5069
goslarite_chip_rev2,exceptions,27
goslarite_chip_rev2,hold_slack_ns,0.119858
goslarite_chip_rev2,max_delays_ns,67.44
goslarite_chip_rev2,period_ns,8.47
goslarite_chip_rev2,power_mw,44.0063
goslarite_chip_rev2,setup_slack_ns,0
goslarite_chip_rev2,synth_cells,14896
goslarite_chip_rev2,timed_endpoints,19770
goslarite_chip_rev2,wire_length_um,1.62006e+06
goslarite_chip_rev4,bench_cycles_per_burst,263
goslarite_chip_rev4,bench_verdict_latency,315
goslarite_chip_rev4,cell_area_um2,401904
goslarite_chip_rev4,core_area_um2,4.25142e+06
goslarite_chip_rev4,die_area_um2,7.6608e+06
goslarite_chip_rev4,excepted_endpoints,5191
goslarite_chip_rev4,exceptions,27
goslarite_chip_rev4,hold_slack_ns,0.114683
goslarite_chip_rev4,max_delays_ns,65.88
goslarite_chip_rev4,period_ns,7.69
goslarite_chip_rev4,power_mw,47.267
goslarite_chip_rev4,setup_slack_ns,0
goslarite_chip_rev4,synth_cells,14894
goslarite_chip_rev4,timed_endpoints,20008
goslarite_chip_rev4,wire_length_um,1.61925e+06
