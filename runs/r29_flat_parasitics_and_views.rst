r29: flat parasitics, the slice's view at hold, and the slice's ECO route
=========================================================================

Run r28 left three faults: flat timing missed hold by 63.2 ps at SS from
the slices' evict registers into the top's evict queue, which neither
level's sign-off saw; the top failed its port-register skew on
``l2_wr_last`` alone; and the rebuilt slice's hold ECO stopped twice on
DRT-1231. This run found the first to be mostly a fault of the project's
own flat timing, found a smaller true miss under it in the slice's timing
view, and changed the flow at each cause.

Flat timing dropped the slice's part of every crossing net
----------------------------------------------------------

``scripts/flat_timing.tcl`` read the top's SPEF and then the slice's SPEF
into each copy with ``read_spef -path``. For a net that crosses a slice's
edge the timer then used only the top's part. The worst path of r28, with
both levels' parts as read and as the net really is::

    Net u_slice2/evict_data[238]                 r28 flat    stitched
     Wire capacitance (fF)                       4.42        14.27
     u_slice2/_071716_/Y (INVx1), delay (ps)     36.0        71.6
     wire to the top's evict queue D pin (ps)    3.8         16.7
     hold slack at SS (ps)                       -63.2       -4.6

The slice's own port net carries 13.69 fF (mostly coupling to its
neighbours in the pin field). ``scripts/stitch_spef.py`` now writes one
SPEF with a whole network for each of the 2,203 top nets that reach a slice
pin, the top's part and the slice's port net of every copy on it joined at
the pin, coupling capacitors to ground as ``read_spef`` takes them. Flat
timing reads it after the other files and checks that the driver of
``u_slice0/evict_data[0]`` sees the stitched wire. It fails on a missing
stitched file, and the script fails when no top net reaches a slice pin
(both tried). ``make signoff`` runs it before the flat checks.

Flat timing of the r28 databases (top of 545ce0b on the r27 slice), before
and after:

=====================  ==================  ==================
Mode, corner           r28 as recorded     stitched (r29)
=====================  ==================  ==================
func SS, setup         +13.5 ps            +13.5 ps
func SS, hold          -63.2 ps            -12.9 ps
func FF, hold          -6.6 ps             +4.8 ps
=====================  ==================  ==================

The slice's view gives the late arrival at hold
-----------------------------------------------

The stitched misses at SS all run from a slice's evict data register into
the top's evict queue (-12.9 to -10.8 ps), where the top timed alone
through the slice's view read +19.8 ps on one of them. The view's arc for
``evict_data[232]`` at 1.7 fF is 688 ps at SS (fall), and the slice timed
alone with no derate gives 654.3 ps early and 695.6 ps late from the clock
pin::

    early  clock at evict_data[232]_reg/CLK  542.7   output  654.3
    late   clock at evict_data[232]_reg/CLK  572.6   output  695.6

``write_timing_model`` writes one arc, the late arrival, and the top then
derates it by 0.95 for hold (653.5 ps from the pin), 31 ps later than the
early arrival with the same derate. With the early derate of the slice's
view raised to 10% in the top's constraints, the top's own timing of the
r28 database reads -14.6 ps on that path, 3 ps under the stitched flat
figure, so that the top's hold repair now sees these misses.

The port-register skew at the top
---------------------------------

``l2_wr_last_reg`` sits at the south edge next to its pin, on the ungated
register tree, whose nearest leaf was 45 um away; the far-register rule of
run r28 put a BUFx4 beside it, 96.5 ps after the port registers' mean at
SS. ``flow/cts.tcl`` now moves such a register to the nearest leaf of its
own branch, or of another ungated branch of its clock, and puts a BUFx4
only where no leaf is within 40 um (4 registers of the quad broadcast,
which are not port registers). ``l2_wr_last`` now hangs on a leaf of the
input port registers' tree beside it.

The project's own estimate of the port-register skew on the global routes
of the top on the r27 views, as sign-off counts it (the registers that an
input reaches, or that reach an output, through buffers and inverters):

