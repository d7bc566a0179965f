name,figure,value
payette_cwd,bench_core_filling_permille,1000
payette_cwd,bench_desc_to_launch_cycles,5
payette_cwd,bench_forwarded_permille,481
payette_cwd,bench_local_launch_permille,1000
payette_cwd,bench_ranked_fit_permille,1000
payette_cwd,bench_remote_overcommit_blocks,0
payette_cwd,bench_resume_after_link_init_ns,78
payette_cwd,bench_starved_block_wait_cycles,295
payette_cwd,bench_three_source_permille,1000
payette_cwd,cell_area_um2,11720.6
payette_cwd,core_area_um2,34020
payette_cwd,die_area_um2,40000
payette_cwd,excepted_endpoints,16410
payette_cwd,exceptions,20
payette_cwd,hold_slack_ns,0.004808
payette_cwd,max_delays_ns,17.25
payette_cwd,period_ns,1.25
payette_cwd,power_mw,86.5527
payette_cwd,setup_slack_ns,0.005147
payette_cwd,synth_cells,78207
payette_cwd,timed_endpoints,76480
payette_cwd,wire_length_um,705148
payette_cwd_eco1,bench_core_filling_permille,1000
payette_cwd_eco1,bench_desc_to_launch_cycles,6
payette_cwd_eco1,bench_forwarded_permille,484
payette_cwd_eco1,bench_local_launch_permille,1000
payette_cwd_eco1,bench_ranked_fit_permille,1000
payette_cwd_eco1,bench_remote_overcommit_blocks,0
payette_cwd_eco1,bench_resume_after_link_init_ns,119
payette_cwd_eco1,bench_starved_block_wait_cycles,305
payette_cwd_eco1,bench_three_source_permille,1000
payette_cwd_eco1,cell_area_um2,10695.6
payette_cwd_eco1,core_area_um2,34020
payette_cwd_eco1,die_area_um2,40000
payette_cwd_eco1,excepted_endpoints,16266
payette_cwd_eco1,exceptions,20
payette_cwd_eco1,hold_slack_ns,0.0012
payette_cwd_eco1,max_delays_ns,17.25
payette_cwd_eco1,period_ns,1.25
payette_cwd_eco1,power_mw,86.4544
payette_cwd_eco1,setup_slack_ns,0.005367
payette_cwd_eco1,synth_cells,73934
payette_cwd_eco1,timed_endpoints,67090
payette_cwd_eco1,wire_length_um,650053
payette_cwd_eco2,bench_core_filling_permille,1000
payette_cwd_eco2,bench_desc_to_launch_cycles,6
payette_cwd_eco2,bench_forwarded_permille,484
payette_cwd_eco2,bench_local_launch_permille,1000
payette_cwd_eco2,bench_ranked_fit_permille,1000
payette_cwd_eco2,bench_remote_overcommit_blocks,0
payette_cwd_eco2,bench_resume_after_link_init_ns,119
payette_cwd_eco2,bench_starved_block_wait_cycles,305
payette_cwd_eco2,bench_three_source_permille,1000
payette_cwd_eco2,cell_area_um2,10808.9
payette_cwd_eco2,core_area_um2,34020
payette_cwd_eco2,die_area_um2,40000
payette_cwd_eco2,excepted_endpoints,16266
payette_cwd_eco2,exceptions,20
payette_cwd_eco2,hold_slack_ns,0.001606
payette_cwd_eco2,max_delays_ns,17.25
payette_cwd_eco2,period_ns,1.25
payette_cwd_eco2,power_mw,86.4559
payette_cwd_eco2,setup_slack_ns,0.005126
payette_cwd_eco2,synth_cells,73934
payette_cwd_eco2,timed_endpoints,67090
payette_cwd_eco2,wire_length_um,650717
