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

# Power grid: layer, width, pitch of one VDD and VSS pair, offset of the pair
# from the core edge (from the bank's edge for bank_straps) and gap between
# its two straps, in um. The drop is set by rail ends beside the banks, fed
# from one side over up to one M5 pitch, so M5 keeps 5.4 um, while M6 goes to
# 10.8 um, which costs 0.03 points of drop and gives half of M6 back to the
# clock nets (runs/r19).
set slice_straps {M5 0.12 5.4 0.300 0.072 M6 0.288 10.8 0.513 0.096}
set bank_straps {M5 0.12 4.32 1.7 0.072}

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

# Static drop estimate at placement: the supply at TT in V, the slice's share
# of the 3% budget in %, and the planned SRAM power that sign-off adds to
# each bank's Liberty power, in mW
set ir_supply 0.7
set ir_limit 1.0
set bank_planned_mw 2.0

# Scan
set scan_chains 4

# Clock tree: registers for each clock gate clone and the side in um of the
# square that they fit in, and leaf clusters. Leaf clusters of 40 um left
# 53 ps of clock slew at TT after global route, too close to the limit of
# 60 ps; 30 um leaves 43 ps.
set clock_gate_sinks 40
set clock_gate_span 30
set cts_cluster_size 20
set cts_cluster_diameter 30

# Clock entry buffer at clk_core, BUFx12f in the clock Vt
set clock_entry_buffer BUFx12f

# Repair margins in ps: hold keeps room for the top's flat timing, which
# reads a block's hold some ps worse than the block alone
set setup_margin 10
set hold_margin 12

# Routing
set layer_adjustment 0.25

# Clock wires on M4 to M6, where the tree is estimated (M5 RC), and twice the
# spacing on M5 and M6 for every clock net above the leaf nets. Routed from M2
# up, two branch nets of run r15 took 100 and 175 ps. The width tables of M4
# and M5 allow no width between the minimum and five times it, so no clock net
# is widened. The rule leaves M4 alone: there it made the first pass of the
# detailed router 3.4 times as long, with the largest share of its added
# violations on M4 and V4, where the slice's signals and pins are densest
# (runs/r23).
set clock_ndr_spacing {M1:M4 *1 M5:M6 *2}

# Repair margins at global route, against the global routes. The slice is
# detail-routed once, so these margins also cover the step from global
# routes to extracted wires.
set grt_slew_margin 20
set grt_cap_margin 10
set grt_setup_margin 20
set grt_hold_margin 15
set grt_hold_buffer_percent 10
