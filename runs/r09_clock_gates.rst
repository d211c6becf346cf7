r09: clock gate clones, SRAM clock balance and the first routed top
====================================================================

The r08 sign-off left clock slew at TT, hold at FF and the enable paths into
clock gates as the slice's main misses, and the top's clock tree had not been
built against a routed slice. This run changes the clock tree at both levels
and takes the top through routing for the first time.

Cause
-----

The slice's tree was measured on the r08 database after the tree, with
placement parasitics at SS (own script, one line for each register clock
pin, grouped by what drives it):

==========================  ======  =========  ===========  ====================
Clock pins                  Count   Mean (ps)  Range (ps)   Buffers from the pin
==========================  ======  =========  ===========  ====================
Registers under no gate     1,113   656        643 to 708   21
Gated registers             17,797  649        573 to 712   2 to 4 under the gate
Clock gates                 587     569        343 to 617   5 to 18
SRAMs                       4       559        476 to 716   9 to 21
==========================  ======  =========  ===========  ====================

The largest gates drive wide groups: each stage gate of the blend datapath
clocks one stage of all eight channels (``u_color.gen_gate[3]``: 858
registers over 159 x 124 um), and each of the 20 input FIFO entries has one
gate for its 440 bits, spread over 115 x 107 um, because each bit sits by the
logic that reads it. Under an ICGx1 these got four levels of buffers. The
tree builder balances every sink to the deepest gated tree, so the 1,113
ungated registers got 21 buffers in series and the 512 pointer-array gates,
with five registers each, 16 or 17. Each of these delay chains is exposed to
OCV and scales differently from the wire-bound subtrees across corners, which
showed as hold misses at FF. The path with the worst setup slack after repair
in r08 ran between two stage gates' trees, launched at 739.6 ps and captured
at 630.1 ps at SS.

The SRAM clock pins were hung on the nearest leaf buffer, and the nearest one
to a bank could be a delay buffer ahead of the clock gates, hundreds of ps
before the registers around the bank.

Changes
-------

* ``flow/cts.tcl`` splits each gate's registers by location into groups of at
  most 40 and gives each group a clone of the gate (``clock_gate_sinks``).
  The clone's test enable comes from the nearest leaf of the scan enable tree.
  A first version took the original gate's test enable, and one enable leaf
  then reached 1,053 ps of slew at the clones' SE pins, since repair does not
  see ``scan_en``, which the constraints hold constant.
* Each SRAM clock pin gets BUFx12f, one at a time, until it is within 12 ps
  of the mean arrival of the registers within 40 um of its pin.
* Leaf clusters are at most 40 um across in the slice (was 60 um), for the
  60 ps clock slew limit at TT.
* Input ports that feed anything but flip-flops and buffers get a BUFx4 at
  the pin (seven in the slice).
* The routed slice's repair margins are 15 ps for setup and 12 ps for hold
  (was 5 and 6), since the full reroute after repair cost 42 ps of setup and
  26 ps of hold in r08.
* At the top, every top register and gate hangs on one head buffer apart from
  the slices' clock pins, and ``flow/top_tree_balance.tcl`` moves the head or
  the slices' pins until the top registers' mean meets the slices'.

Slice clock tree
----------------

A trial with the gate split and 40 um clusters ran on the r08 placement
(``build`` trial folder, four threads), then the slice flow from repair and
detailed placement with all changes (six threads):

=========================================  ============  ============  ============
Figure, after the tree (estimates)         r08           trial         r09
=========================================  ============  ============  ============
Clock gates                                587           1,068         1,068
Gated registers' mean arrival at SS        649 ps        542 ps        see below
Gated registers' range at SS               573-712 ps    481-597 ps
Setup endpoints failing before repair      461           262           184
Hold endpoints failing before repair       11,479        8,647         8,775
Hold WNS before repair (FF)                -137.5 ps     -111.8 ps
Setup WNS after repair (SS)                +7.0 ps       +13.7 ps      +12.1 ps
Hold WNS after repair (FF)                 -40.3 ps      +12.0 ps      +5.3 ps
Hold cells added                           158 (+5.8%)   9,030 (+4.7%) 9,113 (+4.7%)
=========================================  ============  ============  ============

The r09 column is the run with the first SE wiring, which was stopped at
global route for the slew above; the run was restarted from the tree.

Top clock tree
--------------

Against the views of the r08 slice (its registers' mean latency 361.1 ps at
SS), on the top placed again with its input ports buffered:

=====================================  ===========================  ===========================
Figure                                 r08 flow (stopped)           r09
=====================================  ===========================  ===========================
Clock gates                            53                           171 with clones
Top registers and slices, SS           636.3 and 633.0 ps after     726.1 and 721.0 ps after
                                       taking out four delay        four BUFx12f at each
                                       buffers                      slice's pin
