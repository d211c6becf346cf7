name,figure,value
rop_slice,bench_depth_rate,4
rop_slice,bench_fragment_rate,1
rop_slice,bench_quad_rate,1
rop_slice,cell_area_um2,14761.2
rop_slice,core_area_um2,34787.2
rop_slice,die_area_um2,36241.6
rop_slice,excepted_endpoints,0
rop_slice,exceptions,3
rop_slice,hold_slack_ns,-0.358703
rop_slice,period_ns,1.25
rop_slice,setup_slack_ns,-1.29747
rop_slice,synth_cells,73851
rop_slice,timed_endpoints,78534
rop_slice,wire_length_um,995348