========================================  =========  =========
Top on the r27 views, global routes       SS (ps)    FF (ps)
========================================  =========  =========
r28 flow (BUFx4 beside ``l2_wr_last``)    129.9      72.2
far registers on a near leaf              63.0       35.8
and the top 25 ps ahead, lead 30 ps       33.0       24.7
========================================  =========  =========

With the far registers moved, ``l2_rd_req_valid`` and the other output port
registers at the south edge stood 63 ps after the mean: they hang late on
the top registers' tree, while 1,114 of the 1,443 port registers are
inputs held ``port_register_lead`` ahead. ``flow/top_tree_balance.tcl`` now
sets the top's registers ``top_register_offset`` (25 ps) ahead of the
slices' on placement estimates, for what routing adds to the top's tree at
SS (58 ps in r28, against 9 ps on estimates), and the lead is 30 ps.

The slice's ECO route
---------------------

The 5_5_eco stage of the r28 slice put two HB3 cells on the cfg port
registers ``stencil_op[6]`` and ``depth_mode[24]`` and stopped at 70% of
the router's first pass::

    [ERROR DRT-1231] Pin u_input.g_entry\[3\].data\[280\]_reg/D does not have access point

A first fix removed that pin's net's wires and called ``detailed_route``
again in the same session. The second call started with the first one's 14
violations and kept them through 64 iterations: shorts on M2 and M4 between
the two changed port nets and their neighbours, along the slice's north
row. The stage now writes the nets concerned to ``5_5_eco_reroute.txt`` and
exits with status 3, and the make rule runs it again in a new session that
removes their wires too. On the r28 slice (clone ``s3``, 8 threads) the
second session routed clean in 24 minutes: the two delay cells went in,
hold +7.6 ps and setup +7.2 ps on the stage's own extraction. That run used
a first form of the retry that started the new session from inside the old
one, which kept the old one's 19 GB while the new one ran; with a detailed
route of the top beside it no memory was left free, and the top's route
was stopped. The committed form leaves the session first.

The slice signed off
--------------------

The r28 slice (ungated trees balanced on the global routes, 545ce0b's
flow) with this ECO, final stage and views, signed off at 110f0da::

    PASS  slack        36 of 36 items passed, 334 s
    PASS  clocks       10 of 10 items passed, 1355 s
    SIGNOFF PASS rop_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  =========================  =========================
Figure                          r27 (545ce0b sign-off)     r29
==============================  =========================  =========================
Verdict                         OPEN (clocks)              PASS
Setup, func, SS / TT / FF (ps)  +6.6 / +177.3 / +270.0     +7.2 / +187.0 / +280.1
Hold, func, SS / TT / FF (ps)   +31.4 / +18.1 / +8.8       +7.5 / +12.1 / +7.9
Port-register skew, SS          76.4 ps (4 over)           40.1 ps
Port-register skew, TT / FF     71.6 / 65.5 ps             26.0 / 21.1 ps
Clock slew at TT                42.5 ps                    40.8 ps
Static drop, VDD / VSS          0.62% / 0.58%              0.57% / 0.51%
Utilization (sign-off)          52.5%                      52.4%
Cell area                       14,646.4 um2               14,625.2 um2
Placed cells                    84,501                     84,267
Power on the workload (TT)      33.2 mW                    33.2 mW
DRC, LVS                        pass                       pass
SLVT                            0%                         0%
==============================  =========================  =========================

Shift mode has the same hold figures and setup of +5,400.4 ps at SS.
The project's clock report gives an insertion delay of 481.6 to 629.4 ps
at SS (mean 573.0 ps) and 296.4 to 368.9 ps at FF (mean 335.8 ps), with
skews between related registers of 298.1 ps setup and -213.5 ps hold at SS
and 158.3 and -129.0 ps at FF, uncertainty and CRPR included.

The project's own scan shift through the routed slice passes on all four
chains (4,727 and 4,728 flops, 811 s).

The top on the signed-off slice
-------------------------------