Hold before repair (FF)                -473.4 ps, 8,167 endpoints   4,660 endpoints
Hold repair                            stopped at 6,064 buffers     782 buffers, +7.7 ps after
                                       (RSZ-0060), -227.1 ps        detailed placement
Setup after repair (SS)                -220.4 ps                    +13.0 ps
Shift hold (FF)                        \-                           +4.9 ps
=====================================  ===========================  ===========================

In the r08 flow the balance step moved only the head of the tree builder's
register tree, so the gated top registers stayed where the builder had put
them, 120 ps behind the ungated ones at FF. Before the two-way balance, the
first r09 tree left the top registers 95 ps behind the slices at SS, because
the builder had delayed the top to the view's insertion delay (480 ps); that
tree took 1,731 hold buffers.

Slice global route
------------------

The slice went on from this tree to global route. Against the global routes
(``estimate_parasitics -global_routing``), before any repair on the routed
level:

========================================  =============  =============  =============
Figure                                    r08            r09            r09, clocks M4+
========================================  =============  =============  =============
Setup WNS / TNS at SS                     -79.3 ps /     -79.4 ps /     -98.0 ps /
                                          -3.2 ns        -7.3 ns        -8.3 ns
Hold WNS / TNS at FF                      -70.7 ps       -77.5 ps /     -72.6 ps /
                                                         -7.2 ns        -7.6 ns
========================================  =============  =============  =============

The tree's gains did not survive global routing. The worst hold paths run
between neighbouring blend stages, for example ``u_color.pixel_5[64]_reg`` to
``pixel_6[64]_reg``, clocked at 253.5 and 405.8 ps at FF. The late one hangs
on ``clkbuf_leaf_5_clk_core``, a BUFx8 whose two clock gate clones are 44 um
away across the SRAM field; its guides are 196 um long and the buffer reads
129.0 ps at FF, against about 20 ps for its load on a straight wire. The tree
is built from Manhattan distances and the M5 estimate, but the banks block
M1 to M4, so such nets detour.

A trial gave clock nets the layers from M4 up (``set_routing_layers -clock``),
on the hypothesis that the clock wires were slower on M2 and M3 than the
tree's M5 estimate. The clock guides moved up (M4 and M5 guide length from
18,372 to 50,494 um) but the skew stayed, and setup was 19 ps worse, so the
setting was taken out again. The routed slice of this run was routed with that
trial setting.

The slice was routed from these guides, 0 violations after seven iterations
(31,270, 4,205, 2,759, 88, 12, 12, 0) in 76 minutes on six threads, and
filled in a folder of its own without the repair stage. The flow's report
against the extracted wires (SPEF read for each corner):

