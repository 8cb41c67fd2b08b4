name,figure,value
eco_1,bench_schedule_cycles,848
eco_1,cell_area_um2,9540.6
eco_1,core_area_um2,35179.6
eco_1,die_area_um2,35594.1
eco_1,excepted_endpoints,980
eco_1,exceptions,36
eco_1,hold_slack_ns,0.005582
eco_1,max_delays_ns,19.176
eco_1,period_ns,1.176
eco_1,power_mw,96.8725
eco_1,setup_slack_ns,0.005593
eco_1,synth_cells,51065
eco_1,timed_endpoints,55984
eco_1,wire_length_um,487995
eco_2,bench_schedule_cycles,848
eco_2,cell_area_um2,9540.6
eco_2,core_area_um2,35179.6
eco_2,die_area_um2,35594.1
eco_2,excepted_endpoints,980
eco_2,exceptions,36
eco_2,hold_slack_ns,0.005581
eco_2,max_delays_ns,19.176
eco_2,period_ns,1.176
eco_2,power_mw,96.876
eco_2,setup_slack_ns,0.005564
eco_2,synth_cells,51231
eco_2,timed_endpoints,55988
eco_2,wire_length_um,488410
sched,bench_schedule_cycles,848
sched,cell_area_um2,9540.6
sched,core_area_um2,35179.6
sched,die_area_um2,35594.1
sched,excepted_endpoints,980
sched,exceptions,36
sched,hold_slack_ns,0.00558
sched,max_delays_ns,19.176
sched,period_ns,1.176
sched,power_mw,96.8712
sched,setup_slack_ns,0.005593
sched,synth_cells,50505
sched,timed_endpoints,55984
sched,wire_length_um,486595
sched_950,bench_schedule_cycles,848
sched_950,cell_area_um2,9364.09
sched_950,core_area_um2,35179.6
sched_950,die_area_um2,35594.1
sched_950,excepted_endpoints,980
sched_950,exceptions,36
sched_950,hold_slack_ns,0.004265
sched_950,max_delays_ns,19.052
sched_950,period_ns,1.052
sched_950,power_mw,107.909
sched_950,setup_slack_ns,0.03444
sched_950,synth_cells,51065
sched_950,timed_endpoints,55984
sched_950,wire_length_um,480181