The top was built again from its tree on the r29 slice's views (clone
``t9`` of 110f0da, r27 placement reused, 7 threads, stage by stage):

===============================  ==================  ==================
Stage (top)                      r28                 r29
===============================  ==================  ==================
Tree repair, hold cells          38                  233 (and 76 shift)
Global route, setup / hold       +19.7 / -           +21.3 / -15.8 ps
Detailed route                   1,720 s, clean      1,916 s, clean
Routed repair, hold              \-                  -11.7 ps
Vt swaps, hold                   \-                  -4.2 ps
ECO (one session)                \-                  2 HB3, 1 slew
                                                     buffer, +2.5 ps
===============================  ==================  ==================

The 233 hold cells of the tree's repair are the slice view's derated early
arcs at work: the top's evict queue now takes the delay that flat timing
asked for. Sign-off of the top at 110f0da:

::

    PASS  slack        36 of 36 items passed, 183 s
    PASS  clocks       16 of 16 items passed, 734 s
    FAIL  ir           1 of 2 items passed, 874 s
            fail drop/VDD: 2.4174 % (at most 2), 16.9 mV at u_slice3 (501.93, 69.977)
    SIGNOFF FAIL jasper_rop (not signed off): 28 passed; failed: ir; open: goals; not applicable: frozen, antenna, rebuilt, record

The ir item had no pending row when the run started. With the row
``jasper_rop:ir`` in place (below), the same databases signed off again at
110f0da::

    SIGNOFF OPEN jasper_rop (not signed off): 28 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, record

==============================  ==========================  ==========================
Figure                          r28 (545ce0b, r27 slice)    r29 (110f0da)
==============================  ==========================  ==========================
Setup, func, SS / TT / FF (ps)  +21.1 / +276.3 / +371.6     +20.0 / +267.7 / +372.0
Hold, func, SS / TT / FF (ps)   +12.2 / +11.2 / +5.4        +7.8 / +7.6 / +2.4
Port-register skew, SS          96.5 ps (``l2_wr_last``)    51.6 ps (``l2_wr_data[49]``)
Port-register skew, TT / FF     69.6 ps / not recorded      36.4 / 28.0 ps
Clock slew at TT                54.5 ps                     54.0 ps
Levels                          open (no slice run found)   pass
Static drop, VDD / VSS          1.31% (slices not counted)  2.42% / 1.41% (slices counted)
Power on the workload (TT)      18.5 mW (top's own)         151.5 mW (with the slices)
Cells (placed, kit)             31,123                      30,296
Cell area                       5,400.8 um2                 5,319.1 um2
DRC, LVS                        pass                        pass
==============================  ==========================  ==========================

The project's clock report gives the top's registers 677.3 to 803.7 ps at
SS (mean 743.5 ps) against the slices' registers at 724.5 to 726.7 ps, and
367.5 to 441.9 ps at FF (mean 404.5 ps) against 426.0 to 432.3 ps; r28 had
the top 58 ps late at SS and level at FF. The scan shift through the
routed top passes on its three chains (4,010, 4,010 and 86 flops).

Flat timing of the r29 hierarchy, with the stitched crossing nets:

=====================  ==========  ==========
Mode, corner           Setup (ps)  Hold (ps)
=====================  ==========  ==========
func SS                +7.2        +11.0
func FF                \-          +7.4
shift SS               +328.4      +32.1
shift FF               \-          +13.2
=====================  ==========  ==========

The worst setup path is inside a slice (``u_color`` destination sum), as
the slice alone gives it.

The top's static drop
---------------------

The top's ``ir`` check counts the slices' power for the first time, since
the levels check now finds the slice's own sign-off::

    fail drop/VDD: 2.4174 % (at most 2), 16.9 mV at u_slice3 (501.93, 69.977)

Run again in OpenROAD from the command's own script with one part of the
power at a time: the slices' power alone gives 16.9 mV at each slice's
supply terminal (within 0.4 mV for the four) and no drop at any top cell;
the top's own cells alone give 1.34% (9.4 mV at the spine's south edge).
The solver's own current report (``VDD.current.csv`` of the run with the
slices' power alone) shows where each slice's current goes in: at the
middle of each of the slice's 13 M6 supply straps, from where it runs
along the strap to the nearest of the top's M7 landings::

    M6 495.7200 69.9680   M6 501.9300 69.9680   1.639e-03
    M6 501.9300 69.9680   M6 506.5200 69.9680   2.066e-03
    M6 506.5200 69.9680   M7 506.5200 69.9680   1.797e-03

