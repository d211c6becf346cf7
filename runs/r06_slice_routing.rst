r06: rop_slice global and detailed route
========================================

``make -f flow/slice.mk route`` on the clock-tree database of r05. The run
showed that the placed slice does not route at its outline: the middle of the
slice is congested, and the detours cost more than the whole period.

Global route
------------

Pin access took 8.4 minutes and the global route about 10 on eight threads,
with a quarter of each layer's tracks kept back. The router did not stop on
overflow, but the routes detour widely. Timing against the global routes,
before any repair (``reports/5_1_grt_timing.txt``)::

    worst slack max -1126.3
    tns max -253421.5
    worst slack min -384.3

The worst path drives 38 fF from one flop output and 47 fF from an AND4x1,
where placement had estimated a few fF. Nets of 30 to 50 um between their pins
got 400 to 480 um of guides, and the leaf nets of the input FIFO's gated
clocks 600 to 680 um against 170 um. Guide length per 10 x 10 um bin over
M2 to M6, in units of 100 um, north at the top and the pin edge on the right
(from the guides of ``5_1_grt.odb``)::

       6  22  22  21  24  20  19  21  26  36  35  36  23  30  49  50  50  52  50  48  46  43  50  48  49  45  45   7
      22  20  24  25  27  21  22  24  33  38  37  44  33  54  62  69  62  63  61  63  51  52  61  59  57  54  53   7
      19  25  26  24  27  37  52  50  50  41  35  39  52  59  69  74  72  74  65  69  57  56  62  57  59  56  50   7
      17  21  30  39  57  62  65  55  65  55  40  49  63  70  69  79  75  75  71  74  66  60  62  57  65  57  54   6
       2   6  42  62  73  68  57  25  46  65  60  66  72  71  75  81  69  30  52  80  79  82  42  23  58  66  66   8
       0   2  37  51  64  59  43   6  29  57  55  58  60  69  70  77  47   8  33  66  68  67  25   4  39  54  51   9
       0   3  35  53  64  61  43   7  27  55  48  63  69  74  73  77  46   7  32  66  65  71  24   4  43  56  61   9
       0   2  34  41  50  48  42   4  27  54  42  40  53  63  62  56  32   5  27  55  48  53  18   4  39  50  59   8

A 10 um bin holds about 1,100 tracks on M2 to M6, or about 8,400 um of
routing after the adjustment and before the straps. The bins between the
color and depth pairs (x 130 to 170 um) and between the depth banks reach
7,500 to 8,200 um, at the limit. The fill data registers (``u_tags.fill_data_q``)
show slews of 1.1 to 1.6 ns: the 256-bit fill and evict buses run from the
pin edge to the color banks at the far end of the slice through that band.

Repair against the global routes was stopped after 30 minutes: one pass of
``repair_timing -setup`` had not printed its first progress line. The stage
now only routes, and ``5_1_grt.odb`` is the database that the earlier
version of the script saved before its repair, with the same steps up to
that point.

Detailed route
--------------

On ten threads the detailed router converged in five iterations and 59
minutes, despite the detours::

    iteration 0   35,030 violations   (18 min)
    iteration 1    5,772 violations   (24 min)
    iteration 4        0 violations

The stage then failed its own check and lost the database: it counted the
markers of every category in the block (109, left from earlier steps) rather
than the router's final report, which was empty, and make deleted the
half-written target. ``flow/detail_route.tcl`` now counts the violations in
the router's report, and the route was run again.

A trial of the top's clock tree
-------------------------------

While the slice routed, ``flow/cts.tcl`` ran once at the top against the
placed slice's views, to try the script; the run was stopped and gives no
figure. The tree builder reads a block's insertion delay from its view's
``max_clock_tree_path`` arc and balances the top's registers to it. The
placed slice's view gives 1,170 ps at FF, the delay of its clock net before
any tree, so the top's register tree got a chain of about 90 delay buffers
and hold at FF read -3.8 ns. The top's tree must therefore be built against
the routed slice's views only, as ``flow/top.mk`` does.

Routed timing
-------------

``flow/final.tcl`` filled the routed slice (122,389 fill and decap cells in
both Vt) and extracted it with OpenRCX. Its own report
(``reports/6_final_timing.txt``, SS for setup, FF for hold, commit cf46559)::

    worst slack max -56.9
    tns max -56.9
    worst slack min -79.9
    tns min -12988.3

These figures are wrong. The report loaded SS and FF and extracted once,
which annotates one corner only, so the slow corner was timed without its
wires. Sign-off and the corrected report read setup -1297.5 ps and hold
-358.7 ps on this database (r07), close to the global routes' estimate. The GDS merge first
failed because KLayout takes the format from the file's extension
(``6_final.gds.part``); the stage now writes ``6_final.part.gds``.

Causes and next steps
---------------------

* The slice is at 59.0% after the tree and hold repair (53.6% placed): the
  delay cells of hold repair and the tree added 5.4 points, so the outline,
  derived for 53% at placement, is now too small.
* The wide fill and evict buses cross the congested band; they need a planned
  track budget (placement padding or a lower density there) or a slice whose
  color banks sit nearer the pins.
* The clock tree must be balanced first (r05), since most hold cells come
  from the skew between the gated and ungated trees.
