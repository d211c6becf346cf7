r12: make signoff from a clean checkout, and the repair after the reroute
=========================================================================

``make signoff`` ran on a fresh clone of commit b0e97c4 with an empty
``build`` folder, on an otherwise idle machine apart from one CI run. The
script now runs the top's build beside the slice's sign-off, so the whole run
needs about 2.7 hours before the top's sign-off.

=================  ==========  ==============================================
Step               Time        Result
=================  ==========  ==============================================
reset_xcheck       116 s       pass
build_slice        5,301 s     13 threads, synthesis to views
build_top          2,858 s     10 threads, synthesis to GDS
signoff_slice      2,904 s     ``SIGNOFF OPEN``, 24 checks pass
scan_slice         782 s       pass, every chain
=================  ==========  ==============================================

Stage by stage
--------------

Setup at SS and hold at FF from the flow's reports, in ps (WNS / TNS for
setup, WNS / TNS for hold):

=========================  ========================  ========================
Stage                      ``rop_slice``             ``jasper_rop``
=========================  ========================  ========================
Placed                     -0.4 / -0.4, +9.9         (placed, met)
Clock tree                 +13.2, +5.3               +14.7, +7.8
Scan shift hold            +10.7                     +7.3
Global route               -91.4 / -7,420, -81.4     -60.3 / -319, -22.2
Routed, before repair      -74.2 / -2,576, -67.8     -74.8 / -1,900, -96.6
After repair               +15.2, +12.0              +5.9, +4.2
Rerouted (final)           -26.1 / -68.6, -10.3      -22.1 / -113.7, -75.0
=========================  ========================  ========================

Both detailed routes and both reroutes ended with 0 violations. The repair
of the slice inserted 102 buffers for slew, resized 110 cells for setup (98
Vt swaps) and inserted 626 hold buffers; at the top it resized 522 cells,
inserted 326 buffers for slew and 185 hold buffers.

The reroute after repair costs the margin that repair left, as in r10: 41 ps
of setup and 22 ps of hold in the slice, and 28 ps of setup and 79 ps of hold
at the top.

Slice sign-off
--------------

::

    SIGNOFF OPEN rop_slice (not signed off): 24 passed; open: slack, clocks, electrical

=============  ========  ======================================================
Check          Result    What it read
=============  ========  ======================================================
slack          open      setup -26.1 ps at SS, 5 of 39,440 endpoints
                         (``u_tags.state[3]`` to the write data of
                         ``u_depth_bank0``); hold -10.3 ps at FF (42 endpoints),
                         -6.0 ps at SS (1, ``cfg_stencil_op[0]``)
electrical     open      14 slews over 320 ps at SS, worst 434 ps at
                         ``wire19532/A``; 2 at TT and FF on the scan enable
                         tree; no port without a buffer
clocks         open      clock slew at TT 171.4 ps at
                         ``u_color.pixel_5[34]_reg/CLK``, 49 of 18,910 pins
                         over 60 ps; port-register skew 36.9 ps at SS
ir             pass      0.76% on VDD, 0.62% on VSS (limit 1.0%)
power          pass      32.7 mW on the workload at TT
rtl, equiv,    pass
lvs, drc,
mutants,
coverage
=============  ========  ======================================================

The worst setup path is a select from the tag sequencer's state that placement
repair drove through three buffers in a chain (23, 44 and 59 loads, 375 ps),
captured by an SRAM whose clock arrives 74 ps before the launching register's.
The worst hold paths are neighbouring pipeline registers under different
clock gate clones, 90 ps apart at FF.

Top sign-off
------------

``signoff run signoff/jasper_rop.toml -j 10 --record`` took about 3,700 s,
most of it in the DRC deck::

    SIGNOFF FAIL jasper_rop (not signed off): 22 passed; failed: rtl, structure, lvs; open: slack, clocks, electrical, levels

=============  ========  ======================================================
Check          Result    What it read
=============  ========  ======================================================
rtl            fail      every register matches the RTL (9 of 28,307 compare
                         points by 20,000 random cycles); fails only because
                         its pending row was still listed
