r21: the spine's placement and the evict merge at 44.712 um
=============================================================

Run r17 held the spine at 68 um because a 44.712 um spine, the width that
the die goal of 181,500 um2 allows, overflowed by 149,108 in three rounds of
the global router. This run tried two measures at 44.712 um (die 624.672 x
290.520 um, 181,480 um2): a placement of the spine's units by their data flow
(attempt A, no RTL change) and, on top of it, an evict merge of S0 with S1 and
S2 with S3 before the last merge (attempt B). Every run used the r15 slice
views and the top flow through the clock tree, then
``make -f flow/top.mk route-check-top``, ``scripts/spine_crossings.py`` at
y = 145.5 and 150.5 um and ``scripts/layout_picture.py``. A1 and B1 ran on
four threads, the later runs in pairs on two threads each. A runs use the
release netlist, B runs the netlist of ``make synth-top`` with the merge
change.

Measures
--------

* Fence (``flow/top_regions.tcl``, ``north_fence``): the register port, the
  resets, the configuration registers, the tile-status control and the evict
  capture registers of S0 and S1 are fenced north of the line in global
  placement, found by name. The tile-status line buffer and its word select
  stay south, as the buffer takes 256-bit beats from the L2 and gives them
  back while the banks see 64-bit words. Each gate takes the side of most of
  its neighbours, then single moves that take more nets off the line than
  they put on it are made (2,263 to 2,155 nets across on the release
  netlist, 1,933 to 1,811 with the merge change). The fence is a power
  domain's group over the rows north of the line, so it stays off the banks,
  and it is dropped after global placement. Its timing-driven buffers are
  dropped as well, since they could not join the fence and all landed south.
* Evict merge (commit 1e29872): the two pair results are kept
  through synthesis (``(* keep *)``), so the north pair is merged north of
  the line and crosses it as 256 wires, not 512. A yosys equivalence check
  of the module against the previous one (``equiv_make``, ``equiv_simple
  -seq 2``, ``equiv_induct``) proved all 5,091 compare points, and failed
  with 512 unproven on a mutant that shifted S2's data by one bit. All 13
  runs of ``make bench`` pass.
* Scan chains along the rows (``scripts/scan_stitch_rows.py``): the stitcher
  cuts the flops into bands by height and runs each band west and back east
  by x alone, which in the narrow spine sends each link up or down its band.
  In B2 the 8,106 links summed 154,564 um of vertical span, and the links
  across y = 147.5 um went from 85 after global placement to 769 after
  stitching. The top's chains now run as serpentines over the rows of their
  band, which cut the span to 32,102 um in B3. The slice keeps its order.

Results
-------

====  ===========  =====  =======  ========  =====================  ==========  =======  ============
Run   Netlist      Fence  Chains   Overflow  Vertical / horizontal  Peak        Across   Placed setup
                                             (M3 / M5 / M7)         crossings   150.5    WNS, SS
====  ===========  =====  =======  ========  =====================  ==========  =======  ============
r17   release      no     bands    149,108   131,787 / 17,321       2,832       \-       0.0 ps
A1    release      yes    bands    191,412   165,089 / 26,323       2,940       2,620    -14.9 ps
B1    pair merge   yes    bands    201,937   177,654 / 24,283       3,008       2,815    -14.3 ps
A2    release      yes    bands    203,021   169,786 / 33,235       3,227       3,201    -3.8 ps
B2    pair merge   yes    bands    110,385   98,852 / 11,533        2,742       2,469    -36.8 ps
A3    release      yes    rows     28,423    7,107 / 21,316         2,421       2,230    -22.4 ps
B3    pair merge   yes    rows     22,112    2,034 / 20,078         2,327       1,835    -38.5 ps
A4    release      no     rows     17,827    5,109 / 12,718         2,299       2,183    0.0 ps
B4    pair merge   no     rows     9,124     518 / 8,606            2,116       2,019    0.0 ps
====  ===========  =====  =======  ========  =====================  ==========  =======  ============

A1 fenced one rectangle over the banks and did not yet keep the word select
south; A2 and B1 onwards fence the rows only. After the tree every run met
hold at FF (+5.6 to +8.3 ps) and shift hold (+4.3 to +6.5 ps); setup at SS
read +8.7 to +14.4 ps except B1 (-34.4 ps) and B3 (-6.3 ps). The peak of the
r17 reference counts the spine alone.

The fence alone made things worse. It did move the spine's own nets off the
line, but with the slice's chain order the scan links crossed every height
250 to 970 times, and packing three quarters of the logic into the south
half raised the use of M3 to 81 to 84%. B2 against A2 shows the merge change
taking 344 nets off the line in the partition and the evict capture
registers off the crossing list::

    spine_crossings: 2469 across y = 150.5 um        (B2)
        403  slice_bus[]_reg
        259  gate OA22x2
        172  fill_rsp_data[]_reg
        142  u_l2_arb.u_evict_queue.data_q[]_reg

The chains along the rows then removed nearly all vertical overflow. Once
they did, the fence cost more than it gained (A3 against A4, B3 against B4),
so it is left in the flow but switched off. In B4 the crossings at the line
are the broadcasts and the north evict pair, close to the 2,066 free
vertical tracks of a 44.712 um spine::

    spine_crossings: peak 2116 at y = 7.5 um        (B4)
    spine_crossings: 2019 across y = 150.5 um
        458  slice_bus[]_reg
        265  gate OA22x2
        261  fill_rsp_data[]_reg

``runs/r21_spine_fenced.png`` shows B1 and ``runs/r21_spine_rows.png`` B4,
with the overflowing global routing cells shaded. The 9,124 left in B4 are
horizontal: 4,412 of it over the two tile-status banks, which take 16.7 um
of the spine's 44.7 um, and 3,424 below y = 40 um, where the quad
distributor meets 1,048 south pins.

Outcome
-------

The die goal of 181,500 um2 is not met. Neither attempt routes at
44.712 um: the best, B4, leaves 9,124 after three rounds, and the flow's own
global route of B4 (``5_1_grt``, 100 congestion rounds, four threads) had not
finished 32 minutes after pin access and was stopped, so no timing at that
stage exists. Attempt A is well founded in that it moves the spine's own
nets off the line, but it pays off only once the chains follow the rows,
and then it loses to the unfenced placement. Attempt B is well founded and
lowers the overflow in each pair that shares its other settings (B2, B3 and
B4 against A2, A3 and A4). It is taken into the RTL after freeze as commit
1e29872, whose reason is this run's crossing count. The chains along the rows are kept in the top flow, the fence is
left off and the spine is set back to 68.0 um.

What limits 44.712 um now is no longer the line. The vertical crossings of
B4 peak at 2,116, against 2,066 free tracks, and the vertical overflow is
518. The remainder is horizontal, across the banks and at the quad
distributor beside the south pins, so the next measures would be the banks'
place and orientation in the spine and the spread of the quad distributor,
not the spine's width.

Not checked: no detailed route, repair on routed wires, IR drop or sign-off
ran at 44.712 um. The top at 68.0 um was not rerun with the chains along the
rows, so its r17 figures stand for the old order. A1 to A4 and B1 to B4 vary
with the placement's randomness as well as with the measures, and no run was
repeated.
