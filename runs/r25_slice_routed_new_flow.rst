r25: the slice's new flow routed to the end
===========================================

The slice's clock and repair flow of runs r18 and r22 had never been
detail-routed to the end: with the clock nets above the leaves at double
spacing on M4 to M6 the router's first pass took 45 to 56 minutes (run r23).
This run built the slice from a clean clone of 5279d04, in which that rule
covers M5 and M6 only, on ten threads from synthesis to the timing views,
then took the stages after the detailed route again at b94c31c (the slew
swaps, the hold delay-cell stage and the views that read the final SPEF,
below) inside ``make signoff`` (run r27). Every stage up to the detailed
route was reused there by its stamp.

Detailed route
--------------

The rule on M5 and M6 gave 2,883 clock nets twice the spacing. The router's
first pass took 12 min 44 s on ten threads and left 32,613 violations, the
level of r15 and of the pass without any rule in r23, and the route ended
clean after eight passes in 47 min 18 s, peaking at 17.6 GB::

    [INFO DRT-0199]   Number of violations = 32613.
    [INFO DRT-0267] cpu time = 02:01:14, elapsed time = 00:12:44, memory = 15127.08 (MB), peak = 16086.33 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:25:04, elapsed time = 00:47:18, memory = 15834.10 (MB), peak = 17609.21 (MB)

==========================  ============  ============  ============
First pass                  r23 pass B    r23 pass C    r25
==========================  ============  ============  ============
Clock rule                  M4 to M6 x2   none          M5 and M6 x2
Threads                     8             8             10
Elapsed                     44 min 36 s   13 min 10 s   12 min 44 s
Violations                  36,279        31,212        32,613
Shorts on M4, M5, M6        830, 283, 82  245, 80, 57   283, 0, 5
Spacing on M4, M5, M6       1,256, 473,   130, 11, 110  144, 2, 0
                            145
==========================  ============  ============  ============

Timing through the stages
-------------------------

Flow reports, SS for setup and FF for hold, with the stage's own
parasitics:

=============================================  ==========  ==========
Stage                                          Setup (ps)  Hold (ps)
=============================================  ==========  ==========
Clock tree and its repair (1,331 hold cells)   +12.4       +10.0
Global route, before its repair                -35.7       -42.4
Global route, after its repair (5 hold cells)  -15.0       -10.5
Detailed route, extracted                      +6.5        -11.2
Vt swaps (one slew swap)                       +6.5        -7.4
Hold delay cells (two)                         +6.5        +6.6
=============================================  ==========  ==========

The hold repair at global route stopped with RSZ-0064 after 5 buffers and
78 resized cells, from -42.5 ps on 1,515 endpoints to -11.1 ps. Three pins
were over the 320 ps slew limit after extraction (worst 334.9 ps at SS), all
on the net of one RVT driver: the routed stage now speeds such a driver by
one Vt step where setup and hold stay as they were, and that one swap took
all three under the limit.

The two hold endpoints that the Vt swaps left ran from ``key_position[4]``
into two tracker entries (``u_hazard.entry_position[460]`` and ``[508]``)::

   262.8  262.8   clock network delay (propagated)
    42.9  305.7 ^ key_position[4]_reg/QN (SDFHx1_ASAP7_75t_R)
    19.9  325.6 ^ rebuffer10494/Y (BUFx3_ASAP7_75t_SRAM)
    20.3  345.9 v _085683_/Y (INVx1_ASAP7_75t_R)
   350.8  350.8   clock network delay (propagated)
          -7.4   slack (VIOLATED)

The entries' gated clock comes 88 ps after the ungated launch at FF. The
inverter also drives the tracker's compare into a clock gate's enable, with
32 ps of setup; slowed to the SRAM Vt it left 2.2 ps of setup and still
-2.0 ps of hold, so no Vt swap could mend these two. The new stage
``flow/route_eco.tcl`` (5_5_eco) put an HB1 cell on each endpoint's own
branch (hold +8.4 and +8.2 ps, setup 860 ps there), legalized them with
every other cell locked, removed the wires of the one changed net and routed
it and the two new nets incrementally. The detailed router went once over
the whole slice (7 min 34 s on thirteen threads, 20.9 GB at its peak), left
one violation, and ended clean one pass later (18 min 11 s in all).

Timing views
------------

The views of the routed slice were written with an extraction in their own
session, which left that corner without wires: the mean register clock
arrival at SS read 326.1 ps, against 547.2 ps once the view read the final
SPEF, and the project's clock report gives a mean of 589.7 ps over all
18,914 clock pins from the same SPEF without the port's driver (602.4 ps
with it). The views now read ``6_final.spef``. The top's trees of earlier
runs were balanced to views without wires.

Clock tree
----------

``scripts/clock_report.tcl`` on the routed slice at SS, with the port's
driver: insertion delay 515.7 to 662.1 ps (mean 602.4 ps), a spread of
146.4 ps (r15: 509.0 to 797.7 ps, 288.7 ps); setup skew between related
registers 227.0 ps and hold skew -218.7 ps, uncertainty and CRPR included.
