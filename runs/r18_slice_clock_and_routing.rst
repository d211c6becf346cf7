r18: the slice's clock tree, clock routing and repair at global route
=====================================================================

Run r15 left the slice with hold -114.6 ps at FF, clock slew of 168.2 ps at
TT on 50 pins, and 55 data slews over 320 ps at SS. This run changes the
clock tree, routes the clock nets on their own layers with a non-default
rule, moves repair from the routed level to global route, so that the slice
is detail-routed once, and rebuilds the scan enable tree. It ran in a clean
clone of 24f70ef with ``make -f flow/slice.mk`` on eight threads (seven for
the first, failed start of detailed routing). Only the slice was built; the
top was not run with these scripts.

Cause
-----

The routed repair of r15 (``flow/route_repair.tcl``) removed the wires of
every signal net, clock nets included, and routed the slice again. The clock
nets were routed from M2 up without a rule, while the tree had been built
against M5 wires, and the reroute gave two branch nets under
``u_color.gen_gate[5]`` 100 and 175 ps::

      4   46.3   10.1   18.2  322.4 ^ clkbuf_0_u_color.gen_channel[0].u_channel.clk_stage5_clone2/Y (BUFx12f_ASAP7_75t_R)
     12   14.9   20.8  175.4  497.9 ^ clkbuf_2_1_0_u_color.gen_channel[0].u_channel.clk_stage5_clone2/Y (BUFx12f_ASAP7_75t_R)

The same reroute cost 147 ps of hold that Vt swaps could not win back. The
r15 slice read against its own extraction at TT (own measurement script,
the same clock-pin figure as sign-off)::

    clock_pin_slew tt worst 168.2 ps at u_loop.extra_word[65]_reg/CLK, 50 of 18914 pins over 60 ps
    latency clk_core ss registers 18910 mean 479.1 min 423.7 max 692.7 spread 269.0 ps
    latency clk_core ff registers 18910 mean 283.0 min 249.0 max 489.8 spread 240.8 ps

The scan enable tree's upper nets each drove ten BUFx12f spread over 50 um
and more. On the routed r15 slice ``scan_enable_buffer_1_5/A`` read 326.6 ps
at TT. Repair did not see these nets, since the constraints hold
``scan_en`` constant.

Fix
---

* Clock gate clones are split until their registers fit in a 30 um square,
  and apart at an SRAM; leaf clusters are 30 um. A BUFx12f at the
  ``clk_core`` pin (``clkbuf_entry_clk_core``) drives the tree's root, so that
  the wire to the root counts in the slice's insertion delay.
* Clock nets above the leaves are routed on M4 to M6
  (``clock_min_routing_layer``), and these 2,914 nets have twice the
  spacing. The router takes the leaf nets as signal nets, from M2 up. Clock buffers
  and gates are held in place (FIRM) from global routing on.
* ``flow/global_route.tcl`` repairs against the global routes: slew and
  capacitance with the test ports' case analysis lifted, then setup, then
  hold, with legalization and incremental routing after the first and the
  last.
  ``flow/route_repair.tcl`` now only extracts and reports, and the Vt swap
  stage follows as before.
* ``scripts/scan_enable.py`` gives each BUFx12f above the leaves four loads
  instead of ten, seven levels instead of five. The new tree's root net,
  from the pin to two buffers across the slice, still read 384.3 ps at
  ``scan_enable_buffer_5_0/A`` on the global routes; the repair at global
  route, which now sees the test ports' nets, removed that miss, and no slew was
  over the limit after that repair.

Changing ``flow/slice_settings.tcl`` changes the stamp of every placement
stage, so the slice was placed again from the floorplan with the same
scripts (setup at placement +0.2 ps against -0.4 ps in r15). Synthesis and
the scan swap were reused from r15 by their stamps; every later stage ran
again.

Hold repair against the global routes
-------------------------------------

With global-route parasitics, the resizer routes the level again after every
delay cell. The first start of the stage was stopped in the hold pass after
15 minutes; its stack was in ``grt::GlobalRouter::updateDirtyRoutes`` under
``rsz::RepairHold::makeHoldDelay``. The stage now writes the global routes'
parasitics once (``estimate_parasitics -global_routing -spef_file``), reads
them back for SS and FF, and repairs hold with the new nets estimated from
placement, inside one ``global_route -start_incremental`` and
``-end_incremental``. The whole stage then took 823 s, pin access included.
The incremental routing of this OpenROAD (26Q2) did not stop on GRT-0228,
which run r08 had met.

Clock tree and global route
---------------------------

The clock figures come from a measurement script of this run on the global
routes (``estimate_parasitics -global_routing``), clock slew with TT loaded,
register latency with SS and FF loaded and no driver on the ports, as the
timing views are written. The r15 figures are the same script on the routed
r15 slice with its own SPEF. Timing at global route is the stage's own report
with SS and FF loaded.

