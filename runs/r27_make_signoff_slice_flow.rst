r27: make signoff with the new slice flow
=========================================

``make signoff`` ran at b94c31c in the clone of run r25, whose build folder
was kept: the slice's stages through the detailed route were reused by
their stamps (same scripts and settings), and every stage from the Vt swaps
on ran again with the new routed stages. It is therefore not a build from
an empty folder. The top was built from synthesis against the routed
slice's new views.

Steps
-----

=========================  ==========  ================================================
Step                       Result      Note
=========================  ==========  ================================================
Four-state reset           PASS        88 s
Slice build                PASS        2,006 s, from the Vt swaps to the views
Slice sign-off             FAIL        24 passed; slack and electrical fail only on
                                       their pending rows, which nothing fails any more
Slice scan shift           PASS        four chains of 4,793 and 4,794 bits, 748 s
Slice clock report         PASS        SS and FF
Top build                  stopped     global route left setup at -4,850.1 ps
Top sign-off and checks    FAIL        no routed top; bench 16 of 16, coverage,
                                       mutants and faults pass on the RTL
B0 slice round             PASS        then the top's round stopped on the missing top
=========================  ==========  ================================================

With the slice's pending rows brought up to date (5959172), the sign-off
command ran again on the same slice databases::

    OPEN  clocks       7 of 10 items passed, 1634 s
    SIGNOFF OPEN rop_slice (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open item is the port-register skew::

    fail port_skew/func/SS/clk_core: 0.076404 ns (at most 0.0625), u_tags.fill_valid_q_reg/CLK at 0.482, mean 0.5584; 4 of 1166 port registers over

The slice, signed off at 1.25 ns
--------------------------------

==============================  ==================  ==================
Figure                          r15                 r27
==============================  ==================  ==================
Setup, func, SS / TT / FF (ps)  +4.8 / - / +330.3   +6.6 / +177.3 / +270.0
Hold, func, SS / TT / FF (ps)   -17.8 / -83.2 /     +31.4 / +18.1 / +8.8
                                -114.6
Setup, shift, SS (ps)           met                 +5,389.7
Hold, shift, SS / TT / FF (ps)  as func             +31.4 / +18.1 / +8.8
Slews over the limit            55 / 17 / 12        none
Clock slew at TT                168.2 ps            42.5 ps
Port-register skew              38.6 ps             76.4 ps (4 registers)
Insertion delay, SS (report)    509.0 to 797.7 ps   515.7 to 662.1 ps
Static drop, VDD / VSS          0.82% / 0.69%       0.62% / 0.58%
Utilization (sign-off)          \-                  52.5%
Cell area                       15,209.8 um2        14,646.4 um2
Power on the workload (TT)      32.8 mW             33.2 mW
DRC, LVS                        pass                pass
==============================  ==================  ==================

The project's clock report (``scripts/clock_report.tcl``, with the port's
driver) gives an insertion delay of 515.7 to 662.1 ps at SS (mean
602.4 ps) and 284.6 to 399.4 ps at FF (mean 359.5 ps), and skews between
related registers, uncertainty and CRPR included, of 227.0 ps setup and
-218.7 ps hold at SS and 162.8 and -137.6 ps at FF. Hold is met by the
tree: 1,331 and 222 hold cells at the tree, 5 at global route, two delay
cells after routing and one hold Vt swap, against 1,287 hold swaps and
-114.6 ps in r15.

The port-register skew rose from 38.6 to 76.4 ps at SS: four of the 1,166
port registers (``u_tags.fill_valid_q`` at 482 ps against a mean of
558 ps, and ``command_valid`` at FF) are clocked early by the new tree.
The skew is set by the tree, so it is not mended after routing, where no
clock net changes.

Revision B0 of the slice
------------------------

The B0 round on this slice at 1.20 ns: setup at SS went from -43.4 to
+5.1 ps with 280 RVT-to-LVT swaps (0.33% of 84,501 cells); no SLVT cell
was needed, so the SLVT share is 0%. Hold stays at +8.8 ps at FF. Its
sign-off (``signoff/rop_slice_b0.toml``) met setup and hold at every corner
(+5.1 ps at SS, +8.8 ps at FF), every slew limit, the frozen items, the
equivalence with A0, DRC and LVS, with 33.96 mW on the workload at
1.20 ns; 0.33% of the cells were touched. It failed only the stale pending
row of ``levels`` and left the port-register skew open (12 of 1,166 port
registers over 60 ps at SS). With that row removed (f1cd4b1) the command
ran again on the same databases::

    SIGNOFF OPEN rop_slice_b0 (not signed off): 27 passed; open: clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

Its static drop on the workload at 1.20 ns is 0.65%.

The top
-------

The top's global route with repair took 4,206 s on ten threads; its last
incremental route ran for most of it and ended with nets detoured through
the south pins::

    worst slack max -4850.1
    tns max -114907.9
    hold8732/A                            320.00 7824.67 -7504.67 (VIOLATED)

The detailed route was stopped after a minute, so no routed top of this
flow exists, and the top's sign-off, scan shift, flat timing and clock
report, the B0 top round and the hand-off failed on the missing database.
Run r26 holds the cause and two trials on this run's tree database, one
with five rounds on the incremental routes and one with full routes after
each repair: both left the quad ports' nets detoured (setup -264.5 and
-3,905.6 ps). The 693 hold cells on the ports' inputs sit within 20 um of
the south edge, where the first route already leaves cells over capacity.

Where the top's hold cells come from
------------------------------------

The top's tree repair inserted 3,285 hold cells (2,998 endpoints, -138.5 ps
at FF), the shift repair 253 and the global route 1,198, against 590 in run
r11. The tree database of this run, timed again with the balance step and
no repair, gives the endpoints under 0 ps by start and end (every one of
them, SS and FF loaded)::

    414  quad_data[*] -> u_quad_dist.entry1[*]_reg/D
    414  quad_data[*] -> u_quad_dist.entry0[*]_reg/D
    256  l2_rd_rsp_data[*] -> status_beat_data[*]_reg/D
     99  u_l2_arb.u_evict_queue.entries[*]_reg/QN -> u_l2_arb.u_evict_queue.entries[*]_reg/SI

The input ports' minimum delay is 0 ps from the register nearest the mean
clock arrival (``u_quad_dist.entry0[321]`` at 683.6 ps at FF here), and the
port registers behind them are clocked later: ``status_beat_data[242]`` at
836.3 ps, through sixteen delay buffers that the balance step keeps ahead
of the top's register tree so that its mean meets the slices' registers (547.2 ps of view latency at SS, where the views without wires of
earlier runs gave 326.1 ps). So the input ports need up to 138.5 ps of delay
each, and the repair puts it next to the south pins. The top's tree must
clock its input port registers at the reference or before it, from ahead
of the delay buffers, before the spine's routing can be judged again.

Not checked
-----------

Flat timing across the hierarchy, the top's clock slew and skew with the
30 um clusters and the clock rule, and the B0 top, since no routed top of
this flow exists. The top's sign-off figures stay those of run r15 in the
README.
