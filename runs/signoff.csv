name,figure,value
brookite,bench_bytes_per_frame,8192
brookite,bench_full_load_end_ns,877623
brookite,bench_full_load_start_ns,502624
brookite,bench_idle_end_ns,127625
brookite,bench_idle_start_ns,2626
brookite,bench_quarter_end_ns,377625
brookite,bench_quarter_start_ns,252625
brookite,cell_area_um2,561706
brookite,core_area_um2,5.24474e+06
brookite,die_area_um2,9.3025e+06
brookite,excepted_endpoints,8610
brookite,exceptions,21
brookite,hold_slack_ns,0.099539
brookite,max_delays_ns,10
brookite,period_ns,10
brookite,power_mw,24.0004
brookite,setup_slack_ns,0.314822
brookite,synth_cells,14648
brookite,timed_endpoints,33116
brookite,wire_length_um,2.29026e+06
brookite_eco1,bench_bytes_per_frame,8192
brookite_eco1,bench_full_load_end_ns,877623
brookite_eco1,bench_full_load_start_ns,502624
brookite_eco1,bench_idle_end_ns,127625
brookite_eco1,bench_idle_start_ns,2626
brookite_eco1,bench_quarter_end_ns,377625
brookite_eco1,bench_quarter_start_ns,252625
brookite_eco1,cell_area_um2,561706
brookite_eco1,core_area_um2,5.24474e+06
brookite_eco1,die_area_um2,9.3025e+06
brookite_eco1,excepted_endpoints,8610
brookite_eco1,exceptions,21
brookite_eco1,hold_slack_ns,0.099539
brookite_eco1,max_delays_ns,10
brookite_eco1,period_ns,10
brookite_eco1,power_mw,24.0004
brookite_eco1,setup_slack_ns,0.314822
brookite_eco1,synth_cells,14687
brookite_eco1,timed_endpoints,33116
brookite_eco1,wire_length_um,2.29087e+06
brookite_eco2,bench_bytes_per_frame,8192
brookite_eco2,bench_full_load_end_ns,877623
brookite_eco2,bench_full_load_start_ns,502624
brookite_eco2,bench_idle_end_ns,127625
brookite_eco2,bench_idle_start_ns,2626
brookite_eco2,bench_quarter_end_ns,377625
brookite_eco2,bench_quarter_start_ns,252625
brookite_eco2,cell_area_um2,561706
brookite_eco2,core_area_um2,5.24474e+06
brookite_eco2,die_area_um2,9.3025e+06
brookite_eco2,excepted_endpoints,8618
brookite_eco2,exceptions,21
brookite_eco2,hold_slack_ns,0.101031
brookite_eco2,max_delays_ns,10
brookite_eco2,period_ns,10
brookite_eco2,power_mw,24.0294
brookite_eco2,setup_slack_ns,0.314822
brookite_eco2,synth_cells,14727
brookite_eco2,timed_endpoints,33032
brookite_eco2,wire_length_um,2.32707e+06
brookite_eco3,bench_bytes_per_frame,8192
brookite_eco3,bench_full_load_end_ns,877623
brookite_eco3,bench_full_load_start_ns,502624
brookite_eco3,bench_idle_end_ns,127625
brookite_eco3,bench_idle_start_ns,2626
brookite_eco3,bench_quarter_end_ns,377625
brookite_eco3,bench_quarter_start_ns,252625
brookite_eco3,cell_area_um2,561706
brookite_eco3,core_area_um2,5.24474e+06
brookite_eco3,die_area_um2,9.3025e+06
brookite_eco3,excepted_endpoints,8614
brookite_eco3,exceptions,21
brookite_eco3,hold_slack_ns,0.086532
brookite_eco3,max_delays_ns,10
brookite_eco3,period_ns,10
brookite_eco3,power_mw,24.0164
brookite_eco3,setup_slack_ns,0.314822
brookite_eco3,synth_cells,14733
brookite_eco3,timed_endpoints,33034
brookite_eco3,wire_length_um,2.33454e+06
