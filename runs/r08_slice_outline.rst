r08: rop_slice in the post-tree outline, routed and repaired
============================================================

``make -f flow/slice.mk final`` from the floorplan, with the three changes
that r07 called for: the outline derived from the area after the clock tree
(287.820 x 140.400 um, was 272.268 x 133.110 um), routability-driven global
placement, and a repair stage on the routed database
(``flow/route_repair.tcl``). The scan enable buffers have names of their own,
so the written netlist is legal Verilog.

Placement and clock tree
------------------------

===========================================  ============  ============
Figure                                       r03/r05       r08
===========================================  ============  ============
Utilization, placed                          53.6%         48.0%
Setup WNS at SS, placed                      -1.7 ps       +7.3 ps
Routability weighted congestion (GPL)        not run       1.128
Setup WNS after the tree, 10 ps margin       +6.0 ps       +10.0 ps
Hold WNS at FF after the tree and repair     -43.1 ps      -28.3 ps
Area added by tree and hold repair           +6.0%         +5.4%
Port registers over 62.5 ps from the mean    (r07: 295)    17 of 1,159
===========================================  ============  ============

Routability-driven placement stopped short of its target
(``Routability finished. Reverting to minimal observed routing congestion,
could not reach target``, 2.4% of tiles overflowed in its estimate), and the
placement took 21 minutes instead of 12. The port-register figure is from
placement parasitics after the tree (own measurement, not sign-off).

Global route
------------

The global router reported no overflow (M3 at 50% of its derated tracks, the
other layers at 22 to 41%), but its guides are 1.93 times the nets' pin span
over all nets. Timing against the global routes, before repair::

    worst slack max -683.6          (r06: -1126.3)
    worst slack min -439.5          (r06: -384.3)

The worst detours are nets with pins on both sides of an SRAM. A net from
``_084167_`` at (171.7, 43.2) um to loads at (203.4, 52.6) um, 40 um apart,
got guides up the west side of ``u_depth_bank0`` to y = 92 um, over its top
on M6 and back down: the banks block M1 to M4 over their whole 84 um height,
so every east-west route in the lower 62% of the slice crosses a bank on M6
alone, or goes around it through the 50 um band above the banks. Leaf nets of
the input FIFO's gated clocks had guides four times their span for the same
reason.

The stage first also repaired against the global routes. ``repair_design``
took setup from -683.6 to -347.5 ps (959 buffers), and the setup pass then
stopped the router during incremental routing::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (100, 71) usage=65535 limit=3300

The stage routes only again, and all repair happens on the routed database.

Repair on the routed database, trial
------------------------------------

``flow/route_repair.tcl`` was first tried on the routed slice of r06. With the
SPEF read back for each corner, ``repair_design`` inserted 466 buffers and
``repair_timing -setup`` took setup from -1081.0 to -426.1 ps in 4,400
iterations (about 30 minutes), then hold repair began at -403.2 ps on 7,195
endpoints and the trial was stopped. New and changed nets had no estimate
(EST-0027), so the stage now sets the placement estimate before it reads the
SPEF.

Both pairs at the far end
-------------------------

The routed database of this run read, against its extracted wires before any
repair::

    worst slack max -796.2
    worst slack min -374.2

with 655 slew and 18 capacitance misses. Detailed routing had converged to
0 violations in seven iterations (32,161, 4,922, 3,366, 59, 5, 3, 3, 0) in
56 minutes on ten threads. Since the detours came from the banks' position,
the repair stage was stopped and the floorplan changed instead.

A trial placed the same netlist with both pairs at the far (west) end, the
depth pair first and the color pair back to back with it, and the 121 um at
the pin end free of SRAMs (``far_pair`` in ``flow/slice_settings.tcl``). Judged
at global route after the tree:

=========================================  =============  =============
Figure                                     Pairs apart    Both far
=========================================  =============  =============
GPL weighted routing congestion            1.128          1.066
Global route demand (M2 to M6)             1,658,857      1,483,641
Global route wire length                   1,158,460 um   1,047,283 um
Guides over pin span, all nets             1.93           1.80
Longest detour beyond the span             442 um         216 um
M5 / M6 usage                              22% / 32%      13% / 22%
Setup WNS at SS, global routes             -683.6 ps      -74.6 ps
Setup WNS after the tree                   +10.0 ps       +7.0 ps
Hold WNS at FF after the tree and repair   -28.3 ps       -40.3 ps
=========================================  =============  =============

The trial's worst paths at global route are register to register inside the
blend datapath and the tag sequencer, no longer detours. The slice flow now
places the banks this way, and the rest of the run continued from the trial's
clock-tree database. That trial ran with copies of ``flow/slice_settings.tcl``
and ``flow/slice_macros.py`` that equal the committed files but for the
unused ``port_gap`` and the floorplan check's ``placed_utilization_min``.

