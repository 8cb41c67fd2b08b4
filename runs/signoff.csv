name,figure,value
sched,bench_schedule_cycles,848
sched,cell_area_um2,9659.03
sched,core_area_um2,35179.6
sched,die_area_um2,35594.1
sched,excepted_endpoints,980
sched,exceptions,36
sched,hold_slack_ns,0.002384
sched,max_delays_ns,19.176
sched,period_ns,1.176
sched,power_mw,95.1369
sched,setup_slack_ns,0.00135
sched,synth_cells,50505
sched,timed_endpoints,55984
sched,wire_length_um,473540
