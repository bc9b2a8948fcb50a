name,figure,value
pearlite,bench_latency_cycles,18
pearlite,bench_ring_gbps,215.1
pearlite,cell_area_um2,22634.1
pearlite,core_area_um2,60290.2
pearlite,die_area_um2,62559.1
pearlite,excepted_endpoints,0
pearlite,exceptions,2
pearlite,hold_slack_ns,0.014668
pearlite,period_ns,0.741
pearlite,power_mw,146.686
pearlite,setup_slack_ns,0.036191
pearlite,synth_cells,111017
pearlite,timed_endpoints,140746
pearlite,wire_length_um,1.44303e+06
pearlite_1_3,bench_latency_cycles,18
pearlite_1_3,bench_ring_gbps,215.1
pearlite_1_3,cell_area_um2,22674.3
pearlite_1_3,core_area_um2,60290.2
pearlite_1_3,die_area_um2,62559.1
pearlite_1_3,excepted_endpoints,0
pearlite_1_3,exceptions,2
pearlite_1_3,hold_slack_ns,0.012634
pearlite_1_3,period_ns,0.741
pearlite_1_3,power_mw,147.29
pearlite_1_3,setup_slack_ns,0.022635
pearlite_1_3,synth_cells,110986
pearlite_1_3,timed_endpoints,140770
pearlite_1_3,wire_length_um,1.44639e+06
pearlite_leakage,bench_latency_cycles,18
pearlite_leakage,bench_ring_gbps,215.1
pearlite_leakage,cell_area_um2,22634.1
pearlite_leakage,core_area_um2,60290.2
pearlite_leakage,die_area_um2,62559.1
pearlite_leakage,excepted_endpoints,0
pearlite_leakage,exceptions,2
pearlite_leakage,hold_slack_ns,0.014668
pearlite_leakage,period_ns,0.741
pearlite_leakage,power_mw,146.686
pearlite_leakage,setup_slack_ns,0.036191
pearlite_leakage,synth_cells,111017
pearlite_leakage,timed_endpoints,140746
pearlite_leakage,wire_length_um,1.44303e+06
pearlite_parser_eco,bench_latency_cycles,18
pearlite_parser_eco,bench_ring_gbps,215.1
pearlite_parser_eco,cell_area_um2,22643.7
pearlite_parser_eco,core_area_um2,60290.2
pearlite_parser_eco,die_area_um2,62559.1
pearlite_parser_eco,excepted_endpoints,0
pearlite_parser_eco,exceptions,2
pearlite_parser_eco,hold_slack_ns,0.014668
pearlite_parser_eco,period_ns,0.741
pearlite_parser_eco,power_mw,146.734
pearlite_parser_eco,setup_slack_ns,0.012463
pearlite_parser_eco,synth_cells,111012
pearlite_parser_eco,timed_endpoints,140762
pearlite_parser_eco,wire_length_um,1.44695e+06
pearlite_timing_eco,bench_latency_cycles,18
pearlite_timing_eco,bench_ring_gbps,215.1
pearlite_timing_eco,cell_area_um2,22654.2
pearlite_timing_eco,core_area_um2,60290.2
pearlite_timing_eco,die_area_um2,62559.1
pearlite_timing_eco,excepted_endpoints,0
pearlite_timing_eco,exceptions,2
pearlite_timing_eco,hold_slack_ns,0.014668
pearlite_timing_eco,period_ns,0.741
pearlite_timing_eco,power_mw,146.769
pearlite_timing_eco,setup_slack_ns,0.036328
pearlite_timing_eco,synth_cells,111012
pearlite_timing_eco,timed_endpoints,140762
pearlite_timing_eco,wire_length_um,1.44705e+06
