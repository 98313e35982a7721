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
goslarite_chip,cell_area_um2,401294
goslarite_chip,core_area_um2,4.25142e+06
goslarite_chip,die_area_um2,7.6608e+06
goslarite_chip,excepted_endpoints,5035
goslarite_chip,exceptions,27
goslarite_chip,hold_slack_ns,0.120775
goslarite_chip,max_delays_ns,67.44
goslarite_chip,period_ns,8.47
goslarite_chip,power_mw,43.5645
goslarite_chip,setup_slack_ns,0
goslarite_chip,synth_cells,14783
goslarite_chip,timed_endpoints,19707
goslarite_chip,wire_length_um,1.60829e+06
goslarite_chip_130mhz,bench_cycles_per_burst,263
goslarite_chip_130mhz,bench_verdict_latency,315
goslarite_chip_130mhz,cell_area_um2,401451
goslarite_chip_130mhz,core_area_um2,4.25142e+06
goslarite_chip_130mhz,die_area_um2,7.6608e+06
goslarite_chip_130mhz,excepted_endpoints,5077
goslarite_chip_130mhz,exceptions,27
goslarite_chip_130mhz,hold_slack_ns,0.088332
goslarite_chip_130mhz,max_delays_ns,65.88
goslarite_chip_130mhz,period_ns,7.69
goslarite_chip_130mhz,power_mw,47.0123
goslarite_chip_130mhz,setup_slack_ns,0
goslarite_chip_130mhz,synth_cells,14882
goslarite_chip_130mhz,timed_endpoints,19824
goslarite_chip_130mhz,wire_length_um,1.6513e+06
goslarite_chip_eco,bench_cycles_per_burst,263
goslarite_chip_eco,bench_verdict_latency,315
goslarite_chip_eco,cell_area_um2,402900
goslarite_chip_eco,core_area_um2,4.25142e+06
goslarite_chip_eco,die_area_um2,7.6608e+06
goslarite_chip_eco,eco_changed_cells,139
goslarite_chip_eco,excepted_endpoints,5039
goslarite_chip_eco,exceptions,27
goslarite_chip_eco,hold_slack_ns,0.097273
goslarite_chip_eco,max_delays_ns,67.44
goslarite_chip_eco,period_ns,8.47
goslarite_chip_eco,power_mw,44.1699
goslarite_chip_eco,setup_slack_ns,0
goslarite_chip_eco,synth_cells,14879
goslarite_chip_eco,timed_endpoints,19766
goslarite_chip_eco,wire_length_um,1.64821e+06
goslarite_chip_eco2,bench_cycles_per_burst,263
goslarite_chip_eco2,bench_verdict_latency,315
goslarite_chip_eco2,cell_area_um2,402898
goslarite_chip_eco2,core_area_um2,4.25142e+06
goslarite_chip_eco2,die_area_um2,7.6608e+06
goslarite_chip_eco2,excepted_endpoints,5039
goslarite_chip_eco2,exceptions,27
goslarite_chip_eco2,hold_slack_ns,0.097311
goslarite_chip_eco2,max_delays_ns,67.44
goslarite_chip_eco2,period_ns,8.47
goslarite_chip_eco2,power_mw,44.16
goslarite_chip_eco2,setup_slack_ns,0
goslarite_chip_eco2,synth_cells,14867
goslarite_chip_eco2,timed_endpoints,19766
goslarite_chip_eco2,wire_length_um,1.65719e+06
goslarite_chip_rev2,bench_cycles_per_burst,263
goslarite_chip_rev2,bench_verdict_latency,315
goslarite_chip_rev2,cell_area_um2,404341
goslarite_chip_rev2,core_area_um2,4.25142e+06
goslarite_chip_rev2,die_area_um2,7.6608e+06
goslarite_chip_rev2,excepted_endpoints,5049
goslarite_chip_rev2,exceptions,27
goslarite_chip_rev2,hold_slack_ns,0.104428
goslarite_chip_rev2,max_delays_ns,67.44
goslarite_chip_rev2,period_ns,8.47
goslarite_chip_rev2,power_mw,44.3341
goslarite_chip_rev2,setup_slack_ns,0
goslarite_chip_rev2,synth_cells,14890
goslarite_chip_rev2,timed_endpoints,19765
goslarite_chip_rev2,wire_length_um,1.63883e+06
goslarite_chip_rev4,bench_cycles_per_burst,263
goslarite_chip_rev4,bench_verdict_latency,315
goslarite_chip_rev4,cell_area_um2,405244
goslarite_chip_rev4,core_area_um2,4.25142e+06
goslarite_chip_rev4,die_area_um2,7.6608e+06
goslarite_chip_rev4,excepted_endpoints,5185
goslarite_chip_rev4,exceptions,27
goslarite_chip_rev4,hold_slack_ns,0.122784
goslarite_chip_rev4,max_delays_ns,65.88
goslarite_chip_rev4,period_ns,7.69
goslarite_chip_rev4,power_mw,47.1781
goslarite_chip_rev4,setup_slack_ns,0
goslarite_chip_rev4,synth_cells,14910
goslarite_chip_rev4,timed_endpoints,20006
goslarite_chip_rev4,wire_length_um,1.64806e+06
