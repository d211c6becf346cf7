Floorplan
=========

The top level holds four copies of the hardened slice around a central spine.
The spine carries the top's own logic and every signal between the slices,
the south-edge pins and the north-edge pins. This page gives the regions, the
derivation of the outline from measured areas, the fit of the south pins, the
power grid and the placement. ``flow/top.mk`` builds all of it, and
``make place-top`` runs it to a placed database under ``build/jasper_rop``.

Regions
-------

The sizes below follow from the slice's abstract (287.820 x 140.400 um, run
r08) and the synthesized top netlist of 24,619 cells (run r04). They change
with either until RTL freeze, when the outline is fixed.

==============  ==========================  ==================================================
Region          Size                        Content
==============  ==========================  ==================================================
Die             648.0 x 290.5 um (2.23:1)   Four slices, the spine and the channels
Slices          4 x 287.82 x 140.40 um      S0 north-west and S2 south-west in R0, S1 and S3
                                            mirrored (MY), every pin edge facing the spine
Spine           68.04 x 286.2 um            Distributor and L2 arbiter at the south end by
                                            the pins, the evict merge of S0 and S1 beside
                                            them, tile-status banks and registers at the
                                            north end
Banks           2 x 16.72 x 42.0 um         Stacked and centred at the north end of the spine
Channels        5.52 um between S0 and S2   Power only, with no rows
                and S1 and S3, 2.1 to 2.2
                um at the die edge
==============  ==========================  ==================================================

Outline
-------

The die is built around the slice's abstract::

    width  = 2 edge + 2 slice width + spine width
    height = 2 edge + 2 slice height + channel      (rounded up to a 0.27 um row)

The edge channel is 2.16 um (8 rows) and the channel between the north and
south slices 5.4 um (20 rows). The slices are placed by ``place_macro``, which
moves them by up to 0.19 um so that their M4 and M6 pins land on the top's
tracks, so the measured middle channel is 5.48 um. The floorplan stage checks
every macro pin against the tracks of its layer and stops if one is off.

The spine takes the larger of two widths, one for its wires and one for its
area. The wires set it. Every wire between the south pins, the spine's logic
and the north slices crosses the line between S0 and S2 on M3, M5 or M7, and
so do the spine's own nets that span the line. ``scripts/spine_crossings.py``
counts the vertical segments of the global routes over the spine at each
height. With a spine of 68.04 um (run r17) they peak at 3,250 at y = 152.5 um,
just above the channel, and fall below 2,000 north of y = 190 um, where the
banks stand:

==================================================  =======
Wires across y = 150.5 um (run r17, 68.04 um)       Count
==================================================  =======
Evict capture registers (``data_q``) to the merge   531
Evict data straight from the slices' pins           92
Quad bus to S0 and S1 (``slice_bus``)               473
Read data to S0 and S1 (``fill_rsp_data``)          273
Clear color (``cfg_clear_color``)                   85
The spine's own nets and other broadcasts           1,718
Total                                               3,172
==================================================  =======

These counts were taken with the slice's scan chain order, whose links make
up several hundred of the spine's own nets at every height (run r21).

Synthesis merges the four slices' evict data in an OA222 and an OAI21 for each
bit (traced for bit 5), and placement puts them beside S2, so the data of S0
and S1 cross the line as 512 wires, not as one merged bus of 256. The spine
gives these vertical tracks for each um of its width:

=====  ========  =========  ==============  ====================
Layer  Pitch um  Tracks/um  Free of straps  After the quarter
                                            reserve
=====  ========  =========  ==============  ====================
M3     0.036     27.8       26.9            20.1
M5     0.048     20.8       20.1            15.1
M7     0.064     15.6       14.7            11.0
Total            64.2       61.7            46.2
=====  ========  =========  ==============  ====================

The straps take about 4 M5 tracks each and the via stacks beneath them about
5 M3 tracks, one VDD and one VSS strap every 10.8 um; each M7 strap takes
about 10 tracks, a pair every 21.6 um. The width follows as::

    spine width = peak vertical crossings / free vertical tracks per um
                = 3,250 / 46.2 = 70.3 um

