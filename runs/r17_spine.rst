r17: the spine's width from its vertical wires
==============================================

The limits now hold the top to a die of at most 181,500 um2, which leaves a
spine of 44.7 um beside the four slices of 287.82 x 140.40 um. The spine was
72.036 um (die 189,418 um2) because a 42.2 um spine overflowed at global route
in r09. This run measured where the wires of a 44.712 um spine go, tried the
measures that the measurements allowed, and found the narrowest spine that
routes. Every run used the release netlist and the r15 slice views
(``build/rop_slice/views``), the top flow on four threads through the clock
tree, then ``make -f flow/top.mk route-check-top`` (three rounds of the global
router with the overflow kept, ``-verbose``) and, where that came out small,
the flow's own global route (``5_1_grt``).

Cause
-----

In the reference at 44.712 um the first three rounds overflowed by 149,108,
101,954 of it on M3. The congestion report lists its first 20,000 cells, which
hold 42,602 of the overflow. Of that, 17,107 lies in the spine, 86% of it
vertical and spread evenly across the spine's width. The other 25,495 lies
over the slices, up to about 30 um from their edges. These are wires that the
router pushed out of the full spine: over a slice only M7 is open, since the
abstract blocks M1 to M6 over the whole outline, so the horizontal runs back
to the spine and the vertical runs on M3 and M5 there have no tracks. M4 and
M6, the layers of the turns into the slices' pins, were 40% and 36% used. The
turns into the pin fields are therefore not the limit; the vertical tracks of
the spine are.

``scripts/spine_crossings.py`` counts the vertical segments of the global
routes over the spine at each height. At 68.04 um, where the router had room
to keep its wires in the spine, they peak at 3,250 at y = 152.5 um, just above
the channel between the north and south slices::

    spine_crossings: peak 3250 at y = 152.5 um
    spine_crossings: 3172 across y = 150.5 um
        531  u_l2_arb.u_evict_queue.data_q[]_reg
        473  slice_bus[]_reg
        273  fill_rsp_data[]_reg
        101  gate AO21x1
         92  slice evict_data
         85  cfg_clear_color[]_reg

Synthesis merges the evict data of all four slices in an OA222 and an OAI21
for each bit (traced for bit 5, at y = 89.6 um beside S2), so the data of S0
and S1 cross the line as 512 wires. The broadcasts take about 870 tracks and
the evict data about 620, and the spine's own nets about 1,700. A spine gives
46.2 free vertical tracks for each um after the straps and the router's
quarter reserve (Floorplan, section Outline), so 44.712 um gives 2,066, and
the through wires alone take 1,490 of them.

Measures
--------

These measures were judged from the figures above:

* Slice pin fields: they already spread over 2.2 to 138.1 um of the 140.4 um
  edge, and the mirrored S1 and S3 put a broadcast bit's west and east pins at
  one height. No pin change can lower the count of wires across the line, so
  the slice's pins were left as they are and the slice is not rebuilt.
* M7 over the slices: a wire on M7 over a slice can come down only in the
  channels, since the abstract blocks M1 to M6 over the whole outline, so it
  cannot reach the spine's cells. This was not tried.
* Strap pitch from the drop budget (attempt 1): the spine's M5 straps at
  21.6 um a pair instead of 10.8 um.
* Spine width from the measured crossings (attempts 2 and 3).
* RTL, proposed only: merge the evict data of S0 and S1 north of the line
  before the evict queue, which would take about 360 wires off it. A copy of
  each broadcast register for each slice row would still need its input
  across the line, so it would shorten the turns but not lower the count.

Results
-------

=========================  ==============  ==============  ==============  ==============
Figure                     Reference       Attempt 1       Attempt 2       Attempt 3
=========================  ==============  ==============  ==============  ==============
Spine                      44.712 um       44.712 um       68.040 um       66.042 um
Die                        624.672 x       624.672 x       648.000 x       646.002 x
                           290.520 um      290.520 um      290.520 um      290.520 um
Die area                   181,480 um2     181,480 um2     188,257 um2     187,677 um2
Spine M5 straps, a pair    10.8 um         21.6 um         10.8 um         10.8 um
Overflow, three rounds     149,108         143,833         316             2,776
M3 / M5 / M7               101,954 /       97,400 /        202 / 72 / 40   1,805 / 651 /
                           22,507 / 7,326  22,879 / 6,576                  300
Flow's global route        not run         not run         no overflow     stopped after
                                                                           26 min
Peak crossings             2,832 (in the   \-              3,250           3,270
                           spine only)
Placed setup WNS/TNS, SS   0.0 / 0.0 ps    0.0 / 0.0 ps    0.0 / 0.0 ps    -26.6 /
                                                                           -51.1 ps
Placed hold WNS, FF        -22.6 ps        -22.1 ps        -21.9 ps        -22.6 ps
Setup after the tree, SS   +4.8 ps         +11.9 ps        +12.3 ps        +9.9 ps
Hold after the tree, FF    +5.9 ps         +4.9 ps         +7.7 ps         +7.7 ps
Shift hold, FF             +7.1 ps         +6.8 ps         +6.1 ps         +7.7 ps
Spine utilization          49.0%           49.1%           32.4%           33.4%
Worst drop VDD / VSS       2.70% / 1.56%   4.05% / 2.55%   1.98% / 1.01%   1.81% / 1.44%
=========================  ==============  ==============  ==============  ==============

Halving the M5 straps gave back 5,275 of the overflow (3.5%) and raised the
worst drop on VDD from 2.70% to 4.05%, at an evict queue register about 19 um
from the nearest VDD strap, so the straps stay at 10.8 um. The reference's
2.70% is at the quad distributor's clock gate, which drives its whole gated
net before the tree is built. The 68.04 um spine routed without overflow in
the flow's global route (409 s with pin access). Its overflow after three
rounds sat in one band between y = 140 and 165 um, the line between the slices
(``runs/r17_spine_68um.png``; ``runs/r17_spine_44um.png`` shows the
reference). The pictures colour the cells by unit and shade each overflowing
global routing cell from orange to dark red with its overflow. At 66.042 um
the overflow after three rounds grew to 2,776, in the same band, and the
flow's global route was stopped unfinished after 26 minutes of routing, where
the 68.04 um route had taken 4 minutes after pin access. The 66.042 um spine
is therefore not counted as routed.

Against the global routes of the 68.04 um spine the flow reported setup
-102.1 ps (TNS -7.5 ns) and hold -42.3 ps at the routed stage's corners,
where the r15 release's top at 72.036 um read -43.9 ps and -9.9 ps at the
same stage. The worst path runs from the quad distributor's read pointer
through seven buffers of its select fan-out into ``stage_data[40]``, launched
at 735.5 ps and captured at 537.3 ps, with 198 ps of clock skew. The repair
on the routed top, after which the r15 top met setup at +6.2 ps, was not run
here.

The flow's detailed route (``flow/detail_route.tcl``, four threads) took the
68.04 um top from these global routes to no violations after seven iterations
(15,706, 2,952, 2,225, 30, 5, 5, 0) in 29 minutes, where the 72.036 um top of
r09 went 14,145, 2,299, 1,597, 34, 3, 3, 0.

The spine is set to 68.0 um, a die of 648.0 x 290.52 um (188,257 um2). The
die_area_um2 goal of 181,500 um2 is not met, and the spine's routing cannot
meet it with this netlist. Not checked: the routed repair, the GDS and the
sign-off of the 68.04 um top; the routed database was not judged for timing.
The congestion check routes the clock nets on M2 to M7 like the others, as it
reads no constraints, and the r15 slice views were used unchanged.
