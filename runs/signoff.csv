name,figure,value
celadon_abf,bench_flush_cycles,43642
celadon_abf,bench_round_cycles,866
celadon_abf,cell_area_um2,824377
celadon_abf,core_area_um2,6.81981e+06
celadon_abf,die_area_um2,6.8773e+06
celadon_abf,excepted_endpoints,4122
celadon_abf,exceptions,33
celadon_abf,hold_slack_ns,0.105293
celadon_abf,max_delays_ns,10
celadon_abf,multicycles,5
celadon_abf,period_ns,40
celadon_abf,power_mw,268.75
celadon_abf,setup_slack_ns,0.262458
celadon_abf,synth_cells,50698
celadon_abf,timed_endpoints,57637
celadon_abf,wire_length_um,3.98442e+06
rotate_cell,bench_pivot_latency,9
rotate_cell,cell_area_um2,310119
rotate_cell,core_area_um2,499799
rotate_cell,die_area_um2,508000
rotate_cell,excepted_endpoints,0
rotate_cell,exceptions,5
rotate_cell,hold_slack_ns,0.129253
rotate_cell,period_ns,10
rotate_cell,power_mw,22.2691
rotate_cell,setup_slack_ns,0.259631
rotate_cell,synth_cells,22456
rotate_cell,timed_endpoints,27670
rotate_cell,wire_length_um,1.16492e+06
