name,figure,value
rop_slice,bench_depth_rate,4
rop_slice,bench_fragment_rate,1
rop_slice,bench_quad_rate,1
rop_slice,cell_area_um2,14932.3
rop_slice,core_area_um2,38872.6
rop_slice,die_area_um2,40409.9
rop_slice,excepted_endpoints,0
rop_slice,exceptions,3
rop_slice,hold_slack_ns,-0.022041
rop_slice,period_ns,1.25
rop_slice,power_mw,30.6987
rop_slice,setup_slack_ns,-0.036587
rop_slice,synth_cells,73851
rop_slice,timed_endpoints,78534
rop_slice,wire_length_um,864027
