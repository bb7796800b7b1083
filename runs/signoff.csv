name,figure,value
galah,bench_g2_full_updates_per_cycle,4.2775
galah,bench_g2_peak_updates_per_cycle,7.9922
galah,bench_load_end_ns,63303
galah,bench_load_start_ns,33303
galah,bench_peak_pulses_per_cycle,0.9976
galah,cell_area_um2,976436
galah,core_area_um2,3.87787e+06
galah,die_area_um2,7.2765e+06
galah,excepted_endpoints,1780
galah,exceptions,41
galah,hold_slack_ns,0.096009
galah,max_delays_ns,8
galah,period_ns,8.695
galah,power_mw,40.2904
galah,setup_slack_ns,0.518042
galah,synth_cells,40990
galah,timed_endpoints,65014
galah,wire_length_um,3.99526e+06
galah_eco1,bench_g2_full_updates_per_cycle,4.2775
galah_eco1,bench_g2_peak_updates_per_cycle,7.9922
galah_eco1,bench_load_end_ns,63303
galah_eco1,bench_load_start_ns,33303
galah_eco1,bench_peak_pulses_per_cycle,0.998
galah_eco1,cell_area_um2,974375
galah_eco1,core_area_um2,3.87787e+06
galah_eco1,die_area_um2,7.2765e+06
galah_eco1,excepted_endpoints,1574
galah_eco1,exceptions,44
galah_eco1,hold_slack_ns,0.090958
galah_eco1,max_delays_ns,8
galah_eco1,multicycles,3
galah_eco1,period_ns,8.695
galah_eco1,power_mw,40.2579
galah_eco1,setup_slack_ns,0.296708
galah_eco1,synth_cells,41076
galah_eco1,timed_endpoints,64844
galah_eco1,wire_length_um,3.86521e+06
