name,figure,value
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
