r20: B0 round with SLVT on the r15 slice
========================================

The B0 round of run r15 stopped the slice at -11.8 ps at SS, on two
endpoints from ``color_word[74]_reg`` to
``u_color.destination_inverse_2[66]_reg``. Its report of that path still
lists eight RVT cells among the LVT ones, so the RVT-to-LVT loop stopped
because it kept none of the swaps it tried there, not for want of RVT cells.
Which of its two tests (setup at the cell, hold at the cell) turned them down
was not traced. The round now goes on from LVT to SLVT on the paths that are
still short, stops at 5% of the level's cells in SLVT, and then repairs hold
at SS, TT and FF (``doc/flow.rst``, section Revision B0).

The r15 swap loops also printed setup slacks of -730 and -704 ps in
``eco_setup.txt`` and ``eco_hold.txt``: a cell that a loop tried and put back
left its nets on placement estimates. Each loop now reads the last extraction
again before it returns.

The run
-------

``make -f eco/b0.mk b0-slice THREADS=2`` on the tree of 2bc51a8 before edits
to comments and to the B0 top's stamp inputs, in a clone whose
``build/rop_slice/`` held copies of the r15 slice's ``6_final.*``,
``5_4_swap.*``, stamps and views, with ``CORE_PERIOD=1200``. It took 27.6
minutes, the round itself 21.6 (1,297 s to the saved database), with a peak
of 15.8 GB in one process. Log lines::

    setup Vt swap _R to _L round 2: setup -11.8 ps, hold -114.6 ps against the extracted wires
    setup Vt swap _L to _SL round 1: 2 setup endpoints under 5 ps, 11 cells sped up
    setup Vt swap _L to _SL round 1: setup 5.1 ps, hold -114.6 ps against the extracted wires
    SLVT cells: 11 of 91161 (0.01%, the round stops at 5.0%)
    hold Vt swap: 8 cells slowed
    cells touched: 953 of 91161 (1.05%, at most 4.0%)

``eco_setup.txt`` and ``eco_hold.txt`` now read +5.1 ps of setup, as the
extraction does.

Results
-------

Flow figures, worst slack per corner against the extracted wires
(``eco_before.txt`` and ``6_final_timing.txt``):

=======  =============  =============  =============  =============
Corner   Setup before   Setup after    Hold before    Hold after
=======  =============  =============  =============  =============
SS       -45.2 ps       +5.1 ps        -17.8 ps       -17.8 ps
TT       +228.5 ps      +228.5 ps      -83.2 ps       -83.2 ps
FF       +309.7 ps      +309.7 ps      -114.6 ps      -114.6 ps
=======  =============  =============  =============  =============

"Before" is the routed A0 slice at 1.20 ns, ahead of any swap. After the LVT
swaps alone the SS setup was -11.8 ps, as in r15. The r15 endpoint
``u_color.destination_inverse_2[66]_reg`` went from -11.8 to +18.1 ps: its
last four cells (``_114669_`` to ``_114680_``, AND3x1, AO21x1, AND2x2 and
OR3x1) are SLVT now, and the path's arrival fell from 1,589.4 to 1,562.0
ps. The worst path is now ``normal_magnitude_6[4]_reg`` to
``pair_equal_7[1]_reg`` in ``gen_channel[2]`` at +5.1 ps, which carries two
SRAM Vt cells from A0's hold swaps.

Cells touched, counted by comparing the masters of the A0 and B0 databases:

===================  ======
Change               Cells
===================  ======
RVT to LVT           934
LVT to SLVT          7
RVT to SLVT          4
RVT to SRAM Vt       8
Added, removed       0
Total                953 (1.05% of 91,161)
===================  ======

The RVT-to-SLVT cells went to LVT in the first step and on to SLVT in the
second. The slice's SLVT share is 11 of 95,434 kit cells (0.012%), counted
as ``scripts/targets.py`` counts, against the 25% cap; A0 has none.

The hold swaps slowed 8 cells and left every corner's worst hold as A0's,
since the slice's hold misses come from its clock tree (run r15).

Sign-off
--------

``signoff run signoff/rop_slice_b0.toml --only frozen,goals,equiv -j 2``
passed ``equiv`` (72 s) and ``frozen`` (114 s: 953 cells resized, none added,
removed or moved, no net rerouted), and read ERROR for ``goals``, whose
figures come from the bench, placement and slack checks that it left out. With those
added (``--only frozen,goals,equiv,placement,bench,slack -j 1``, 967 s) every
check passed but ``slack``, which read OPEN under its pending row::

    PASS  goals        5 of 5 items passed, 0 s
    figures: ... period_ns=1.2 setup_slack_ns=0.005056 hold_slack_ns=-0.11458 eco_touched_pct=1.0454
    SIGNOFF PARTIAL rop_slice_b0 (not signed off): 5 passed; open: slack; ...

Setup passes in both modes at every corner, in the functional mode by
+5.1 ps at SS, +224.7 ps at TT and +305.3 ps at FF. The six failing
items are hold, in both modes: -17.8 ps at SS (5 endpoints), -83.2 ps at TT
(83) and -114.6 ps at FF (261), all from ``pixel_4[12]_reg`` to
``pixel_5[12]_reg`` as in A0. The pending row of ``rop_slice_b0:slack`` now
names these figures.

Not checked
-----------

The rest of the B0 slice's sign-off (clocks, electrical, power and drop at
1.20 ns, DRC and LVS with the SLVT cells beside R and L fill), the top's B0
round against the new slice views, the flat B0 timing and the hand-off were
not run. The SLVT GDS merge was seen only in its log (no orphan cells).
