name,figure,value
kleve,bench_line_msps,25
kleve,bench_shift_end_ns,81019
kleve,bench_shift_start_ns,36979
kleve,bench_workload_end_ns,87413.1
kleve,bench_workload_start_ns,39413.1
kleve,cell_area_um2,651449
kleve,core_area_um2,2.59397e+06
kleve,die_area_um2,5.48028e+06
kleve,excepted_endpoints,2274
kleve,exceptions,16
kleve,hold_slack_ns,0.131452
kleve,max_delays_ns,57.272
kleve,period_ns,7.272
kleve,power_mw,84.8665
kleve,setup_slack_ns,0.515604
kleve,synth_cells,34624
kleve,timed_endpoints,32825
kleve,wire_length_um,2.13955e+06
kleve-eco,bench_line_msps,25
kleve-eco,bench_shift_end_ns,81019
kleve-eco,bench_shift_start_ns,36979
kleve-eco,bench_workload_end_ns,87413.1
kleve-eco,bench_workload_start_ns,39413.1
kleve-eco,cell_area_um2,652665
kleve-eco,core_area_um2,2.59397e+06
kleve-eco,die_area_um2,5.48028e+06
kleve-eco,excepted_endpoints,2274
kleve-eco,exceptions,16
kleve-eco,hold_slack_ns,0.131453
kleve-eco,max_delays_ns,57.272
kleve-eco,period_ns,7.272
kleve-eco,power_mw,84.9499
kleve-eco,setup_slack_ns,0.515104
kleve-eco,synth_cells,34825
kleve-eco,timed_endpoints,32905
kleve-eco,wire_length_um,2.1477e+06
kleve-low-power,bench_line_msps,25
kleve-low-power,bench_shift_end_ns,89985.4
kleve-low-power,bench_shift_start_ns,45945.4
kleve-low-power,bench_workload_end_ns,87413.1
kleve-low-power,bench_workload_start_ns,39413.1
kleve-low-power,cell_area_um2,647273
kleve-low-power,core_area_um2,2.59397e+06
kleve-low-power,die_area_um2,5.48028e+06
kleve-low-power,excepted_endpoints,2114
kleve-low-power,exceptions,18
kleve-low-power,hold_slack_ns,0.102091
kleve-low-power,max_delays_ns,57.272
kleve-low-power,period_ns,7.272
kleve-low-power,power_mw,73.8438
kleve-low-power,setup_slack_ns,0.484761
kleve-low-power,synth_cells,28443
kleve-low-power,timed_endpoints,32647
kleve-low-power,wire_length_um,2.09764e+06
kleve-metal,bench_line_msps,25
kleve-metal,bench_shift_end_ns,81019
kleve-metal,bench_shift_start_ns,36979
kleve-metal,bench_workload_end_ns,87413.1
kleve-metal,bench_workload_start_ns,39413.1
kleve-metal,cell_area_um2,665533
kleve-metal,core_area_um2,2.59397e+06
kleve-metal,die_area_um2,5.48028e+06
kleve-metal,excepted_endpoints,2274
kleve-metal,exceptions,16
kleve-metal,hold_slack_ns,0.131447
kleve-metal,max_delays_ns,57.272
kleve-metal,period_ns,7.272
kleve-metal,power_mw,84.9591
kleve-metal,setup_slack_ns,0.513864
kleve-metal,synth_cells,34019
kleve-metal,timed_endpoints,32905
kleve-metal,wire_length_um,2.15816e+06
kleve-spare,bench_line_msps,25
kleve-spare,bench_shift_end_ns,81019
kleve-spare,bench_shift_start_ns,36979
kleve-spare,bench_workload_end_ns,87413.1
kleve-spare,bench_workload_start_ns,39413.1
kleve-spare,cell_area_um2,665533
kleve-spare,core_area_um2,2.59397e+06
kleve-spare,die_area_um2,5.48028e+06
kleve-spare,excepted_endpoints,2274
kleve-spare,exceptions,16
kleve-spare,hold_slack_ns,0.131447
kleve-spare,max_delays_ns,57.272
kleve-spare,period_ns,7.272
kleve-spare,power_mw,84.9579
kleve-spare,setup_slack_ns,0.513864
kleve-spare,synth_cells,34825
kleve-spare,timed_endpoints,32905
kleve-spare,wire_length_um,2.15728e+06
