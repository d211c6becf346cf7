name,figure,value
rop_slice,bench_depth_rate,4
rop_slice,bench_fragment_rate,1
rop_slice,bench_quad_rate,1
rop_slice,cell_area_um2,14761.9
rop_slice,core_area_um2,38872.6
rop_slice,die_area_um2,40409.9
rop_slice,excepted_endpoints,0
rop_slice,exceptions,3
rop_slice,hold_slack_ns,-0.079467
rop_slice,period_ns,1.25
rop_slice,power_mw,30.5623
rop_slice,setup_slack_ns,-0.08114
rop_slice,synth_cells,73851
rop_slice,timed_endpoints,78534
rop_slice,wire_length_um,857380
