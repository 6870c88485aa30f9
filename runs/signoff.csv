name,figure,value
celadon_abf,bench_flush_cycles,40818
celadon_abf,bench_round_cycles,867
celadon_abf,cell_area_um2,827903
celadon_abf,core_area_um2,6.94283e+06
celadon_abf,die_area_um2,6.99925e+06
celadon_abf,excepted_endpoints,4080
celadon_abf,exceptions,35
celadon_abf,hold_slack_ns,0.096958
celadon_abf,max_delays_ns,10
celadon_abf,multicycles,1
celadon_abf,period_ns,40
celadon_abf,power_mw,314.026
celadon_abf,setup_slack_ns,0.279295
celadon_abf,synth_cells,57420
celadon_abf,timed_endpoints,59206
celadon_abf,wire_length_um,4.00083e+06
rotate_cell,bench_pivot_latency,7
rotate_cell,bench_round_cycles,863
rotate_cell,bench_sustained_from_ns,14615
rotate_cell,bench_sustained_to_ns,91935
rotate_cell,cell_area_um2,307546
rotate_cell,core_area_um2,532321
rotate_cell,die_area_um2,540614
rotate_cell,excepted_endpoints,0
rotate_cell,exceptions,5
rotate_cell,hold_slack_ns,0.103011
rotate_cell,period_ns,10
rotate_cell,power_mw,33.7841
rotate_cell,setup_slack_ns,0.288166
rotate_cell,synth_cells,21704
rotate_cell,timed_endpoints,27472
rotate_cell,wire_length_um,1.13913e+06
