name,figure,value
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