Routing and repair of the far-end slice
---------------------------------------

======================================  ==========================================
Stage                                   Result
======================================  ==========================================
Global route (flow stage)               setup -79.3 ps, TNS -3.2 ns; hold -70.7 ps
Detailed route, ten threads, 41 min     31,052, 4,060, 2,594, 56, 1, 1, 0 violations
Extracted, before repair                setup -81.1 ps, TNS -470.8 ps; hold -79.5 ps,
                                        TNS -9.4 ns; 76 slew misses (worst 522 ps)
Repair: slew, setup, hold               50 buffers on 45 nets; 109 cells resized
                                        (107 Vt swaps) and 4 buffers, setup +5.1 ps;
                                        11 hold cells, hold +3.9 ps (margin 6 ps)
======================================  ==========================================

Repair touched 6,094 nets once detailed placement had legalized the new and
resized cells, and they were routed again.

Top register tree balance, trial
--------------------------------

The slice's routed view now comes with the mean clock arrival of its
registers (``views/rop_slice_CORNER.latency``), and ``flow/cts.tcl`` at the
top sources ``flow/top_tree_balance.tcl``, which moves the head of the top's
register tree until the top registers' mean meets the slices' clock pins plus
that latency. One trial ran on the placed top of this run against the views of
the r06 slice, whose mean register latency at SS was 579.1 ps. The builder had
left the top's registers at a mean of 644.1 ps against a target of 840.0 ps;
27 BUFx12f at the head brought them to 837.3 ps, about 7 ps each. Hold repair
then started from -749.3 ps at ``u_regs.read_data[0]_reg/SI`` on 5,062
endpoints, and the trial was stopped, since the r06 slice's port registers
were far from its mean (r07) and its views no longer match the slice. The step
is to be judged against the routed views of this run's slice.

The touched nets did not route again. After ``global_route -end_incremental``
the detailed router took every net, found 13,505 pins outside their guides
and stopped on 3,610 broken nets::

    Error: checkConnectivity break, net evict_data[46]

so the repaired database was lost. ``flow/route_repair.tcl`` now takes the
wires off every signal net after repair and routes the slice again, global
and detailed. The sign-off run of this record reads the routed slice without
the repair (its ``5_3_repair.odb`` is a copy of ``5_2_route.odb``), while the
repair is run again with the new stage.

Sign-off of the routed slice
----------------------------

``signoff run signoff/rop_slice.toml -j 5 --record`` on the far-end slice,
routed and filled without the repair (commit 42d0374): SIGNOFF FAIL, 24 checks
pass, four fail.

=============  ========  ======================================================
Check          Result    What it read
=============  ========  ======================================================
slack          fail      setup -81.1 ps at SS (26 endpoints, TNS -470.8 ps),
                         hold -79.5 ps at FF (723 endpoints, mostly scan
                         inputs), both modes alike (r07: -1297.5 and -358.7 ps)
electrical     fail      76 slew misses at SS (worst 522 ps, r07: 2,285 and
                         1,657 ps); ``fill_rsp_valid`` and ``quad_valid`` reach
                         logic with no port buffer
clocks         fail      clock slew at TT 154.9 ps on 70 of 18,910 pins (limit
                         60 ps); port-register skew passes, 43.6 ps at SS, 0 of
                         1,159 port registers over (r07: 295 over)
structure      fail      quad bits 447:440 unread; they are reserved, and the
                         configuration now lists them (``--only structure``
                         then passes 7 of 7)
equiv, rtl,    pass
crossings,
gatesim
mutants        pass      27 of 30 (90%) and 16 of 20 control (80%)
ir             pass      0.55% on VDD and 0.49% on VSS (limit 1.0% for the
                         slice), with the supply fed over the 26 M6 pin shapes
drc, lvs       pass      drc on 87 of 435 windows; LVS traces metal to pins
power, bench,  pass      30.6 mW
coverage
=============  ========  ======================================================

The flow's report of this database (``flow/final.tcl`` with the SPEF read for
each corner) gave exactly the sign-off's setup and hold figures, as it did on
the r06 slice.

Repair with a full reroute
--------------------------

The repair stage ran again with every signal wire taken off after repair
(commit 42d0374, ``build/repair_v2``): the same repair (50 slew buffers, 109
cells resized, 11 hold cells in the report's count), then global route and
detailed route from scratch, 0 violations after seven iterations in 42 minutes.
The flow's report of the filled result::

    worst slack max -36.6      tns max -553.0
    worst slack min -22.0      tns min -2030.9

The new routes differ from those that repair was judged on, so setup and hold
lost the margin that repair had left (+5.1 and +3.9 ps). The worst slews are
now on the scan enable tree's second level (480 ps at
``scan_enable_buffer_1_5/A``). This database has not been given to sign-off.
A second repair pass on the rerouted slice, with repair then limited to cells
that keep their places, is the next step.
