name,figure,value
olr_chip,bench_cycles,134276
olr_chip,bench_first_tone_cycles,6
olr_chip,bench_line_kbps,245760
olr_chip,bench_load_from_ns,349854
olr_chip,bench_load_to_ns,965893
olr_chip,bench_mbist_from_ns,165256
olr_chip,bench_mbist_to_ns,357441
olr_chip,bench_tone_burst_cycles,12288
olr_chip,cell_area_um2,455311
olr_chip,core_area_um2,3.73969e+06
olr_chip,die_area_um2,8.04624e+06
olr_chip,excepted_endpoints,1290
olr_chip,exceptions,25
olr_chip,hold_slack_ns,0.108405
olr_chip,max_delays_ns,122.305
olr_chip,multicycles,5
olr_chip,period_ns,9.435
olr_chip,power_mw,43.4154
olr_chip,setup_slack_ns,0.484553
olr_chip,synth_cells,17859
olr_chip,timed_endpoints,76598
olr_chip,wire_length_um,1.76348e+06
