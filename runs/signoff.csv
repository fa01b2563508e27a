name,figure,value
vrob,bench_commit_groups_per_cycle,8
vrob,bench_long_groups_per_cycle,8
vrob,bench_report_to_release_cycles,5
vrob,bench_short_retirements_per_cycle,1.96
vrob,cell_area_um2,7538.94
vrob,core_area_um2,18234.9
vrob,die_area_um2,19490.7
vrob,excepted_endpoints,676
vrob,exceptions,21
vrob,hold_slack_ns,0.004934
vrob,max_delays_ns,11
vrob,period_ns,1
vrob,power_mw,28.0862
vrob,setup_slack_ns,0.016518
vrob,synth_cells,52760
vrob,timed_endpoints,44382
vrob,wire_length_um,370054
