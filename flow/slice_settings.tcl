# Slice floorplan settings

# Outline, from flow/slice_outline.py
set die_width 287.82
set die_height 140.4
set core_margin_x 1.08
set core_margin_y 2.16
set utilization_target 0.53
set aspect_target 2.1

# Placement. The outline leaves the tree's growth free, so the placed slice
# sits near 47.5% (cells, taps and macros over the core).
set place_density 0.55
set placed_utilization_min 0.46
set utilization_limit 0.62

# Macros: the pair at the far end, gaps between the banks of a pair, in um
set far_pair depth
set macro_halo 2.0
set color_gap 50.0
set depth_gap 40.0

# Pins and routing
set pin_edge east
set pin_group_1 {quad_*}
set pin_group_2 {fill_*}
set pin_group_3 {evict_*}
set pin_group_4 {cfg_* cmd_* slice_idle perf_* rst_n scan_* test_mode}
set pin_middle {clk_core}
set pin_layers {M4 M6}
set pin_track_step 2
set pin_length 0.4
set min_routing_layer M2
set max_routing_layer M6

# Scan
set scan_chains 4

# Clock tree: registers for each clock gate clone, and leaf clusters. A
# 40 um leaf cluster keeps the leaf slew under 60 ps at TT (runs/r09).
set clock_gate_sinks 40
set cts_cluster_size 20
set cts_cluster_diameter 40

# Repair margins in ps: hold keeps room for the top's flat timing, which
# reads a block's hold some ps worse than the block alone
set setup_margin 10
set hold_margin 12

# Routing
set layer_adjustment 0.25

# Repair margins on the routed level, against extracted wires. The full
# reroute after repair left slews up to 36% over the limit on nets repaired
# with a 10% margin (runs/r12). The setup that the reroute costs is won back
# by Vt swaps after it.
set route_setup_margin 15
set route_hold_margin 12
set route_slew_margin 30
