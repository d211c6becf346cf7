# Top floorplan settings

# Outline around the slices' abstract, in um
set site_width 0.054
set row_height 0.27
set edge_width 2.16
set channel_height 5.4
# The spine's width for its wires. At 68.04 um the global route had no
# overflow (runs/r17). At 44.712 um, with the top's scan chains along the rows,
# three rounds of the router still overflowed by 17,827 on the release netlist
# and 9,124 with the evict pairs merged first, mostly across the banks and
# beside the south pins (runs/r21), so the spine stays at 68.0 um.
set spine_target 68.0
set row_halo 1.08
set utilization_target 0.55
set tap_share 0.01

# Repair buffers and sizing grew a scan netlist's cell area by about a seventh in placement
set repair_growth 0.14

# Banks from the north edge of the core, and between each other
set bank_north_gap 5.4
set bank_gap 2.16

# Straps: layer, width, pitch of one VDD and VSS pair, first centre from the core edge
# The spine's M5 straps stay at 10.8 um, since at 21.6 um the drop estimate
# read 4.05% on VDD against the top's 2.0% (runs/r17).
set spine_straps {M5 0.12 10.8 1.35 M6 0.288 5.4 2.7}
set die_straps {M7 0.544 21.6 2.7 M8 1.6 10.8 4.32 M9 1.6 10.8 4.32}
set slice_straps {M7 0.544 10.8 2.7}

# Edge pins
set pin_layers {M3 M5 M7}
set pin_length 0.2
set pin_margin 0.5

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Placement
set setup_repair_passes 10

# Fence the north cells in global placement. It is off, as at 44.712 um it
# raised the overflow from 17,827 to 28,423 once the chains followed the rows,
# by packing the south half to 57% (runs/r21).
set north_fence 0

# Registers fenced north of the line between the slices in global placement,
# by name; the south list wins. The tile-status line buffer stays south, as it
# takes 256-bit beats from the L2 and gives them back, where the banks see only
# 64-bit words. Its word select (install_word) stays with it, so that the
# select's 1,024 mux inputs do not pull the mux north (runs/r21).
set north_registers {u_regs.* u_reset_sync.* u_tile_status.* cfg_* cmd_valid_reg cmd_kind* color_base*
  depth_base* color_status_base* depth_status_base* pitch* tile_count* reg_rdata* reg_ack_reg
  status_cmd_valid_reg status_cmd_done_reg}
set south_registers {u_tile_status.buffer* u_tile_status.gen_buffer* u_tile_status.install_word*}

# The evict capture registers of the north slices, by field and width a slice
set evict_capture_widths {data_q 256 tile_q 16 surface_q 1 state_q 2 line_q 5 last_q 1 valid_q 1}
set north_slices {0 1}

# Gates take the side of most of their neighbours over nets of this fanout or less
set region_fanout_limit 32

# Clock tree
set clock_gate_sinks 40

# A BUFx4 beside each register clocked from a buffer over 40 um away, and a
# BUFx12f at each tile-status bank's clock pin, for the 60 ps clock slew at
# TT (runs/r28)
set clock_sink_reach 40
set sram_clock_buffers 1

# Input port registers ahead of the slices' mean clock arrival at SS, in ps,
# within the 62.5 ps port-register skew limit. With the chains stitched
# along the tree, 40 ps took the tree's hold cells within 20 um of the south
# pins from 1,602 to 1,278 (runs/r28). The skew limit counts from the mean
# of all 1,443 port registers, 1,114 of them inputs, so the output port
# registers at the south edge, late on the top registers' tree, stood 63 ps
# after that mean on the global routes with 40 ps (runs/r29).
set port_register_lead 30

# The top's registers' mean clock arrival before the slices' registers at
# SS, in ps, on placement estimates. Balanced equal there, the routed top
# clocked its registers 58 ps after the slices' at SS and level with them
# at FF (runs/r28), and the slices' evict data then missed hold into the
# top's evict queue by 12.9 ps at SS in flat timing (runs/r29).
set top_register_offset 25
set cts_cluster_size 20

# Leaf clusters of 60 um left 36 leaf pins over the 60 ps clock slew at TT
# (79.9 ps in run r15); 30 um took the slice's from 53 to 43 ps (run r18)
set cts_cluster_diameter 30

# Clock wires from M4 up, as the tree is estimated on M5. On M2 and M3 the
# spine's long register tree came out 110 ps later than the gated trees at
# global route (runs/r11).
set clock_min_routing_layer M4

# Twice the spacing for the clock nets above the leaves on M5 to M7, where
# the spine's trunks run; on M4 the slice's rule slowed the detailed router
# (runs/r23)
set clock_ndr_spacing {M1:M4 *1 M5:M7 *2}

# Repair margins in ps
set setup_margin 10
set hold_margin 10

# Keep a quarter of each layer's tracks for the detailed router
set layer_adjustment 0.25

# Ten congestion rounds on the incremental global routes, and the overflow
# that they leave to the detailed router. With the default 50 rounds, each
# incremental route ran 13 to over 53 minutes on the seven cells that the
# first route leaves one or two tracks over at the south pins (runs/r26,
# runs/r28).
set grt_incremental_iterations 10

# No hold repair at global route. Its delay cells went in beside the south
# pins, where legalization moved the tree's hold cells up to 22 um away, and
# the last incremental route detoured the quad ports' nets: setup -6,563 ps
# against the global routes (runs/r28). The routed stages mend the hold
# that is left with Vt swaps and delay cells.
set grt_hold_repair 0

# Repair margins at global route, against the global routes, the same as
# the slice's
set grt_slew_margin 20
set grt_cap_margin 10
set grt_setup_margin 20
set grt_hold_margin 15
set grt_hold_buffer_percent 10
