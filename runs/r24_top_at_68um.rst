r24: the top at the 68 um spine with the shared stages and the evict pairs
=========================================================================

The top shares the slice's new stages (the clock tree split from its repair,
repair at global route, the routed stage that only extracts), and its netlist
changed with the evict pairs of run r21, whose chains along the spine's rows
were also taken into the top's flow. Neither had been built at the 68 um
spine of the flow. This run built the top from a clean clone of 1980488 with
``make synth-top`` and ``make -f flow/top.mk`` on six threads, against the
r15 slice views, through the clock tree, then ran ``route-check-top`` (three
rounds of the global router) and the flow's global route.

Chain order
-----------

The first build, with the chains along the rows, went through the clock tree
with setup +9.7 ps and hold +7.7 ps, but the flow's global route had not
finished its first routing 30 minutes after pin access and was stopped.
The route check of the same database::

    Total          3719933       1504791           40.45%            13 /  3 / 1552

Its overflow was horizontal, 1,086 congested cells of the report in the
spine between y = 0 and 140 um, level with the south slices' pin fields and
the quad distributor, on nets of ``slice_bus``, ``fill_rsp_data`` and the
scan enable tree. The same global placement with the chains in the bands of
the slice's order (``scripts/scan_stitch.py``) gave::

    Total          3719932       1465612           39.40%             1 /  4 / 45

==================================  ================  ================
68.04 um spine, evict pairs         Chains in bands   Chains in rows
==================================  ================  ================
Overflow after three rounds         45                1,552
Setup / hold after the tree         +10.1 / +5.6 ps   +9.7 / +7.7 ps
Shift hold after its repair         +8.2 ps           +5.8 ps
==================================  ================  ================

In r17, with the release netlist and the bands, the same check read 316. The
rows help a narrow spine, where the chains' vertical links were the load
(run r21), but at 68 um the rows' horizontal links land in the south half,
where the broadcasts already turn into the south slices' pins. The top's flow
therefore keeps the bands (``TOP_CHAIN_SCRIPT`` in ``flow/top.mk``), and the
rows stay for the narrower spines still to be tried.

Global route with repair
------------------------

With the bands, the flow's global route against the global routes, before
its repair::

    worst slack max -39.2
    tns max -641.8
    worst slack min -9.8
    tns min -271.1

``repair_design`` resized 651 cells and inserted 561 buffers on 534 nets, and
the hold pass inserted 994 hold buffers.

Setup repair on the global routes took the worst slack from -82.5 ps (at the
tile-status bank's write data) to +21.2 ps with 65 resized cells and 12
buffers, and hold repair, against the global routes' parasitics read back
for SS and FF, from -11.3 ps on 1,014 endpoints to +15.0 ps. The incremental
route of the changed nets that ends the stage had not finished 23 minutes
after it started when this record was written, so the stage's own report
after routing, the detailed route and everything after it are not measured
here. The top has no clock rule of its own yet.
