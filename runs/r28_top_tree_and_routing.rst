r28: the top's tree, chains and global route, and the slice's ungated tree
==========================================================================

Run r27 left the top unrouted: its global route with repair ended at setup
-4,850.1 ps after 4,206 s, with 3,285 hold cells from the tree's repair and
1,198 from the global route's, and the slice one item short of sign-off
(port-register skew, four ungated port registers clocked early). This run
traced both to the clock trees and the scan chains, changed the flow at
those causes, and built the top again on the r27 slice's views (clone of
32666e6) and the slice again from its tree (same commit, run in its own
clone).

Where the top's hold cells came from
------------------------------------

The r27 tree database, timed with the balance step and sign-off's way of
picking the port budgets' reference register, gives these hold endpoints
under 0 ps at FF (every one of them, by group)::

    414  u_quad_dist.entry1[*]_reg/D        worst -42.9 ps
    414  u_quad_dist.entry0[*]_reg/D        worst -41.8 ps
    256  status_beat_data[*]_reg/D          worst -69.7 ps
    141  u_l2_arb.u_evict_queue.entries[*]_reg/SI
     86  fill_rsp_data[*]_reg/SI
     ...

Two causes showed up, and a third that only the cell count revealed:

#. The port budgets count from the register nearest the registers' mean
   clock arrival, which the constraints pick when they are read. Every
   stage read them before its wires were estimated or extracted, so the
   flow's reference (``u_quad_dist.entry0[321]``, 372.5 ps early at FF) was
   22 ps ahead of the one that sign-off, reading the SPEF first, picks
   (``fill_rsp_data[88]``, at the mean). Every stage from the tree's repair
   on now reads the constraints again once the wires are in place.
#. With 5% derates and no common-path credit between the reference
   register and a port register, the ports' 0 ps minimum input delay costs
   10% of the insertion delay, about 75 ps at SS and 41 ps at FF on the
   top's 750 ps and 414 ps. A port register at the mean therefore needs
   that much delay on its input, next to the south pins.
#. The top's scan chains were stitched at placement and never again along
   the tree, as the slice's are: 6,698 of 8,103 chain neighbours sat under
   different branches, and the repairs of the tree and the shift mode put
   1,656 delay cells on SI pins in r27 (the repair's log counts the
   buffers of its last pass only, "Inserted 38 hold buffers" in one trial
   whose database held 3,946 hold cells).

The input port registers
------------------------

``flow/cts.tcl`` now hangs the input port registers of ``clk_core`` and the
clock gates that drive only such registers on a head of their own
(``clkbuf_top_ports``, 298 clock pins for 1,114 registers), and the balance
step sets their mean ``port_register_lead`` ahead of the slices' registers
before it balances the rest. Before the step the port registers sat 35 ps
after the top's mean (786.9 against 752.0 ps at SS). Hold cells of the
tree's repair and shift repair, by the pin that they feed:

=================================  ======  ===========  ==========  ==========
Tree database (after shift repair)  r27     lead 35,     lead 0,     lead 40,
                                            chains at    chains on   chains on
                                            placement    the tree    the tree
=================================  ======  ===========  ==========  ==========
Hold cells                         3,539   4,471        2,957       2,700
On SI pins                         1,656   2,079        18          18
On an input port's net             692     685          688         686
Between port buffer and D          580     143          595         143
On other pins                      611     1,564        1,656       1,853
Within 20 um of the south edge     1,399   1,444        1,602       1,278
=================================  ======  ===========  ==========  ==========

The first trial set the port registers 35 ps ahead of the top's own mean,
before the constraints were read again; the later ones set them ahead of
the slices' registers. The lead does not remove the cell on each quad and L2 read data input (the
need, 75 to 115 ps at SS, is beyond the 62.5 ps skew limit), but it removes
the second one and moves the rest away from the pins, where the port
registers feed the others.

The top's global route
----------------------

With the chains on the tree and the lead, the top's global route stage
(``flow/clock_nets.tcl`` then ``flow/global_route.tcl``, eight threads):

