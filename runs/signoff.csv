name,figure,value
ssw,bench_crossing_interval_cycles,275
ssw,bench_crossings_dropped,0
ssw,bench_fit_latency_cycles,113
ssw,bench_idle_end_ns,385863
ssw,bench_idle_start_ns,364047
ssw,bench_mark_to_freq_cycles,12
ssw,cell_area_um2,1.02134e+06
ssw,core_area_um2,2.11716e+06
ssw,die_area_um2,2.181e+06
ssw,excepted_endpoints,11110
ssw,exceptions,12
ssw,hold_slack_ns,0.063092
ssw,max_delays_ns,42.2
ssw,period_ns,7.2727
ssw,power_mw,23.5714
ssw,setup_slack_ns,1.00426
ssw,synth_cells,59632
ssw,timed_endpoints,37797
ssw,wire_length_um,3.13983e+06
ssw_156,bench_crossing_interval_cycles,275
ssw_156,bench_crossings_dropped,0
ssw_156,bench_fit_latency_cycles,113
ssw_156,bench_idle_end_ns,385863
ssw_156,bench_idle_start_ns,364047
ssw_156,bench_mark_to_freq_cycles,12
ssw_156,cell_area_um2,1.03484e+06
ssw_156,core_area_um2,2.11716e+06
ssw_156,die_area_um2,2.181e+06
ssw_156,excepted_endpoints,11110
ssw_156,exceptions,12
ssw_156,hold_slack_ns,0.052056
ssw_156,max_delays_ns,41.4
ssw_156,period_ns,6.4
ssw_156,power_mw,26.2876
ssw_156,setup_slack_ns,0.567486
ssw_156,synth_cells,60009
ssw_156,timed_endpoints,37797
ssw_156,wire_length_um,3.13811e+06
ssw_compact,bench_crossing_interval_cycles,275
ssw_compact,bench_crossings_dropped,0
ssw_compact,bench_fit_latency_cycles,113
ssw_compact,bench_idle_end_ns,385863
ssw_compact,bench_idle_start_ns,364047
ssw_compact,bench_mark_to_freq_cycles,12
ssw_compact,cell_area_um2,1.0412e+06
ssw_compact,core_area_um2,1.62221e+06
ssw_compact,die_area_um2,1.66834e+06
ssw_compact,die_aspect,1.5
ssw_compact,excepted_endpoints,11110
ssw_compact,exceptions,12
ssw_compact,hold_slack_ns,0.073941
ssw_compact,max_delays_ns,42.2
ssw_compact,period_ns,7.2727
ssw_compact,power_mw,23.7977
ssw_compact,setup_slack_ns,0.843311
ssw_compact,synth_cells,59632
ssw_compact,timed_endpoints,37957
ssw_compact,wire_length_um,2.63118e+06
ssw_compact_a1,bench_crossing_interval_cycles,275
ssw_compact_a1,bench_crossings_dropped,0
ssw_compact_a1,bench_fit_latency_cycles,113
ssw_compact_a1,bench_idle_end_ns,385863
ssw_compact_a1,bench_idle_start_ns,364047
ssw_compact_a1,bench_mark_to_freq_cycles,12
ssw_compact_a1,cell_area_um2,1.0412e+06
ssw_compact_a1,core_area_um2,1.62221e+06
ssw_compact_a1,die_area_um2,1.66834e+06
ssw_compact_a1,die_aspect,1.5
ssw_compact_a1,excepted_endpoints,11122
ssw_compact_a1,exceptions,12
ssw_compact_a1,hold_slack_ns,0.077203
ssw_compact_a1,max_delays_ns,42.2
ssw_compact_a1,period_ns,7.2727
ssw_compact_a1,power_mw,23.8013
ssw_compact_a1,setup_slack_ns,0.645117
ssw_compact_a1,synth_cells,59669
ssw_compact_a1,timed_endpoints,37965
ssw_compact_a1,wire_length_um,2.64706e+06
ssw_lp,bench_crossing_interval_cycles,275
ssw_lp,bench_crossings_dropped,0
ssw_lp,bench_fit_latency_cycles,113
ssw_lp,bench_idle_end_ns,385863
ssw_lp,bench_idle_start_ns,364047
ssw_lp,bench_mark_to_freq_cycles,12
ssw_lp,cell_area_um2,1.03057e+06
ssw_lp,core_area_um2,2.11716e+06
ssw_lp,die_area_um2,2.181e+06
ssw_lp,excepted_endpoints,11110
ssw_lp,exceptions,12
ssw_lp,hold_slack_ns,0.082863
ssw_lp,max_delays_ns,42.2
ssw_lp,period_ns,7.2727
ssw_lp,power_mw,22.6401
ssw_lp,setup_slack_ns,0.976287
ssw_lp,synth_cells,59632
ssw_lp,timed_endpoints,37797
ssw_lp,wire_length_um,3.11753e+06
ssw_stepb,bench_crossing_interval_cycles,275
ssw_stepb,bench_crossings_dropped,0
ssw_stepb,bench_fit_latency_cycles,113
ssw_stepb,bench_idle_end_ns,385863
ssw_stepb,bench_idle_start_ns,364047
ssw_stepb,bench_mark_to_freq_cycles,12
ssw_stepb,cell_area_um2,1.02361e+06
ssw_stepb,core_area_um2,2.11716e+06
ssw_stepb,die_area_um2,2.181e+06
ssw_stepb,excepted_endpoints,11110
ssw_stepb,exceptions,12
ssw_stepb,hold_slack_ns,0.076799
ssw_stepb,max_delays_ns,42.2
ssw_stepb,period_ns,7.2727
ssw_stepb,power_mw,23.5767
ssw_stepb,setup_slack_ns,0.900339
ssw_stepb,synth_cells,59632
ssw_stepb,timed_endpoints,37797
ssw_stepb,touched_percent,0.495851
ssw_stepb,wire_length_um,3.14223e+06
