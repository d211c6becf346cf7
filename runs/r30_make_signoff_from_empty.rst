r30: make signoff from an empty folder
======================================

Runs r27 to r29 built the levels stage by stage in clones, reusing earlier
placements. This run is the first ``make signoff`` of the present flow from
a fresh clone of 05585e2 with an empty ``build/`` folder, at the default 14
cores (the slice's stages on 13 threads, the top's on 10, the side steps on
4). It started at 17:35 and built both revisions to GDS, signed off all four
levels and ran the project's own checks.

=============================  ==========  ======================================
Step                           Time (s)    Result
=============================  ==========  ======================================
``build_slice``                7,609       routed clean; hold ECO (one delay cell)
                                           routed clean in its first session
``signoff_slice`` (4 cores)    2,446       ``SIGNOFF PASS``, 27 checks
``build_top`` (10 threads)     2,808       routed clean; hold ECO (one delay cell)
``scan_slice``, ``scan_top``   616, 124    every chain shifts
``build_b0`` (4 threads)       1,430       both B0 rounds routed clean
``signoff_top`` (10 cores)     2,700       ``SIGNOFF OPEN`` on ``ir`` and ``goals``
``signoff_slice_b0``           1,256       ``SIGNOFF PASS``, 28 checks
``signoff_top_b0``             2,822       ``SIGNOFF OPEN`` on ``ir`` and ``goals``
``handoff`` (2 threads)        201         46 files
Whole run                      17,667      25 steps pass, ``targets`` and
                                           ``targets_b0`` fail
=============================  ==========  ======================================

The run's closing lines::

    signoff: rop_slice: SIGNOFF PASS rop_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: jasper_rop: SIGNOFF OPEN jasper_rop (not signed off): 27 passed; open: ir, goals; not applicable: lock, frozen, antenna, rebuilt, record
    signoff: rop_slice_b0: SIGNOFF PASS rop_slice_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    signoff: jasper_rop_b0: SIGNOFF OPEN jasper_rop_b0 (not signed off): 28 passed; open: ir, goals; not applicable: lock, antenna, rebuilt, record
    signoff: 25 passed, 2 failed: targets targets_b0

The sign-off's ``lock`` check reads "not applicable" in this run, because
the clone has no locked limits beside it; ``signoff lock`` in the working
checkout passes (0 of 2 locked files missing or changed).

Slice
-----

The slice was placed afresh, and its tree came out as in r29 (placed setup
+12.4 ps, hold +8.9 ps after the tree, the same figures). Global route on 13
threads instead of 8 gave other routes: after the global-route repair the
slice read setup -11.2 ps and hold -10.7 ps where r29 read +18.9 and
-5.7 ps, because 863 hold buffers went on paths with little setup margin.
The routed setup swaps brought setup to +14.5 ps, and the hold Vt swaps left
one endpoint, the mode register input ``depth_mode[19]_reg/D`` at -14.1 ps,
the same class as in r28 and r29 (an input port timed from the mean register
arrival, the register itself about 118 ps late at SS). The ECO put one
HB3xp67 on it and routed it incrementally without DRT-1231.

Sign-off, against run r29 (staged):

===============================  ==============  ==============
Figure                           r29             r30
===============================  ==============  ==============
Setup, func SS / TT / FF (ps)    +7.2 / +187.0   +14.2 / +178.3
                                 / +280.1        / +272.5
Hold, SS / TT / FF (ps)          +7.5 / +12.1    +7.4 / +19.6
                                 / +7.9          / +11.4
Setup, shift SS (ps)             +5,400.4        +5,389.2
Port-register skew SS / TT / FF  40.1 / 26.0     59.5 / 40.3
(ps, limit 62.5)                 / 21.1          / 31.7
Clock slew at TT (ps)            40.8            40.9
Worst data slew, SS (ps)         312.3           306.0
Drop VDD / VSS                   0.57% / 0.51%   0.60% / 0.52%
Placed cells                     84,267          84,315
Utilization                      52.4%           52.4%
Power, workload at TT (mW)       33.2            33.2
===============================  ==============  ==============

The port-register skew is the figure that moved most. The latest port
register, ``evict_tile[2]_reg``, is clocked 59.5 ps after the mean of the
1,166 port registers at SS. It passes, with 3.0 ps to spare, and it is the
slice's thinnest margin in this run.

The project's clock report gives insertion delays of 483.1 to 634.0 ps at SS
(mean 572.3 ps, spread 150.9 ps) and 294.8 to 368.4 ps at FF (mean
333.3 ps). The slice's view gives the top 518.9 ps at SS and 305.0 ps at FF
from the pin.

Top
---