structure      fail      passes apart from its pending row, as above
lvs            fail      3 shorts: ``cfg_stencil_op[5]`` to ``slice_bus[396]``,
                         ``slice_bus[0]`` to ``slice_bus[379]`` inside
                         ``u_slice0``, ``slice_bus[373]`` inside ``u_slice2``
slack          open      setup -22.1 ps at SS (9 endpoints, evict queue read
                         pointer to ``l2_wr_data``); hold -75.0 ps at SS (60),
                         -25.0 ps at TT (27), -19.2 ps at FF (22)
electrical     open      266 slews at SS, worst 649 ps at
                         ``clkbuf_0_u_quad_dist.clk_out/A``
clocks         open      port-register skew 65.5 ps at SS (26 of 1,450 over);
                         clock slew at TT 93.0 ps (32 of 8,106 pins over)
levels         open      the slice reads OPEN
drc            pass      396 of 1,980 windows
ir             pass      1.42% on VDD, 0.87% on VSS (limit 2.0%)
power          pass      149.8 mW on the workload at TT
equiv,         pass
crossings,
coverage,
mutants,
gatesim
=============  ========  ======================================================

The top's own registers all hang under the quad distributor's four gates or
near them, and each gate drove its tree's first buffer across the spine: the
hold miss, the port-register skew and the worst slews are one cause, taken up
in run r13.

The LVS shorts lie where the top routed M2 to M5 wires in strips 2.1 um wide
along the slices' north and south edges (for example 22 M4 wires of the top
between x = 285.5 and 290.0 um and y = 140.5 and 142.5 um, inside ``u_slice2``).
The slice abstract, bloated from the floorplan's shapes, had its obstructions
end at the grid, 2.137 um from those edges, while the slice's own router uses
the strips. The abstract now covers the whole outline.

The project's own checks
------------------------

================  ========  ===================================================
Check             Result    What it read
================  ========  ===================================================
scan_slice        pass      every chain of the routed slice (782 s)
scan_top          pass      every chain of the routed top (184 s)
reset_xcheck      pass      every control output known after reset
targets           fail      utilization: slice 53.8%, top 34.9% (missed);
                            channels 5.52 um and 2.09 to 2.16 um; SLVT 0% at
                            both levels; IR drop summed 2.18% (VDD) and 1.50%
                            (VSS) of 3%
flat_func_ss      fail      setup -144.3 ps, hold -75.0 ps
flat_func_ff      fail      hold -82.0 ps
flat_shift_ss     pass
flat_shift_ff     fail      hold -27.1 ps
================  ========  ===================================================

The flat figures above come from the script of b0e97c4, which judged every
path. Its port paths counted from the mean arrival of every register in the
flat netlist, 941 ps at SS, where the top's sign-off counts from its own
registers' mean: the setup miss of -144.3 ps was an input path to a quad
distributor entry. The script now judges register-to-register paths and
lists port paths apart. Run again on these databases it reads:

=======  ======  ===============================  =============================
Mode     Corner  Between registers                Worst path
=======  ======  ===============================  =============================
func     SS      setup -32.4 ps, hold -75.0 ps    hold: quad distributor scan
                                                  neighbours, as in sign-off
func     FF      hold -44.1 ps                    ``slice_bus[218]`` to an
                                                  input register of
                                                  ``u_slice2``
shift    SS      setup +81.5 ps, hold +35.4 ps    passes
shift    FF      hold -27.1 ps                    ``fill_rsp_valid[1]`` to
                                                  ``fill_valid_q`` of
                                                  ``u_slice1``
=======  ======  ===============================  =============================

The misses at FF between a top register and a slice's input register are not
seen by the top's own timing. At ``fill_rsp_valid`` the slice's FF view asks
for 149 ps of hold, while the flat path gives the slice's capture register
its clock 172 ps after the top's launch register, so the view under-states the
hold at the slice's inputs by about 85 ps at FF. Each corner's view is written
in a session of its own; the cause is not yet traced.

What failed
-----------

``scripts/targets.py`` ran beside the top's sign-off and failed, since it
reads the top's sign-off report, which did not yet exist::

    TARGETS FAIL: cannot read build/signoff/jasper_rop/report.json

The script now runs it after the top's sign-off.
