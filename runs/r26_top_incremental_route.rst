r26: the top's incremental global routes
========================================

In run r24 the incremental route that ends the top's global-route stage had
not finished after 23 minutes. This run built the top again, in a clone of
23501be, with the top's clock rule (double spacing on M5 to M7 for the
clock nets above the leaves) and 30 um leaf clusters, against timing views
of the r25 slice written from its global routes (``estimate_parasitics
-global_routing``, mean register clock arrival 567.4 ps at SS). Those views
served this trial only, since the top's tree must be balanced to the routed
slice. Placement, the tree and the shift repair took 8 minutes on four
threads.

What the router did
-------------------

The first global route left seven global-routing cells over their
horizontal capacity by one track each (capacity 18 to 25), in the spine
between x = 295 and 339 um, four at the south pins (y = 5 to 15 um, nets of
the quad ports' buffers, ``slice_bus`` and the distributor's clock clones)
and three level with the south slices' pin fields (y = 78 to 93 um). Its
first incremental route was stopped after 8 minutes, and the stage was
started again with the top's layer adjustment lowered from 0.25 to 0.20,
which left five cells over capacity, with the same capacities, at the same
places. That second start ran as follows on four threads:

========================================================  ==================
Step                                                      Elapsed
========================================================  ==================
Pin access and first global route                         about 5 min
``repair_design`` (817 resized, 633 buffers on 542 nets)  under 1 min
Incremental route of the repaired nets                    13 min
Setup repair, hold repair (1,031 hold buffers)            about 5 min
Incremental route of the hold cells                       over 53 min, stopped
========================================================  ==================

Against the first global route of the second start the top read setup
-38.1 ps and hold -13.2 ps (TNS -1,056.2 and -91.9 ps); the repair reached
+15.0 ps of hold before its last incremental route.

Samples of the main thread (gdb) during both incremental routes::

    #0 grt::FastRouteCore::mazeRouteMSMD(...)
    #1 grt::FastRouteCore::run()
    #2 grt::GlobalRouter::findRouting(...)
    #3 grt::GlobalRouter::updateDirtyRoutes(bool)
    #4 grt::GlobalRouter::endIncremental(bool)

During the second the router also dropped the rule of five clock nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_quad_dist.clk_stage

Diagnosis
---------

OpenROAD's ``global_route`` procedure sets 50 congestion iterations for any
call that does not name them, the incremental ones included, and allows no
congestion unless told. The samples show the incremental routes in the maze
router's rounds, which run on one thread over the whole die, not in the
routing of the changed nets themselves, so the likely cause is the overflow
that the first route left: each incremental route tries again to remove it.
The slice's first route left one cell over capacity (at its quad pins) and
its whole stage, both incremental routes included, took 13 minutes on ten
threads (run r25), so the top's larger die and its five to seven cells make the
difference; this was not proven by a run with the overflow removed. The
top's overflow sits where the broadcasts turn from the south pins into the
distributor and into the south slices' pins, as in runs r09, r17 and r24.

The lower layer adjustment was not kept, since it did not change the
capacity of the cells over it. The flow is unchanged by this run: a change of the shared global-route
stage would route the slice again from its global route, and the A0 build
of this session (run r27) takes the top with the stage as it is, so that
its last incremental route may take an hour. The fix for the next build is
in the stage: name a few congestion iterations on the incremental routes
and allow the leftover single-track overflow, which the detailed router
resolves, or remove the overflow at the south pins from the top's
floorplan.

Fewer rounds on the incremental routes
--------------------------------------

A third start, on the top's tree database of run r27 (against the routed
slice's views), named five congestion iterations and allowed congestion on
both incremental routes. The whole stage then took 800 s on four threads,
but the routes that the router gave up on came back as detours at the
south pins, and setup at SS fell from +20 ps in the repair to -264.5 ps
against the final global routes::

    1   2.3   68.0  104.1 1509.6 ^ hold9078/Y (HB4xp67_ASAP7_75t_R)
    1  63.2  153.1   82.4 1592.0 ^ port_buffer_quad_valid/Y (BUFx4_ASAP7_75t_R)
    1   1.8   60.4  598.4 2190.5 ^ _38943_/Y (AND3x1_ASAP7_75t_R)
                             -264.5   slack (VIOLATED)

The second worst path starts at ``quad_data[36]``, whose hold cell drives
24.5 fF (581.7 ps of slew). The hold repair puts its cells on the quad
ports' inputs, where the input budget leaves little hold, and so adds cells
and nets at the very place that is over capacity. Fewer rounds alone
therefore trade the stage's time for setup.

Full routes after each repair
-----------------------------

A fourth start on the same tree database routed the level again in full
(``global_route -congestion_iterations 100``) after the design repair and
after the hold repair, with no incremental route. The stage took 1,431 s
on four threads and left nine cells over capacity at the south pins, and
the detours grew worse::

     1    4.8   29.4   12.5 1409.0 ^ quad_data[1] (in)
     1    2.0   62.7  103.3 1512.3 ^ hold8716/Y (HB4xp67_ASAP7_75t_R)
     2  178.4  162.1  119.9 1632.2 ^ port_buffer_quad_data_1_/Y (BUFx4_ASAP7_75t_R)
                            -3905.6   slack (VIOLATED)

So neither the incremental routes nor their rounds are the cause. Of the
top's 4,737 hold cells in that database (the tree's repair and the global
route's together), 693 sit on port nets, 686 of them within 20 um of the
south edge, where the broadcasts turn from the pins into the distributor;
that end of the spine has no room left for them, whichever way the level is
routed. The next attempt must take the hold cells away from the pins: clock
the port registers early enough that the ports' inputs need no hold cells
(the input budget holds them at 0 ps minimum delay from the clock's mean
arrival), and spread the port buffers over more of the spine's south
rows.

Not checked
-----------

The top's detailed route with the clock rule, and the timing against the
final global routes of this trial, since the stage was stopped.