The top was placed afresh on this slice's views. After global route it read
setup +19.9 ps and hold -21.2 ps (r29's top: +21.3 and -15.8 ps). After the
routed Vt swaps one hold endpoint was left, ``u_l2_arb.wr_credit_q_reg/D``
from the ``l2_wr_credit`` port at -6.2 ps; the ECO put one HB1xp67 on it and
routed clean. The flow's final report reads -0.5 ps of hold at FF on
``quad_data[420]`` into ``u_quad_dist.entry1[420]_reg``, where sign-off reads
+2.4 ps. The two differ in the parasitics (the flow's own extraction against
the sign-off's, which sets its own via resistances), as in r29.

Sign-off reads ``SIGNOFF OPEN``: 27 checks pass, among them slack, clocks,
levels, electrical, DRC and LVS; ``ir`` and ``goals`` are open on their
pending rows.

===============================  ==============  ==============
Figure                           r29             r30
===============================  ==============  ==============
Setup, func SS / TT / FF (ps)    +20.0 / +267.7  +8.1 / +240.3
                                 / +372.0        / +359.6
Hold, SS / TT / FF (ps)          +7.8 / +7.6     +10.4 / +8.7
                                 / +2.4          / +2.4
Setup, shift SS (ps)             +328.4          +322.2
Port-register skew SS / TT / FF  51.6 / 36.4     51.9 / 37.6
(ps, limit 62.5)                 / 28.0          / 34.9
Clock slew at TT (ps)            54.0            46.5
Worst data slew, SS (ps)         317.9           319.6
Drop VDD / VSS in sign-off       2.42% / 1.41%   2.42% / 1.41%
Top's own cells, VDD / VSS       1.34% / \-      1.22% / 0.70%
Drop at the slices' supply,      0.054% /        0.054% /
own check, VDD / VSS             0.051%          0.051%
Placed kit cells                 30,296          30,667
Power with the slices (mW)       151.5           151.4
===============================  ==============  ==============

The worst setup path at SS runs from ``tile_count[6]_reg`` to
``l2_wr_data[64]_reg`` (+8.1 ps), a port register of the write channel. The
worst data slew, 319.6 ps at ``_25653_/Y`` against 320 ps, passes by 0.4 ps.

Clock report at SS: top registers 686.2 to 816.6 ps (mean 741.6 ps), slice
pins 206.0 to 207.3 ps and the slices' registers 724.9 to 726.2 ps; at FF
371.9 to 448.3 ps (mean 403.6 ps) against 423.4 to 430.2 ps.

Project's own checks
--------------------

=====================================  ==================================
Check                                  Result
=====================================  ==================================
Four-state reset simulation            pass
Scan shift, slice (4 chains)           pass
Scan shift, top (3 chains)             pass
Flat timing, func SS                   setup +8.1 ps, hold +22.2 ps
                                       between registers, pass
Flat timing, func FF                   hold +6.6 ps between
                                       registers, pass
Flat timing, shift SS                  setup +322.2 ps, hold +48.1 ps, pass
Flat timing, shift FF                  hold +11.1 ps, pass
Clock reports, both levels, SS and FF  written
Drop at the slices' supply             0.054% VDD, 0.051% VSS, pass
Targets                                fail: top utilization 35.2%
                                       against 55%, and the summed VDD
                                       drop 0.60% + 2.42% = 3.01% with
                                       the top's sign-off figure
=====================================  ==================================

The targets script sums the two levels' sign-off drops, so the top's
``tool:`` figure carries into it. With the top's drop at the slices' supply
from the project's own check the sum is 0.60% + 0.05%, and the top's own
cells read 1.22%. Both misses of the targets script are in
``signoff/pending``.

Revision B0
-----------

Both rounds ran on these A0 databases at 1.20 ns. The slice started at
setup -28.4 ps at SS. RVT-to-LVT swaps on 242 cells took it to -10.5 ps,
where no further LVT swap helped, and two LVT-to-SLVT swaps took it to
+5.0 ps, the case that the SLVT step was written for. The top started at
-41.9 ps and 49 RVT-to-LVT swaps took it to +5.5 ps. Neither round needed a
hold swap, and both routed incrementally without a violation.

===============================  ==============  ==============
Figure                           rop_slice_b0    jasper_rop_b0
===============================  ==============  ==============
Verdict                          PASS, 28        OPEN, 28 pass
                                                 (ir, goals)
Cells touched                    244 (0.29%)     49 (0.16%)
SLVT cells                       2 of 88,588     0
Setup, func SS / FF (ps)         +5.0 / +254.4   +5.5 / +318.3
Hold, SS / TT / FF (ps)          +7.4 / +19.6    +10.4 / +8.7
                                 / +11.4         / +2.4
Port-register skew SS (ps,       59.5            51.9
limit 60.0)
Drop VDD / VSS                   0.62% / 0.54%   2.47% / 1.44%
                                                 (own check at the
                                                 slices' supply 0.055%
                                                 / 0.052%)
Power, workload at 1.20 ns (mW)  34.0            155.0
===============================  ==============  ==============

The slice's port-register skew is the same 59.5 ps as in A0, since the
round keeps the tree, and the B0 limit is 5% of 1.20 ns, so the margin is
0.5 ps. Flat timing of B0 passes: func SS setup +5.0 ps, hold +22.2 ps;
func FF hold +6.6 ps, between registers. ``scripts/targets.py``, run again
after the run at 7ad0f6e with the A0 databases given, finds the 4 slice
and 6 top macros where A0 placed them, and the B0 top's frozen check with
the power-only layers V7, M8, V8 and M9 added (7ad0f6e, ``--only frozen``)
passes 10 of 10 items. The full B0 sign-offs of this run ran without those
layers in the frozen table.

Hand-off
--------

``make signoff`` at 05585e2 ran the hand-off step of that commit, which
passed. ``make handoff RUN=r30 BUILD_COMMIT=05585e2`` was then run again at
7ad0f6e on the same databases, so that the SPEF files are the sign-off's
extraction by corner and ``MANIFEST`` gives the commits, the run, the four
verdicts and each file's SHA-256 (46 files, 2.6 GB, 180 s).

What stays open
---------------

* ``jasper_rop`` and ``jasper_rop_b0``: the die goal (three attempts, runs
  r17 and r21) and the drop item (``tool:`` row).
* ``scripts/targets.py`` at both revisions: the top's utilization (35.2%,
  same cause as the die goal) and the summed drop, which takes the
  command's top figure.
* The thinnest margins of this run are the slice's port-register skew in
  B0 (0.5 ps), the top's worst data slew (0.4 ps) and the top's input-port
  hold at FF (+2.4 ps). Each passes, and none was changed.