The formula is about 3% conservative. In run r17 a spine of 68.04 um routed
without overflow in the flow's global route and then without violations in
its detailed route, while at 66.04 um three rounds left an overflow of 2,776
and the flow's global route did not finish. The
spine is set to 68.0 um (``spine_target``), which gives a die of 648.0 x
290.52 um (188,257 um2). The spine's cells, taps and banks then fill 32.4% of
it after placement, against the 55% target.

The outline goal of 181,500 um2 asks for a spine of 44.7 um, which has 2,066
free vertical tracks. At 44.712 um the first three rounds of the router
overflowed by 149,108, 101,954 of it on M3 (run r17). Most of that came from
the scan chains: the stitcher's order, made for the wide slice, sent each
link of the spine's chains up or down its band, so 250 to 970 links crossed
every height. The top's chains now follow the rows
(``scripts/scan_stitch_rows.py``), and with them the same spine overflowed
by 17,827 (run r21). Merging the evict data of S0 with S1 and of S2 with S3
before the last merge, an RTL change made after freeze for this count, took the north
pair's data across the line as 256 wires, not 512, and left 9,124:

==========================================  ==============  ===============
44.712 um spine, three rounds (run r21)     Release         Evict pairs
                                            netlist         merged first
==========================================  ==============  ===============
Overflow, vertical / horizontal             5,109 / 12,718  518 / 8,606
Peak vertical crossings                     2,299           2,116
Crossings at y = 150.5 um                   2,183           2,019
==========================================  ==============  ===============

The vertical crossings then come within 3% of the spine's free tracks, and
the vertical overflow is 518. What is left is horizontal, over the two tile-status banks and beside the south pins at the
quad distributor, so the goal is not met and the spine stays at 68.0 um. A
fence that keeps the register port, the tile-status control and the north
slices' evict capture north of the line (``north_fence``) moves the spine's
own nets off it, but packs the south half to 57% and raised the overflow to
28,423, so it is off. The slices' pin fields do not limit the width: they
already spread over the whole edge (2.2 to 138.1 um of 140.4 um), and since
S1 and S3 are mirrors of S0 and S2, a broadcast bit's west and east pins
share a height. The architecture's estimate of 460 x 208 um assumed slices
of 210 x 99 um and 13,000 top cells, and the measured slice is larger in
both directions.

The second width is set by area. The spine must hold its cells, taps and banks
at 55% utilization. The flow counts every flop as its scan twin, adds 14% for
the buffers and resizing of placement, and leaves 1% of the spine for taps::

    spine width = (1.14 x cell area + bank area) / ((0.55 - 0.01) x spine height)

The current netlist gives 42.232 um on the 0.054 um site beside the taller
slices.

South pin fit
-------------

Every quad and L2 port and ``clk_core`` sit on the spine's south edge, 1,048
pins in all. ``scripts/pin_order.py`` writes their order from the port list
into ``flow/pin_order.txt``, west to east: the quad input, then the L2 read
channel, then the L2 write channel, with ``clk_core`` at the middle. In the
quad group the four pixels interleave bit by bit in each field (color, then
depth and stencil, then coverage), followed by the position and reserved bits.
The register port, resets, ``clk_reg`` and scan are the 118 pins of the north
edge.

The fit is proved first, before anything else at the top, by
``flow/top_pin_fit.tcl``. It counts the tracks of M3, M5 and M7 over the spine,
0.5 um in from each corner, drops every track within spacing of a planned
strap (and the M3 tracks under the M5 straps, whose via stacks take them),
keeps every second free track, and places the pins in order on evenly spread
slots. With the 36 um spine of the wire limit:

=======  ======  ========  =====  =========  ====
Layer    Tracks  Free      Slots  Pitch um   Pins
=======  ======  ========  =====  =========  ====
M3       973     938       472    0.072      460
M5       729     701       353    0.096      341
M7       547     517       260    0.128      247
Total    2,249   2,156     1,085             1,048
=======  ======  ========  =====  =========  ====

The pins take 96.6% of the slots, so 36 um is close to the narrowest spine the
pins allow. A 30 um spine gives 900 slots and fails. The present 42.228 um
spine gives 1,279 slots (81.9% used, run r08). In the flow the pins are placed after the
grid, on tracks that the real straps leave free, and the grid stage checks
order, tracks, spacing, range and strap clearance of every pin. North pins on
M3 and M5 also keep clear of the banks below them.

