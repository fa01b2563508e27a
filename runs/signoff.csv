name,figure,value
vrob,bench_commit_groups_per_cycle,8
vrob,bench_long_groups_per_cycle,8
vrob,bench_report_to_release_cycles,5
vrob,bench_short_retirements_per_cycle,1.96
vrob,cell_area_um2,7368.6
vrob,core_area_um2,18234.9
vrob,die_area_um2,19490.7
vrob,excepted_endpoints,676
vrob,exceptions,21
vrob,hold_slack_ns,0.005179
vrob,max_delays_ns,11.111
vrob,period_ns,1.111
vrob,power_mw,25.8812
vrob,setup_slack_ns,0.021086
vrob,synth_cells,49405
vrob,timed_endpoints,45706
vrob,wire_length_um,359785
