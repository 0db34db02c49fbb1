name,figure,value
olr_chip,bench_cycles,134276
olr_chip,bench_first_tone_cycles,6
olr_chip,bench_line_kbps,245760
olr_chip,bench_load_from_ns,349854
olr_chip,bench_load_to_ns,965893
olr_chip,bench_mbist_from_ns,165256
olr_chip,bench_mbist_to_ns,357441
olr_chip,bench_tone_burst_cycles,12288
olr_chip,cell_area_um2,464982
olr_chip,core_area_um2,4.33185e+06
olr_chip,die_area_um2,8.08406e+06
olr_chip,excepted_endpoints,1270
olr_chip,exceptions,25
olr_chip,hold_slack_ns,0.104947
olr_chip,max_delays_ns,122.305
olr_chip,multicycles,5
olr_chip,period_ns,9.435
olr_chip,power_mw,43.6784
olr_chip,setup_slack_ns,0.934977
olr_chip,synth_cells,17949
olr_chip,timed_endpoints,76881
olr_chip,wire_length_um,1.76234e+06
olr_chip_hier,bench_cycles,134276
olr_chip_hier,bench_first_tone_cycles,6
olr_chip_hier,bench_line_kbps,245760
olr_chip_hier,bench_load_from_ns,349854
olr_chip_hier,bench_load_to_ns,965893
olr_chip_hier,bench_mbist_from_ns,165256
olr_chip_hier,bench_mbist_to_ns,357441
olr_chip_hier,bench_tone_burst_cycles,12288
olr_chip_hier,cell_area_um2,858.211
olr_chip_hier,core_area_um2,4.54559e+06
olr_chip_hier,die_area_um2,8.3838e+06
olr_chip_hier,excepted_endpoints,404
olr_chip_hier,exceptions,18
olr_chip_hier,hold_slack_ns,0.162192
olr_chip_hier,max_delays_ns,82.305
olr_chip_hier,multicycles,5
olr_chip_hier,period_ns,9.435
olr_chip_hier,power_mw,43.9666
olr_chip_hier,setup_slack_ns,-3.45574
olr_chip_hier,synth_cells,60
olr_chip_hier,timed_endpoints,276
olr_chip_hier,wire_length_um,40781.7
olr_chip_rev2,bench_cycles,134276
olr_chip_rev2,bench_first_tone_cycles,6
olr_chip_rev2,bench_line_kbps,245760
olr_chip_rev2,bench_load_from_ns,349854
olr_chip_rev2,bench_load_to_ns,965893
olr_chip_rev2,bench_mbist_from_ns,165256
olr_chip_rev2,bench_mbist_to_ns,357441
olr_chip_rev2,bench_tone_burst_cycles,12288
olr_chip_rev2,cell_area_um2,469013
olr_chip_rev2,core_area_um2,4.33185e+06
olr_chip_rev2,die_area_um2,8.08406e+06
olr_chip_rev2,excepted_endpoints,1170
olr_chip_rev2,exceptions,25
olr_chip_rev2,hold_slack_ns,0.106623
olr_chip_rev2,max_delays_ns,122.305
olr_chip_rev2,multicycles,5
olr_chip_rev2,period_ns,9.435
olr_chip_rev2,power_mw,44.045
olr_chip_rev2,setup_slack_ns,-1.53181
olr_chip_rev2,synth_cells,17929
olr_chip_rev2,timed_endpoints,72817
olr_chip_rev2,wire_length_um,1.77371e+06
olr_core,bench_cycles,134276
olr_core,bench_first_tone_cycles,6
olr_core,bench_line_kbps,245760
olr_core,bench_load_from_ns,349854
olr_core,bench_load_to_ns,965893
olr_core,bench_mbist_from_ns,165256
olr_core,bench_mbist_to_ns,357441
olr_core,bench_tone_burst_cycles,12288
olr_core,cell_area_um2,463962
olr_core,core_area_um2,3.7544e+06
olr_core,die_area_um2,4.45674e+06
olr_core,excepted_endpoints,728
olr_core,exceptions,25
olr_core,hold_slack_ns,0.094728
olr_core,max_delays_ns,123.966
olr_core,multicycles,3
olr_core,period_ns,9.435
olr_core,power_mw,38.3189
olr_core,setup_slack_ns,-2.03097
olr_core,synth_cells,17758
olr_core,timed_endpoints,72818
olr_core,wire_length_um,1.95712e+06