=============================================  ==========================  ==========================
Figure                                         r15                         r18
=============================================  ==========================  ==========================
Clock gates after the split                    1,068                       1,212
Clock slew at TT, worst                        168.2 ps (routed)           43.2 ps (global routes)
Clock pins over 60 ps at TT                    50 of 18,914                0 of 18,914
Register latency at SS, mean (min to max)      479.1 (423.7 to 692.7) ps   500.9 (439.6 to 548.1) ps
Register latency spread at SS                  269.0 ps                    108.5 ps
Register latency at FF, mean (min to max)      283.0 (249.0 to 489.8) ps   287.1 (254.1 to 342.8) ps
Register latency spread at FF                  240.8 ps                    88.8 ps
Setup and hold at global route, no repair      -70.3 ps, -63.6 ps          -85.3 ps, -39.8 ps
Slews over the limit at global route           89                          135
Setup and hold after repair at global route    not run                     -27.7 ps (1 endpoint), +9.9 ps
Slews over the limit after that repair         not run                     0
Buffers of ``repair_design`` at global route   not run                     202 on 144 nets
Hold cells: tree, shift, global route          2,405, 107, none            7,940, 73, 3,411
Hold cells after detailed routing              315, then the reroute       not reached
=============================================  ==========================  ==========================

The clock entry chain at SS::

    sink clkbuf_0_clk_core/A (BUFx12f_ASAP7_75t_R) at 164.1 71.0 um: arrival ss 61.3 ff 47.3, wire delay ss 36.5 ff 35.0, slew 114.3 ps

``report_clock_skew`` reads 259.4 ps of setup skew at global route, but that
is from a register at 558.4 ps to the clock pin of a clock gate clone at
332.3 ps, which a gate's enable path is meant to see; between registers the
spread is the 108.5 ps above. The worst setup path at global route runs
through a delay cell of the hold pass (``hold18937``, HB4xp67, 115.3 ps)
into ``result_word[110]_reg``.

Hold cells
----------

The tree needs more hold cells than r15, not fewer. Of the 11,424 delay
cells at global route, 9,522 drive a scan flop's ``SI`` pin, 399 a ``D`` pin,
463 other logic, and 1,212 another delay cell. The misses are on the scan
chains, from one flop's ``QN`` to the next flop's ``SI``. The functional
constraints time these paths too, and shift has the same clock skew. With
clones of at most 30 um and leaf clusters of 30 um, more chain neighbours
sit under different leaf buffers and clock gates than in r15, so the
smaller register spread did not bring fewer misses. Stitching each chain in
the order of the clock tree's leaves, instead of by location alone, is the
next step; it was not tried in this run.

Detailed route
--------------

The detailed router ran on eight threads against the global routes of this
run, with the clock rule and the clock layers in the database. Its first
iteration took 7 h 11 min of CPU time (56 minutes) and 33.4 GB at its peak,
and left 41,670 violations::

    [INFO DRT-0199]   Number of violations = 41670.
    [INFO DRT-0267] cpu time = 07:10:40, elapsed time = 00:56:17, memory = 32029.88 (MB), peak = 33437.73 (MB)

The first iteration of r15, on thirteen threads, took 1 h 17 min of CPU time
(6 min 40 s), left 31,878 violations and peaked at 17.8 GB. The cause was
not found. The global routes show where the clock layers apply: the 2,914
nets above the leaves have their guides on M4 and M5 (13,156 and 4,846
guides), apart from the via stacks down to each buffer's pins on M1 to M3
(about 8,400 guides on each), while the router treats the 2,637 leaf nets
as signal nets, with 35,722 of their guides on M2. Each buffer pin of the
tree thus needs a stack from M1 to M4 beside its neighbours' pins, and the
trunk nets carry the double spacing; the slice also holds 8,597 more delay
cells than r15. Which of these made the router slow was not tried
separately.

The second iteration had reached 20% after 16 minutes, still at 41,670
violations, when the detailed route was stopped so that the run would end
in its time. No routed database was written, and the stages after it (the
routed timing, the Vt swaps, ``6_final``, the views and sign-off) did not
run.

Run times
---------

=====================================  ==========================  ==========================
Stage                                  r15                         r18
=====================================  ==========================  ==========================
Global placement                       625 s                       532 s
Repair and detailed placement          80 s                        63 s
Clock tree and repair                  657 s                       497 s
Shift hold repair                      57 s                        42 s
Global route                           247 s, no repair            823 s, with repair
Detailed route                         1,279 s (13 threads)        stopped after 77 min
Routed repair and reroute              2,019 s                     extraction only, not reached
Vt swaps                               679 s                       not reached
=====================================  ==========================  ==========================

What was not checked
--------------------

The routed figures of r18 (timing against the extracted wires, slews at
every corner, clock slew after routing, the latency in the timing views) and
the sign-off run (``--only slack,electrical,clocks``) were not reached within
the run's time. Whether the clock nets keep their global routes' delays
after detailed routing, and how many Vt swaps the routed slice needs, are
therefore open. The top was not built with the changed scripts, whose
global route and routed stages it shares: its settings got the same repair
margins at global route, but no clock rule. The first start of detailed
routing failed at once on a units error (``set_parasitics`` before any
Liberty was read) and was started again with the routing layers set
directly.
