name,figure,value
galah,bench_g2_full_updates_per_cycle,4.2775
galah,bench_g2_peak_updates_per_cycle,7.9922
galah,bench_load_end_ns,63303
galah,bench_load_start_ns,33303
galah,bench_peak_pulses_per_cycle,0.998
galah,cell_area_um2,967957
galah,core_area_um2,3.87787e+06
galah,die_area_um2,7.2765e+06
galah,excepted_endpoints,1574
galah,exceptions,44
galah,hold_slack_ns,0.091356
galah,max_delays_ns,8
galah,multicycles,3
galah,period_ns,8.695
galah,power_mw,40.2062
galah,setup_slack_ns,0.095975
galah,synth_cells,40953
galah,timed_endpoints,64828
galah,wire_length_um,3.85126e+06
