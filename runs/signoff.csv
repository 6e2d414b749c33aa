name,figure,value
sch_tile,bench_cycles_per_match,8
sch_tile,bench_load_start_ns,516
sch_tile,bench_new_matches_per_slot,0.005
sch_tile,cell_area_um2,5886.53
sch_tile,core_area_um2,9532.3
sch_tile,die_area_um2,9889.19
sch_tile,excepted_endpoints,0
sch_tile,exceptions,1
sch_tile,hold_slack_ns,0.002971
sch_tile,period_ns,1
sch_tile,power_mw,13.137
sch_tile,setup_slack_ns,0.003504
sch_tile,synth_cells,40465
sch_tile,timed_endpoints,27843
sch_tile,wire_length_um,384238
sch_top,bench_cycles_per_match,8
sch_top,bench_load_start_ns,516
sch_top,cell_area_um2,6833.72
sch_top,core_area_um2,185185
sch_top,die_area_um2,186172
sch_top,excepted_endpoints,0
sch_top,exceptions,3
sch_top,hold_slack_ns,-4.4e-05
sch_top,period_ns,1
sch_top,power_mw,218.338
sch_top,setup_slack_ns,0.004857
sch_top,synth_cells,35488
sch_top,timed_endpoints,43335
sch_top,wire_length_um,1.08689e+06
