Runs
====

Every run that decided something, newest last. Timing is at SS with 5% OCV
and 36 ps setup uncertainty, with ideal clocks before clock tree synthesis;
hold is at FF. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - 5dd2d90
     - both
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice 11,359, top 3,895
   * - r02
     - 5dd2d90
     - jasper_rop
     - bench and mutants on RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r03
     - f9b7341
     - rop_slice
     - detailed placement
     - -1.7
     - -9.4
     - -6.9
     - \-
     - \-
     - 18,655 with macros (53.6%)
   * - r04
     - 421ab12
     - jasper_rop
     - detailed placement
     - -0.2
     - -0.4
     - -6.2
     - \-
     - \-
     - 4,735 (spine 51.6%)

   * - r05
     - 8442810
     - rop_slice
     - clock tree, hold repair
     - +6.0
     - 0.0
     - -43.1
     - \-
     - \-
     - 59.0% with macros
   * - r06
     - e9883f3
     - rop_slice
     - detailed route
     - -1126.3 at global route
     - -253,421.5
     - -384.3 at global route
     - detours, no overflow reported
     - 0 (router)
     - \-
   * - r07
     - 32fde2b
     - rop_slice
     - sign-off run of r06's routed slice
     - -1297.5
     - -299,045.0
     - -358.7
     - \-
     - drc check passes
     - 14,761 (59.0% of 34,787 um2 core)
   * - r08
     - d197e69
     - rop_slice
     - global route, bank pairs at both ends (stopped after detailed route)
     - -683.6 at global route, -796.2 extracted
     - -153,510.4 extracted
     - -374.2 extracted
     - none, guides 1.93 of pin span
     - 0 (router)
     - 14,761 (52.7% of 38,873 um2 core)
   * - r08
     - 42d0374
     - rop_slice
     - sign-off run, both pairs at the far end, before repair
     - -81.1
     - -470.8
     - -79.5
     - none, guides 1.80 of pin span
     - 0 (router), drc check passes
     - 14,762 (52.7% of 38,873 um2 core)
   * - r08
     - 42d0374
     - rop_slice
     - repair and full reroute (flow report)
     - -36.6
     - -553.0
     - -22.0
     - \-
     - 0 (router)
     - \-
   * - r09
     - b6b4df7
     - rop_slice
     - clock tree with gate clones (flow report, estimates)
     - +12.1
     - 0.0
     - +5.3
     - \-
     - \-
     - 4.7% hold cells
   * - r09
     - b6b4df7
     - rop_slice
     - global route (clock nets on M4 and up, trial)
     - -98.0
     - -8,302.9
     - -72.6
     - \-
     - \-
     - \-
   * - r09
     - 2579f38
     - rop_slice
     - detailed route and fill, before repair (flow report)
     - -93.9
     - -5,808.2
     - -75.0
     - \-
     - 0 (router)
     - \-
   * - r09
     - b6b4df7
     - jasper_rop
     - clock tree against the r08 slice's views (flow report, estimates)
     - +13.0
     - 0.0
     - +7.7
     - \-
     - \-
     - 782 hold buffers
   * - r09
     - 421ab12
     - jasper_rop
     - global route, spine 72 um (flow report)
     - -56.4
     - -893.8
     - -53.3
     - none (42.2 um spine: 185,647 after three iterations)
     - \-
     - spine 30.3% placed
   * - r09
     - 2579f38
     - jasper_rop
     - detailed route and GDS, no repair (flow report)
     - -108.6
     - -4,938.6
     - -82.6
     - \-
     - 0 (router)
     - \-
   * - r10
     - 32e7108
     - rop_slice
     - make signoff from a clean checkout: repaired r08 slice, sign-off OPEN
     - -36.6
     - -553.0
     - -22.0
     - \-
     - 0 (router), drc check passes
     - 14,932
   * - r11
     - db566fb
     - jasper_rop
     - detailed route and repair against the r10 slice (flow log; the reroute after repair was cut off)
     - -93.5 routed, +5.5 after repair
     - \-
     - -65.3 routed, +4.0 after repair
     - none (clocks on M4 to M7)
     - 0 (router, before repair)
     - 761 port buffers, 329 repair buffers, 590 hold buffers
   * - r12
     - b0e97c4
     - rop_slice
     - make signoff from a clean checkout: sign-off OPEN
     - -26.1
     - -68.6
     - -10.3
     - \-
     - 0 (router), drc check passes
     - 53.8% utilization
   * - r12
     - b0e97c4
     - jasper_rop
     - make signoff from a clean checkout: sign-off FAIL (3 LVS shorts)
     - -22.1
     - -113.7
     - -75.0 (SS)
     - none
     - 0 (router), drc check passes
     - 34.9% spine utilization
   * - r13
     - b6e8086
     - jasper_rop
     - r12 top from placement with gates moved and Vt swaps; slack, clocks, electrical only
     - met
     - 0.0
     - -5.1 (FF)
     - none
     - 0 (router)
     - \-
   * - r13
     - b6e8086
     - rop_slice
     - r12 slice from its routed database with Vt swaps; slack, clocks, electrical only
     - met
     - 0.0
     - -17.6
     - \-
     - 0 (router)
     - \-
   * - r14
     - 44cb40d
     - rop_slice
     - r13 slice, hold Vt swaps (flow's extraction); r13 nets found without wires
     - +0.5
     - 0.0
     - +0.1
     - \-
     - LVS: 247 opens (r13)
     - \-
   * - r14
     - 16480b7
     - rop_slice
     - B0 round at 1.20 ns on the r12 slice; frozen, timing and LVS only
     - met
     - 0.0
     - -4.2 (FF, 1 endpoint)
     - \-
     - LVS: 18 M2 shapes missing (extraction)
     - \-

   * - r15
     - 7c5f51f
     - rop_slice
     - make signoff: routed, Vt swaps, GDS, sign-off
     - +4.8
     - 0.0
     - -114.6
     - none
     - 0
     - 15,210
   * - r15
     - 7c5f51f
     - jasper_rop
     - make signoff: routed, Vt swaps, GDS, sign-off
     - met
     - 0.0
     - met
     - none
     - LVS clean
     - \-
   * - r15
     - 7c5f51f
     - both, B0
     - B0 round at 1.20 ns on the r15 levels
     - slice -11.8, top +5.4
     - slice -16.2, top 0.0
     - slice -114.6, top +4.2
     - \-
     - \-
     - \-
   * - r16
     - 3db4088
     - rop_slice
     - expansion margin: Murphi model at eight slots and bench run expand_margin
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r17
     - 421ab12
     - jasper_rop
     - global route at spines of 44.712, 66.042 and 68.040 um, detailed route at 68.040 um
     - 0.0 placed, +12.3 after the tree (68.040 um)
     - 0.0 placed
     - +7.7 after the tree (68.040 um)
     - 149,108 at 44.712 um in three rounds; none at 68.040 um
     - none at 68.040 um
     - 4,803 (spine 32.4% at 68.040 um)
   * - r18
     - c157a68
     - rop_slice
     - clock routing with a rule, repair at global route; detailed route unfinished
     - -27.7 (global routes)
     - -27.7
     - +9.9
     - none
     - \-
     - \-
   * - r19
     - 88a0810
     - rop_slice
     - detailed placement, slice power grid
     - +6.7
     - 0.0
     - -0.9
     - \-
     - \-
     - 18,719 with macros (48.2%)
   * - r20
     - 2bc51a8
     - rop_slice, B0
     - B0 round with SLVT at 1.20 ns on the r15 slice
     - +5.1
     - 0.0
     - -114.6
     - \-
     - \-
     - \-
   * - r21
     - 9eba732
     - jasper_rop
     - route check at 44.712 um, eight placements: fence, evict pairs (RTL, commit 1e29872), chains along the rows
     - 0.0 placed, +11.5 after the tree (B4)
     - 0.0 placed (B4)
     - +7.7 after the tree (B4)
     - 9,124 at 44.712 um in three rounds (B4), from 149,108 in r17; the flow's global route of B4 stopped unfinished after 35 min
     - \-
     - \-
   * - r22
     - 3ca0eb8
     - rop_slice
     - scan chains stitched along the clock tree; global route with repair
     - +20.1 (global routes)
     - 0.0
     - +12.8
     - none
     - \-
     - \-
   * - r23
     - 06866af
     - rop_slice
     - first pass of the detailed route on the r18 and r22 global routes, clock rule on M4 to M6
     - \-
     - \-
     - \-
     - \-
     - 37,809, 36,279 and 31,212 (no rule) after the first pass
     - \-
   * - r24
     - 1980488
     - jasper_rop
     - 68 um spine with the evict pairs and the shared stages, to global route with repair (unfinished)
     - +21.2 in repair (global routes)
     - \-
     - +15.0 in repair
     - 45 (bands) and 1,552 (rows) in three rounds
     - \-
     - \-
   * - r25
     - 5279d04, b94c31c
     - rop_slice
     - new flow with the clock rule on M5 and M6: detailed route clean (47 min), slew swaps, hold delay cells routed incrementally, views from the final SPEF
     - +6.6
     - 0.0
     - +8.8
     - 7 cells left by the first global route (one over capacity)
     - 0 (router)
     - 18,786 (48%)
   * - r26
     - 23501be
     - jasper_rop
     - trial against the r25 slice's global-route views: global route with repair, stopped in its last incremental route after 53 min
     - -38.1 before repair (global routes)
     - -1,056.2
     - -13.2
     - 7 cells, one track each
     - \-
     - \-
   * - r27
     - b94c31c, 5959172
     - both
     - make signoff (slice stages to the detailed route from r25): slice SIGNOFF OPEN (port-register skew), top stopped after its global route, B0 slice round SIGNOFF OPEN (the same skew)
     - slice +6.6 (sign-off); top -4,850.1 (global routes)
     - slice 0.0
     - slice +8.8 (sign-off)
     - top 3 cells after the first route
     - slice 0
     - slice 14,646.4 (52.5%)
   * - r28
     - afc9041, 545ce0b
     - jasper_rop
     - routed on the r27 slice (input port registers on their own head, chains along the tree, no hold repair at global route), detailed route clean, sign-off at 545ce0b: FAIL on one port register's skew (96.5 ps), open on the die goal and the slice's sign-off
     - +21.1 (flow); sign-off below
     - 0.0
     - -1.4 (flow, an output port)
     - 16 cells, 1 to 3 tracks, after the last incremental route
     - 0
     - 5,375.2 (first routed top)
   * - r28
     - 32666e6
     - rop_slice
     - rebuilt from its tree with the ungated trees balanced on the global routes; routed clean, hold ECO stopped on DRT-1231; r27's databases signed off again at 545ce0b: SIGNOFF OPEN (port-register skew)
     - +7.2 (extracted)
     - 0.0
     - -15.1 (two endpoints, after the Vt swaps)
     - \-
     - 0
     - \-
   * - r29
     - 110f0da
     - rop_slice
     - the r28 slice's hold ECO routed in a second session after DRT-1231, final stage and views; sign-off SIGNOFF PASS, 28 checks (port-register skew 40.1 ps at SS); B0 round at 1.20 ns (238 cells, 0.28%) SIGNOFF PASS, 29 checks
     - +7.2 (sign-off); B0 +5.0
     - 0.0
     - +7.5 at SS, +7.9 at FF (sign-off)
     - \-
     - 0
     - 14,625.2 (52.4%)
   * - r29
     - 110f0da
     - jasper_rop
     - built again from its tree on the r29 slice (far registers on a near leaf, top 25 ps ahead of the slices, slice view's early arcs derated 10%); detailed route clean; sign-off SIGNOFF OPEN, 28 checks (slack, clocks, levels pass), open on the drop, 2.42% at the slices' supply terminals (tool: row, own check 0.054%), and the die goal; flat timing passes in both modes at SS and FF; B0 round (42 cells, 0.14%) SIGNOFF OPEN on the same drop and the die goal
     - +20.0 (flow); sign-off in the record
     - 0.0
     - +2.5 (flow, ECO)
     - \-
     - 0
     - see the record
   * - r30
     - 05585e2
     - rop_slice
     - ``make signoff`` from an empty folder (fresh placement, 13 threads): routed clean, hold ECO of one delay cell routed clean in one session; sign-off SIGNOFF PASS, 27 checks (port-register skew 59.5 ps at SS); B0 round at 1.20 ns (242 RVT-to-LVT and 2 LVT-to-SLVT swaps, 0.29%) SIGNOFF PASS, 28 checks
     - +14.2 (sign-off); B0 +5.0
     - 0.0
     - +7.4 at SS, +11.4 at FF (sign-off)
     - \-
     - 0
     - 14,631.3 (52.4%)
   * - r30
     - 05585e2
     - jasper_rop
     - ``make signoff`` from an empty folder (fresh placement, 10 threads): routed clean, hold ECO of one delay cell; sign-off SIGNOFF OPEN, 27 checks (slack, clocks, levels pass), open on the drop (2.42%, tool: row, own check 0.054%) and the die goal; flat timing passes in both modes at SS and FF; B0 round (49 RVT-to-LVT swaps, 0.16%) SIGNOFF OPEN on the same drop and the die goal
     - +8.1 (sign-off); B0 +5.5
     - 0.0
     - +10.4 at SS, +2.4 at FF (sign-off)
     - \-
     - 0
     - 5,352.3 (spine 35.2%)

Records
-------

.. toctree::

   r01_first_synthesis
   r02_bench_and_mutants
   r03_slice_placement
   r04_top_placement
   r05_slice_clock_tree
   r06_slice_routing
   r07_slice_signoff
   r08_slice_outline
   r09_clock_gates
   r10_make_signoff
   r11_rtl_check_and_top_repair
   r12_clean_build
   r13_gate_move_and_vt_swaps
   r14_vt_swaps_on_routed_levels
   r15_make_signoff_both_revisions
   r16_expansion_margin
   r17_spine
   r18_slice_clock_and_routing
   r19_slice_power_grid
   r20_b0_slvt_round
   r21_spine_regions
   r22_scan_reorder
   r23_slice_detailed_route
   r24_top_at_68um
   r25_slice_routed_new_flow
   r26_top_incremental_route
   r27_make_signoff_slice_flow
   r28_top_tree_and_routing
   r29_flat_parasitics_and_views
   r30_make_signoff_from_empty