==================================================  ===========  ===========
Step                                                r27          r28
==================================================  ===========  ===========
First route, setup / hold against it (ps)           -62.7 / -11.4  -74.1 / -2.4
``repair_design``: slew pins, buffers added         1,163, 626   919, 102
Hold repair at global route                         1,198 cells  skipped
Stage time                                          4,206 s      310 s
Setup / hold against the final routes (ps)          -4,850.1 /   +19.7 /
                                                    +7.7         -10.9
Slew misses against the final routes                many         none
Cells over capacity after the last route            \-           16 (1 to 3
                                                                 tracks)
==================================================  ===========  ===========

Two trials on the way are kept for their lines. With the hold repair at
global route left in and ten congestion rounds on the incremental routes,
the last incremental route detoured the quad ports' nets; legalization of
the new cells had moved a tree hold cell of ``quad_data[238]`` 22 um from
its pin::

     1  160.8  141.9 1907.8 3295.1 ^ quad_data[238] (in)
     1  157.4 3809.2 2379.6 5674.7 ^ hold7933/Y (HB4xp67_ASAP7_75t_R)
                            -6563.2   slack (VIOLATED)

With the default fifty rounds the same route was still in the maze router
after 30 minutes (``grt::GlobalRouter::endIncremental`` in every sample) and
was stopped. The top therefore skips hold repair at global route
(``grt_hold_repair 0``) and runs ten rounds on its one incremental route;
the routed stages mend the hold that is left.

The top routed
--------------

The detailed route on eight threads left 13,057 violations after its first
pass (7 min 23 s) and ended clean after seven passes (13,057, 1,407, 1,030,
8, 1, 1, 0) in 28 min 10 s, at a peak of 10.0 GB. The routed stages then
took five minutes:

==============================================  ==========  ==========
Stage (flow reports, SS setup, FF hold)         Setup (ps)  Hold (ps)
==============================================  ==========  ==========
Tree and its repairs                            -6.6        -5.1
Global route, before its repair                 -74.1       -2.4
Global route, after its repair                  +19.7       -10.9
Detailed route, extracted                       +15.0       -6.4
Vt swaps (11 hold, 12 slew drivers)             +15.0       +5.6
Hold delay cells (none needed)                  +15.0       +5.6
Fill and final extraction                       +15.0       +6.1
==============================================  ==========  ==========

This top was built on the r27 slice's views, in a clone of 32666e6 in which
only the ungated tree of the top's registers was balanced at 5_0_clock: the
stage matched ``clkbuf_regs_0_*``, and the tree builder names the second
head's ungated root ``clkbuf_regs_1_clk_core``. At the tree, the ungated port
registers under it (``status_beat_data``) were the earliest of all, 676.5 ps
at SS against a mean of 744.0 ps, 34 of them beyond the 62.5 ps skew limit
on placement estimates. The stage now matches ``clkbuf_regs_N_*``; on the
global routes that gave the ports' ungated tree one BUFx12f (723.5 against
724.1 ps, plus the 20 ps margin).

The top's sign-off
------------------

The top of this run with the ports' ungated tree balanced (the clone of
32666e6 with the later ``clkbuf_regs_N_*`` match, routed the same way: setup
+20.4 ps and hold -11.5 ps against its global routes, clean detailed route,
setup +17.9 ps and hold +7.8 ps in the flow after one slew buffer and one
hold cell at 5_5_eco) was signed off at afc9041 against the r27 slice
(``-D slice=``)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 107.56 ps (at most 60), quad_accepted_reg/CLK; 21 of 8106 pins over

An earlier trial sign-off of the first routed top had failed electrical on
the two slews that 5_5_eco now mends (``wire7027/A`` 327.9 ps and
``place6225/Y`` 324.8 ps at SS).

The 21 clock pins over 60 ps at TT, from the sign-off's timing data:

==================================================  ===========  =====================================
Pins                                                Slew at TT   Cause
==================================================  ===========  =====================================
``u_slice1/clk_core``, ``u_slice0/clk_core``        127, 124 ps  one BUFx12f mid-spine drives both
                                                                 north slices' pins, about 100 um each
