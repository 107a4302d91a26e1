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
