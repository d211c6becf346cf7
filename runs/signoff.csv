name,figure,value
jasper_rop,bench_depth_rate,4
jasper_rop,bench_fragment_rate,1
jasper_rop,bench_quad_rate,1
jasper_rop,cell_area_um2,5352.33
jasper_rop,core_area_um2,184221
jasper_rop,die_area_um2,188257
jasper_rop,excepted_endpoints,2832
jasper_rop,exceptions,15
jasper_rop,hold_slack_ns,0.002443
jasper_rop,max_delays_ns,1.25
jasper_rop,period_ns,1.25
jasper_rop,power_mw,151.424
jasper_rop,setup_slack_ns,0.008098
jasper_rop,synth_cells,25415
jasper_rop,timed_endpoints,40696
jasper_rop,wire_length_um,636638
jasper_rop_b0,bench_depth_rate,4
jasper_rop_b0,bench_fragment_rate,1
jasper_rop_b0,bench_quad_rate,1
jasper_rop_b0,cell_area_um2,5352.33
jasper_rop_b0,core_area_um2,184221
jasper_rop_b0,die_area_um2,188257
jasper_rop_b0,eco_touched_pct,0.159781
jasper_rop_b0,excepted_endpoints,2832
jasper_rop_b0,exceptions,15
jasper_rop_b0,hold_slack_ns,0.002443
jasper_rop_b0,max_delays_ns,2.45
jasper_rop_b0,period_ns,1.2
jasper_rop_b0,power_mw,154.992
jasper_rop_b0,setup_slack_ns,0.005526
jasper_rop_b0,synth_cells,25415
jasper_rop_b0,timed_endpoints,40696
jasper_rop_b0,wire_length_um,636638
rop_slice,bench_depth_rate,4
rop_slice,bench_fragment_rate,1
rop_slice,bench_quad_rate,1
rop_slice,cell_area_um2,14631.3
rop_slice,core_area_um2,38872.6
rop_slice,die_area_um2,40409.9
rop_slice,excepted_endpoints,0
rop_slice,exceptions,3
rop_slice,hold_slack_ns,0.007411
rop_slice,period_ns,1.25
rop_slice,power_mw,33.2202
rop_slice,setup_slack_ns,0.014164
rop_slice,synth_cells,73851
rop_slice,timed_endpoints,79762
rop_slice,wire_length_um,834897
rop_slice_b0,bench_depth_rate,4
rop_slice_b0,bench_fragment_rate,1
rop_slice_b0,bench_quad_rate,1
rop_slice_b0,cell_area_um2,14631.3
rop_slice_b0,core_area_um2,38872.6
rop_slice_b0,die_area_um2,40409.9
rop_slice_b0,eco_touched_pct,0.289391
rop_slice_b0,excepted_endpoints,0
rop_slice_b0,exceptions,3
rop_slice_b0,hold_slack_ns,0.007411
rop_slice_b0,period_ns,1.2
rop_slice_b0,power_mw,33.9578
rop_slice_b0,setup_slack_ns,0.005006
rop_slice_b0,synth_cells,73851
rop_slice_b0,timed_endpoints,79762
rop_slice_b0,wire_length_um,834897