========================================  ======================  ======================
Figure, routed, before repair             r08                     r09
========================================  ======================  ======================
Setup WNS / TNS at SS                     -81.1 ps / -0.5 ns      -93.9 ps / -5.8 ns
Hold WNS / TNS at FF                      -79.5 ps / -9.4 ns      -75.0 ps / -7.5 ns
Slew misses (report's list, SS and FF)    76 at sign-off          169 in the report
========================================  ======================  ======================

The worst setup paths run from ``u_tags.state[3]_reg`` into the SRAMs' write
data, through three BUFx5 that carry the tag sequencer's state across the
bank field. The worst slews are clock gate enables that now reach several
clones (``u_issue.u_pixel_gate``: 553.9 ps at the first clone's ENA). The
gains of the tree did not survive routing: the leaf nets across the banks
detour as at global route. The repair stage was not run on this database,
and it had no sign-off run.

Top global route
----------------

``make -f flow/top.mk final-top`` on three threads, from the tree above: pin
access took 11 minutes, and the global router then ran for 64 minutes without
a line of output and was stopped. A diagnostic run on the same database with
three congestion iterations and ``-allow_congestion`` (2.5 minutes, no pin
access) gave::

    Layer    Resource    Demand    Usage (%)    Max H / Max V / Total Overflow
    M2         645217    160700       24.91%        8 /  2 /  13654
    M3         802689    487450       60.73%        2 / 13 / 129289
    M4         615714    182681       29.67%        7 /  2 /   6695
    M5         609325    292571       48.02%        1 /  8 /  24845
    M6         408932    109553       26.79%        5 /  2 /   2462
    M7         417269    192275       46.08%        0 /  5 /   8702
    Total     3499146   1425230       40.73%       23 / 32 / 185647

Of the 20,000 congested cells in its report, all lie between x = 260 and
370 um, the 42.2 um spine and the slices' pin fields on either side, and most
at y = 100 to 130 and 200 to 230 um, level with the slices' pin fields. The
nets are the broadcasts to all four slices: ``fill_rsp_data`` (15,856
entries), the quad bus ``slice_bus`` (15,814), ``cfg_clear_color`` (3,573),
``evict_data`` (3,170) and ``cfg_clear_depth`` (1,668). The spine's width was
set by the wires that cross the line between S0 and S2 (36 um in the plan,
42.2 um from the area), but each broadcast bit also turns from its trunk into
four pins at the slices' edges, on M4 and M6 only, and those turns are where
the overflow sits. Half of the overflow (32,145) is in cells of zero capacity,
at the slices' edges, where the slices block M1 to M6.

With the spine widened to 72.036 um (``spine_target``; die 652.0 x
290.5 um, 2.24:1) the top was placed, given its tree and judged the same way:
overflow 53 after three iterations (M3 33, M5 14, M6 3, M7 3), M3 at 41.0%
and M5 at 39.7% of their derated tracks. The spine's cells, taps and banks
fill 30.3% of it after placement (``make check-top``), against the 55%
target. The flow's global route then finished in 12 minutes without overflow,
at setup -56.4 ps (TNS -0.9 ns, inside the quad distributor's slice-select
arithmetic) and hold -53.3 ps against the global routes. The wide top's tree
needed five BUFx12f at each slice's pin (top registers 682.3 ps, slices'
registers 690.6 ps at SS) and 1,436 hold buffers, and read setup +8.6 ps,
hold +7.3 ps and shift hold +7.9 ps.

Top detailed route and GDS
--------------------------

The wide top was routed by ``flow/detail_route.tcl`` on six threads: 0
violations after seven iterations (14,145, 2,299, 1,597, 34, 3, 3, 0) in 48
minutes. The repair stage on the routed top was not run, for time:
``5_3_repair.odb`` is a copy of ``5_2_route.odb``, and ``flow/final.tcl`` and
the GDS merge with the r08 slice's GDS followed. The flow's report against the
extracted wires::

    worst slack max -108.6   (TNS -4.94 ns; u_l2_arb.u_evict_queue.read_pointer[0]_reg to l2_wr_data[170]_reg)
    worst slack min -82.6    (TNS -1.47 ns)

with 932 lines of violations in its report, among them the enables of the
performance counters' clock gate clones, reached from the core reset
synchronizer. These are the first routed database and GDS of the top. They
were built in a worktree of commit 2579f38 with the r08 slice's views and GDS
(``SLICE_VIEWS`` and ``SLICE_GDS``), since the slice's own build folder held
the r09 slice by then.

``tests/scan/run.sh`` on the routed top: 8,107 of 8,107 scan flops on three
chains (4,010, 4,011 and 86 flops), SCAN SHIFT PASS in 376 s. The top's
sign-off run found 24 unread reserved quad bits (447:424) that its
configuration did not yet list; they are listed now, as in the slice's.

Flat timing of the routed top with the r08 slice (``scripts/flat_timing.tcl``
in sta, both netlists, the slice's SPEF read for each of the four copies),
func mode:

======  ==================  ===================  ======================
Corner  Setup WNS           Hold WNS             Unannotated drivers
======  ==================  ===================  ======================
SS      -108.6 ps           -120.6 ps            49
FF      +242.6 ps           -104.5 ps (TNS       49
                            -74.4 ns)
======  ==================  ===================  ======================

The script reports FLAT TIMING FAIL on both, for the slack and for the 49
drivers that no SPEF annotates, which are not yet traced. It was first run
with the top's SPEF missing and failed on that. The worst hold paths at FF run
from the ``l2_wr_data`` port registers to their ports. The shift mode was not
run.

Sign-off of the routed top
--------------------------

``signoff run signoff/jasper_rop.toml -D slice=build/slice_r08 -j 5
--record`` in the worktree of the routed top. When this record was written,
after 95 minutes, drc and mutants were still running:

=============  ========  ======================================================
Check          Result    What it read
=============  ========  ======================================================
slack          fail      setup -108.6 ps at SS (147 endpoints, TNS -4.94 ns);
                         hold -82.6 ps at SS (59), -49.3 ps at TT (34), -36.9
                         ps at FF (99), evict queue scan inputs; both modes
electrical     fail      924 slew misses at SS, 7 at TT (worst 540 ps);
                         15 ports meet logic with no buffer, among them
                         ``rst_core_n``, ``rst_reg_n`` and slices' scan outputs
clocks         fail      clock slew at TT 85.5 ps, 79 of 8,107 pins over 60 ps
rtl            fail      52 of 8,110 registers differ from the RTL, all in
                         ``u_tile_status``; 18 more undecided in the
                         distributor's slice-select products
structure      fail      reserved quad bits 447:424 unread (listed since)
equiv          pass      against the synthesized top netlist
crossings      pass      7 of 7
ir             pass      1.21% on VDD, 1.05% on VSS over the 60 M9 pin shapes
                         (limit 2.0% for the top)
lvs, gatesim,  pass
routing,
placement,
grid, power,
bench,
coverage
=============  ========  ======================================================

Since equivalence with the synthesized netlist passes, the 52 tile-status
registers that the rtl check finds differ between the RTL and its synthesis;
the cause is not yet traced.