``quad_accepted_reg/CLK``                           108 ps       a port register placed 127 um from
                                                                 its subtree, on a branch buffer
18 registers on one leaf of the evict queue         60 to 71 ps  the leaf also drives a tile-status
                                                                 bank's 25 fF clock pin
==================================================  ===========  =====================================

``flow/cts.tcl`` now puts a BUFx12f at each slice's clock pin after the
tree, a BUFx4 beside each register clocked from a buffer over 40 um away
(``clock_sink_reach``, 19 registers) and at least one BUFx12f at each
tile-status bank's clock pin (``sram_clock_buffers``). The top was built
again from its tree at 545ce0b (placement of r27, reused), on the same r27
slice:

==============================================  ==========  ==========
Stage (flow reports, SS setup, FF hold)         Setup (ps)  Hold (ps)
==============================================  ==========  ==========
Global route, after its repair                  +20.4       -11.5
Detailed route (7 passes, 1,720 s), extracted   -2.2        -7.4
Vt swaps (103 hold, 12 slew drivers)            +21.1       +5.4
Hold and slew ECO (nothing left to mend)        +21.1       +5.4
Fill and final extraction                       +21.1       -1.4
==============================================  ==========  ==========

The last line's miss is an output port (``l2_wr_data[64]``, whose register
is clocked early against the reference register); the ECO stage mends only
endpoints under 0 ps on its own extraction and takes no port. Timed at TT
with its final SPEF in a short ``sta`` script of the sign-off's kind, every
clock pin of the rebuilt top is within 54.5 ps (60 ps limit); the same
script on the first top read the sign-off's 69.5 ps at
``u_l2_arb.u_evict_queue.state_q[2]``.

Flat timing
-----------

``scripts/flat_timing.tcl`` on that top with the r27 slice's netlist and
SPEF: func SS setup +13.3 ps and hold -31.0 ps, func FF hold +7.5 ps, shift
SS hold +4.8 ps and shift FF hold +9.6 ps. The func SS miss runs from the
slice's evict data register to the top's evict queue::

   643.0  643.0   clock network delay (propagated)
     0.0  643.0 ^ u_slice2/evict_data[238]_reg/CLK (SDFHx1_ASAP7_75t_R)
   791.8  791.8   clock network delay (propagated)
   -12.7  787.1   clock reconvergence pessimism
          -31.0   slack (VIOLATED)

``evict_data`` is among the r27 slice's ungated port registers, which that
slice clocks early (the port-register skew above); the top's register is
clocked 149 ps later. On the rebuilt top the same path reads -63.2 ps (func
at FF -6.6 ps, shift at SS -7.6 ps from ``evict_valid``, shift at FF
+4.6 ps, func at SS setup +13.5 ps), since the slices' pin buffers and the
balance moved the top's registers 32 ps later against that register.

The top's own timing, against the slice's SS view, gives the same path
+25.1 ps: the view's arc from ``clk_core`` to ``evict_data[238]`` is
673.7 ps after the top's 5% early derate, where the flat netlist gives
595.3 ps from the slice pin (658.2 ps at the register's clock, 75.0 ps
clock to output, 36.0 ps in the inverter). The view has one arc for each
output, near the slow side, and writing it with the derates taken out
changed no value, so the top's hold repair cannot see these misses. The
next step is a view, or a hold check at the top, that carries each
output's early clock; the r28 slice, whose ungated port registers come
later, takes part of the gap.

The slice rebuilt from its tree
-------------------------------

The slice was built again from its tree with this run's flow (7 threads):
5_0_clock measured the ungated registers at 523.5 ps and the gated ones at
554.6 ps at SS and put two BUFx12f (23.2 ps each) ahead of the ungated root;
the global route stage read them at 564.3 and 542.1 ps. Its global route
ended at setup +18.9 ps and hold -5.7 ps, with 1,033 hold cells against 5
in r25 (the ungated registers, now later, capture from gated ones). The
detailed route took 67 min (32,631 violations after the first pass, clean
after seven) at 17.1 GB, and the extracted level read setup +7.2 ps and hold
-35.0 ps, -15.1 ps on two endpoints after the Vt swaps (the mode registers
``stencil_op[6]`` and ``depth_mode[24]``, behind their ports).