Power grid
----------

Power enters on the M9 straps, which are the block's supply pins. M8 and M9
carry power only.

=======  ===========  ==========  =========  ==========================================
Layer    Direction    Width um    Pitch um   Where
=======  ===========  ==========  =========  ==========================================
M1, M2   rails        0.018       0.54       Spine rows
M5       vertical     0.12        10.8       Spine and channels, cut around the banks
M5       vertical     0.12        2.16       Over the banks, joined to their M4 rails
M6       horizontal   0.288       5.4        Spine and channels
M7       vertical     0.544       21.6       Spine and channels
M7       vertical     0.544       10.8       Over the slices, dropped onto their M6 pins
M8       horizontal   1.6         10.8       Whole core
M9       vertical     1.6         10.8       Whole core, the block's pins
=======  ===========  ==========  =========  ==========================================

Pitches are those of one VDD and VSS pair. The vias between M6 and M7 use a
cut pitch of 0.08 um and those between M8 and M9 one of 0.114 um, since the
default arrays break the cut spacing rules. M7 stays sparse over the spine
because each strap there takes about ten pin slots, and it is doubled over
the slices, where no pins compete. M8 and M9 at a 10.8 um pitch lowered the
estimated drop at the slices' pins by a third against 21.6 um.

``make -f flow/top.mk ir-top`` estimates the static drop at the slow corner
with M8 and M9 given the extraction rules' resistance, 1.2 mW for each bank and
a planning figure of 40 mW for each slice (its logic scaled from the spine's
power per flop, plus 8 mW for its four 256x128 banks). The estimate is taken
before the clock tree, so a clock gate still drives its whole gated net and
sets the worst cell. Sign-off measures the routed top on the workload's power
with each slice's own power, which is the figure that counts against the
top's 2.0%:

==============================  ==========  ==========  ================
Figure                          VDD         VSS         Run
==============================  ==========  ==========  ================
Estimate, 68.04 um spine        1.98%       1.01%       r17, placed
Sign-off, 72.036 um spine       1.45%       0.78%       r15, routed
==============================  ==========  ==========  ================

At the 68.04 um spine the slices' pins read 1.75% in the estimate, so a slice
that draws more than about 46 mW against the planning 40 mW would use up the
top's share there. The sign-off figure rests on the slices' measured power
(32.8 mW each on the workload at TT, run r15).

The spine's straps are pitched from this budget. All straps together take 4%
of the spine's vertical tracks, and halving the M5 straps would give back
1.3%. At a spine of 44.712 um (run r17) the estimate read 2.70% on VDD and
1.56% on VSS with the M5 straps at 10.8 um a pair, the worst at the quad
distributor's clock gate before the tree. At 21.6 um a pair it read 4.05% and
2.55%, at an evict queue register about 19 um from the nearest VDD strap, so
the M5 straps stay at 10.8 um. M6 is not short of tracks (33% used at global
route) and its straps stay at 5.4 um, over those of the slices. A spine
narrower than 68.04 um needs its grid and its vertical track budget sized
together.

Slice grid
~~~~~~~~~~

Each slice draws its own grid (``flow/slice_pdn.tcl``, with ``slice_straps``
and ``bank_straps`` in ``flow/slice_settings.tcl``). The M6 straps are the
slice's supply pins, and the top's M7 straps land on them.

=======  ===========  ==========  =========  ==========================================
Layer    Direction    Width um    Pitch um   Where
=======  ===========  ==========  =========  ==========================================
M1, M2   rails        0.018       0.54       Slice rows
M5       vertical     0.12        5.4        Whole core, stopping 2 um from each bank
M5       vertical     0.12        4.32       Four pairs over each bank, joined to its
                                             M4 supply pins
M6       horizontal   0.288       10.8       Whole core, the slice's pins
=======  ===========  ==========  =========  ==========================================

Pitches are those of one VDD and VSS pair, whose straps lie 0.072 um apart on
M5 and 0.096 um on M6. The banks' own straps stay clear of the edges of the
banks' M4 supply pins, so every via between them is placed (the platform's
recipe, with its straps across the banks, missed 109 of them).