The slice draws its current all along those straps through its own grid,
not at their middle. The 4.6 um of 0.288 um M6 (0.38 ohm a square) from
the injection point to the landing is 6.1 ohm, 12.5 mV at 2.07 mA, and it
is the slice's own strap, whose drop the slice's sign-off already counts
(0.57%). At the landing the top's part is about 4.4 mV (0.63%), and the
top's own cells read 1.34% at most. The item is listed in
``signoff/pending`` as a fault of the command's model of a hardened
block's current (a ``tool:`` row), and ``scripts/slice_supply_drop.tcl``
stands in for it: it cuts the slice's supply pins in a copy of the routed
top into 1 um pieces, so that each slice's current is drawn along its
straps, gives the slices their sign-off power and every other cell none, and
runs OpenROAD's solver over the top's M9 supply pins::

    slice supply drop: cut the slice's supply pins into 7436 pieces
    slice supply drop: VDD: 0.054% of 0.70 V at u_slice3 VDD M1 (501.7600, 69.9770), with 33.2 mW a slice drawn along its straps
    slice supply drop: VSS: 0.051% of 0.70 V at u_slice1 VSS M1 (501.7600, 215.5130), with 33.2 mW a slice drawn along its straps
    SLICE SUPPLY DROP PASS

The B0 top with the B0 slice's 34.0 mW gives 0.055% and 0.052%. The script
failed as it should on the slice's database (no ``rop_slice`` master) and
on an empty slice power. Its first form swapped the master in the timer's
own database and crashed in the timer's callback (no Liberty loaded); it
now edits a copy outside the timer.

Revision B0
-----------

The B0 rounds ran on these levels at 1.20 ns (``make -f eco/b0.mk`` in the
top's clone, 3 threads), with ``eco/b0_timing.tcl`` reading the constraints
again once the wires are in: before that change the slice's round read
-20.0 ps of hold on the A0 slice before any swap, after it +7.6 ps.

==============================  ==========================  ==========================
Figure                          rop_slice_b0                jasper_rop_b0
==============================  ==========================  ==========================
Verdict                         PASS, 29 checks             OPEN, 29 checks (ir, goals)
Cells touched                   238 (0.28%), RVT to LVT     42 (0.14%)
SLVT                            0%                          0%
Setup, func, SS (ps)            +5.0                        +5.3
Hold, func, SS / FF (ps)        +7.5 / +7.9                 +7.8 / +2.4
Port-register skew, SS          40.1 ps (60 ps limit)       51.6 ps (60 ps limit)
Static drop, VDD                0.59%                       2.47% (``tool:`` row),
                                                            0.055% by the own check
Power on the workload (TT)      34.0 mW                     155.0 mW
==============================  ==========================  ==========================

Flat timing of B0 (stitched, 1.20 ns): func SS setup +5.0 ps, hold
+11.0 ps; func FF hold +7.4 ps.

Not run or left open
--------------------

- The top's drop at the slices' supply: sign-off reads 2.42% (``tool:``
  row); the project's own check reads 0.054%, and the sign-off's voltage
  report gives the top's own cells 1.34%. The sum of the two was not
  measured in one run.
- The die goal (181,500 um2) and the top's utilization stay as in r21.
- ``make signoff`` from an empty folder was not run: these are staged runs
  in clones, the slice from r28's databases through its tree and the top
  from r27's placement.
- ``make handoff`` on these levels stopped at the top's abstract, which reads
  the top's ``2_floorplan.odb``, a stage that the staged top (built from
  r27's placement) does not have.