On that routed slice, with the flow's SPEF, the project's port-register
measurement (the sign-off's mean of all registers, each port register's
distance from it) gives 40.1 ps at SS and 21.1 ps at FF, against 76.4 and
65.5 ps in r27's sign-off; the ungated registers' mean is 543.1 ps against
529.8 ps for the gated ones.

The slice did not reach GDS: 5_5_eco put an HB3 on each of the two
endpoints, and its detailed route stopped twice, on seven and on eight
threads, at the same pin far from both cells::

    [ERROR DRT-1231] Pin u_input.g_entry\[3\].data\[280\]_reg/D does not have access point

The error comes in the router's first pass, at 70%. Detailed routes of the
databases before the cells (5_2_route and 5_4_swap) passed pin access and
were stopped early in their first pass, so they do not show whether that
pin routes; the Vt swaps changed eight cells, none near that register. The
cause is not found, and the slice of record stays r27's.

The rebuilt top's sign-off
--------------------------

The top built again at 545ce0b was signed off at that commit against the
r27 slice, after the r27 slice's own sign-off ran again at the same commit
(``SIGNOFF OPEN rop_slice``, 27 passed, open on its port-register skew).
Setup and hold are met in both modes at every corner (setup +21.1 ps at SS,
+276.3 ps at TT, +371.6 ps at FF; hold +12.2 ps at SS, +11.2 ps at TT,
+5.4 ps at FF), slews and clock slews pass, and clocks fail on one port
register::

    fail port_skew/func/SS/clk_core: 0.096521 ns (at most 0.0625), l2_wr_last_reg/CLK at 0.8636, mean 0.7671; 1 of 1450 port registers over
    fail port_skew/func/TT/clk_core: 0.069558 ns (at most 0.0625), l2_wr_last_reg/CLK at 0.6138, mean 0.5442; 1 of 1450 port registers over

The run's verdict::

    SIGNOFF FAIL jasper_rop (not signed off): 27 passed; failed: clocks; open: levels, goals; not applicable: frozen, antenna, rebuilt, record

DRC (0 violations), LVS, static drop (1.31%), power (18.5 mW of the top's
own cells), the benches, coverage (99.9% of lines and branches) and mutants
pass. Levels stayed open: the r27 slice's own sign-off had ended with
``SIGNOFF OPEN`` before the top's levels check, which still reported that no
run of its own judged the slice's GDS, named with ``-D slice=``; the slices'
power is therefore not in the top's figure. The die goal stays open as
before.

``l2_wr_last_reg`` is one of the 19 registers that ``clock_sink_reach`` gave
a BUFx4 (``clkbuf_reach_0``), and with it the latest clock pin of the top
(923.3 ps at SS in the project's clock report). The same 19 registers make
up most of that report's latest pins. The next tree hangs a far register on
the nearest leaf of its own tree instead of adding a buffer.

The project's clock report of this top (``scripts/clock_report.tcl``, with
the r27 slice's views): insertion 759.9 to 923.3 ps at SS (mean 822.8 ps)
against the slices' registers at 750.1 to 781.1 ps, and 416.3 to 504.2 ps at
FF (mean 447.7 ps) against 446.9 to 462.8 ps. The balance step had met the
slices on placement estimates at SS (788.0 against 779.1 ps); on the routed
wires the top's tree is about 58 ps slower at SS and level at FF, which adds
to the flat timing's hold misses above. The top's scan chains (4,010, 4,010
and 86 bits) pass ``tests/scan/run.sh`` on this database.

Not run
-------

``make signoff`` from an empty folder (the top was built stage by stage in
clones, on the r27 placement), the B0 round of the top, the hand-off views,
the r28 slice's views and sign-off, and ``scripts/targets.py`` on the r28
top.