The grid is sized for the slice's share of the static drop budget, 1.0% of
0.7 V at TT, or 7.0 mV on each net, measured from the M6 pins, at the slice's
power on the workload of run r15 (32.8 mW). The worst point of that run was a
clock buffer (BUFx12f, 32 uA) at a row end beside ``u_color_bank1``: rows stop
2 um from a bank, so such a rail is fed from one side over up to one M5 pitch,
and its rail and via stack set the drop rather than the straps over the open
logic. Each candidate was drawn on the routed r15 slice in place of its own
grid and solved with OpenROAD's ``analyze_power_grid`` (run r19), with each
instance's power from the r15 sign-off report:

======================================  ============  ========================
M5 straps, M6 straps (width at pitch)   VDD, VSS      Note
======================================  ============  ========================
0.12 at 5.4, 0.288 at 5.4               0.82%, 0.69%  platform recipe, r15
0.12 at 5.4, 0.288 at 10.8              0.85%, 0.71%  slice grid
0.12 at 10.8, 0.288 at 10.8             1.72%, 1.32%
0.024 at 2.7, 0.288 at 10.8             0.64%, 0.52%
======================================  ============  ========================

The M6 pitch barely moves the drop, so M6 goes to 10.8 um and the clock nets,
which run on M4 to M6 with double spacing on M5 and M6, get half of its tracks back (169
of 2,126 taken instead of 344). The M5 pitch sets the rail ends, and at
10.8 um the drop would double. Minimum-width M5 straps at 2.7 um read lower,
but their single-cut via stacks from M2 leave an M4 patch at every rail,
which took the east edge's free M4 pin slots from 1,418 to 818 and M4 tracks
from the signal nets, so M5 keeps 0.12 um at 5.4 um. From a landing of the
top's M7 the current runs at most 5.4 um along M6 to the next M5 strap, which
counts against the top's 2.0%. ``make -f flow/slice.mk ir`` estimates the
drop of the placed slice and fails above 1.0%; with no clock tree placed it
loads 26.6 of the 32.8 mW, so the sign-off figure of the routed slice counts.

Placement
---------

Rows exist only in the spine, 1.08 um in from the slices and around the banks,
so the channels stay free of cells. Taps stand every 25 um along each row. The
flops are swapped for their scan twins before the grid, and the top's three
chains (0 and 1 on ``clk_core``, 2 on ``clk_reg``) are stitched by location
after global placement. Global placement is timing-driven at the SS and FF
corners with the constraints' 5% derates and 36 ps setup uncertainty, with the
slices timed by their Liberty views. Repair, a capped setup repair and detailed
placement follow, and ``check-top`` then confirms that every cell lies in the
spine, that the slices keep their orientations, that no channel exceeds 12 um
and that every pin is fixed, and reports the spine's utilization.

Targets
-------

========================================  =====================================================
Target (``make -f flow/top.mk``)          Result under ``build/jasper_rop``
========================================  =====================================================
``pin-order-top``                         Rewrites ``flow/pin_order.txt`` from the ports
``check-pin-order-top``                   Fails if ``flow/pin_order.txt`` is stale
``pin-fit-top``                           ``reports/pin_fit.txt``, ``pin_fit.odb``
``floorplan-top``                         ``2_1_floorplan.odb``: outline, slices, banks, rows,
                                          taps
``grid-top``                              ``2_3_scan.odb``, ``2_4_grid.odb`` and
                                          ``2_floorplan.odb``: scan flops, grid, pins
``place-top``                             ``3_1_global.odb``, ``3_2_chains.odb``,
                                          ``3_3_repaired.odb``, ``3_place.odb``
``check-top``                             ``reports/top_check.txt``
``ir-top``                                ``reports/4_ir_*``
``route-check-top``                       ``5_0_route_check.odb`` and
                                          ``reports/5_0_congestion.rpt``: three
                                          rounds of the global router, overflow kept
========================================  =====================================================

The flow reads the top netlist from ``build/jasper_rop/synth/1_synth.v``
(``make synth-top``) and the slice's views from ``build/rop_slice/views``;
``TOP_NETLIST``, ``SLICE_LEF``, ``SLICE_LIB_SS`` and ``SLICE_LIB_FF`` point
elsewhere.
