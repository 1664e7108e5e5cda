name,figure,value
pe,bench_issue_rate,1
pe,bench_mbist_cycles,2770
pe,bench_window_end_ns,23735
pe,bench_window_start_ns,22975
pe,cell_area_um2,3678.97
pe,core_area_um2,9256.96
pe,die_area_um2,9712.5
pe,excepted_endpoints,0
pe,exceptions,6
pe,hold_slack_ns,0.000319
pe,period_ns,1.25
pe,power_mw,18.7719
pe,setup_slack_ns,0.011197
pe,synth_cells,24009
pe,timed_endpoints,36109
pe,wire_length_um,197026
strip,bench_issue_rate,1
strip,bench_mbist_cycles,2770
strip,bench_window_end_ns,23735
strip,bench_window_start_ns,22975
strip,cell_area_um2,2566.6
strip,core_area_um2,99716.2
strip,die_area_um2,100631
strip,excepted_endpoints,1196
strip,exceptions,24
strip,hold_slack_ns,0.002807
strip,max_delays_ns,33.75
strip,period_ns,1.25
strip,power_mw,158.105
strip,setup_slack_ns,0.063607
strip,synth_cells,11207
strip,timed_endpoints,49247
strip,wire_length_um,229332
strip_eco1,bench_issue_rate,1
strip_eco1,bench_mbist_cycles,2770
strip_eco1,bench_window_end_ns,23735
strip_eco1,bench_window_start_ns,22975
strip_eco1,cell_area_um2,2617.5
strip_eco1,core_area_um2,99716.2
strip_eco1,die_area_um2,100631
strip_eco1,excepted_endpoints,1196
strip_eco1,exceptions,24
strip_eco1,hold_slack_ns,0.002053
strip_eco1,max_delays_ns,33.75
strip_eco1,period_ns,1.25
strip_eco1,power_mw,158.217
strip_eco1,setup_slack_ns,0.025178
strip_eco1,synth_cells,11207
strip_eco1,timed_endpoints,49247
strip_eco1,wire_length_um,242475
