name,figure,value
celadon_abf,bench_flush_cycles,43642
celadon_abf,bench_round_cycles,866
celadon_abf,cell_area_um2,826438
celadon_abf,core_area_um2,6.94283e+06
celadon_abf,die_area_um2,6.99925e+06
celadon_abf,excepted_endpoints,4080
celadon_abf,exceptions,35
celadon_abf,hold_slack_ns,0.069518
celadon_abf,max_delays_ns,10
celadon_abf,multicycles,1
celadon_abf,period_ns,40
celadon_abf,power_mw,316.788
celadon_abf,setup_slack_ns,0.249866
celadon_abf,synth_cells,53286
celadon_abf,timed_endpoints,57781
celadon_abf,wire_length_um,4.17072e+06
rotate_cell,bench_pivot_latency,9
rotate_cell,bench_round_cycles,862
rotate_cell,bench_sustained_from_ns,14595
rotate_cell,bench_sustained_to_ns,91875
rotate_cell,cell_area_um2,312689
rotate_cell,core_area_um2,532321
rotate_cell,die_area_um2,540614
rotate_cell,excepted_endpoints,0
rotate_cell,exceptions,5
rotate_cell,hold_slack_ns,0.128933
rotate_cell,period_ns,10
rotate_cell,power_mw,34.475
rotate_cell,setup_slack_ns,0.171667
rotate_cell,synth_cells,22633
rotate_cell,timed_endpoints,27670
rotate_cell,wire_length_um,1.15828e+06
