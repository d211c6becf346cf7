r15: make signoff of both revisions
===================================

``make signoff`` ran in a clean clone of 85f6914 with ``SIGNOFF_CORES=14``.
It stopped twice and was started again in the same folder after each fix,
at c0bc6cd and at 7c5f51f, so the slice's stages up to detailed routing come
from 85f6914 and were reused by their content stamps, and every later stage
ran at 7c5f51f:

* The Vt swaps at the end of the routed repair stopped with ``map::at`` from
  the timer, since the SRAM Vt Liberty was loaded late in a session that had
  already timed the slice. The swaps became a stage of their own
  (``flow/route_swap.tcl``, 5_4_swap), which loads every Liberty first.
* The slice's TT view stopped on an undefined ``HOLD_LIBS_TT``.

The slice
---------

Flow figures of the slice at SS (setup) and FF (hold):

==============================  ===========  ===========  ================
Step                            Setup (ps)   Hold (ps)    Note
==============================  ===========  ===========  ================
Routed, before repair           -69.2        -48.8
After repair, flow's estimate   +15.5        +12.0        315 hold buffers
Rerouted                        -85.6        -135.4
Setup swaps                     +5.1         -135.4       96 cells
Hold swaps                      +4.8         -114.6       1,287 cells
==============================  ===========  ===========  ================

The reroute after repair cost 147 ps of hold. The worst path, with its clock
paths expanded at FF (``report_checks -format full_clock_expanded`` on the
final slice)::

      5   47.2   11.1   26.8  185.2 ^ clkbuf_5_18_0_clk_core/Y (BUFx12f_ASAP7_75t_R)
      3    8.7   17.5  100.0  285.2 ^ clkbuf_leaf_6_clk_core/Y (BUFx8_ASAP7_75t_R)
      1    2.8   19.5   19.0  304.2 ^ u_color.gen_gate[5].u_gate.u_icg_clone2/GCLK (ICGx1_ASAP7_75t_R)
      4   46.3   10.1   18.2  322.4 ^ clkbuf_0_u_color.gen_channel[0].u_channel.clk_stage5_clone2/Y (BUFx12f_ASAP7_75t_R)
     12   14.9   20.8  175.4  497.9 ^ clkbuf_2_1_0_u_color.gen_channel[0].u_channel.clk_stage5_clone2/Y (BUFx12f_ASAP7_75t_R)
                 30.0    7.1  505.0 ^ u_color.pixel_5[12]_reg/CLK (SDFHx1_ASAP7_75t_R)

Two clock nets of the branch under ``u_icg_clone2`` of ``gen_gate[5]``, of
47.2 and 46.3 fF, take 100.0 and 175.4 ps, most of it in their wires, and
the ``pixel_5`` registers are clocked 236 ps after the ``pixel_4`` registers
that feed them (launch at 268.7 ps). The tree was built against M5 wires
(``set_wire_rc -clock -layer M5``), while the slice routes its clocks from M2
up, and the reroute gave these two nets long, resistive routes. The same
nets set the slice's worst slews at TT and FF (397 ps at
``clkbuf_2_1_0_..._clk_stage5_clone2/A``). Vt swaps cannot recover 236 ps of
skew: the hold swaps slowed 1,287 cells and left 262 endpoints failing.

Sign-off of the slice
---------------------

``signoff run signoff/rop_slice.toml --record`` (3,058 s)::

    SIGNOFF OPEN rop_slice (not signed off): 24 passed; open: slack, clocks, electrical

============  ==========================================  ==========================================
Check         r12 (b0e97c4)                               r15
============  ==========================================  ==========================================
Setup         -26.1 ps at SS (5 endpoints)                met, +4.8 ps at SS
Hold          -10.3 ps at FF (42), -6.0 ps at SS (1)      -114.6 ps at FF (262), -83.2 ps at TT (83),
                                                          -17.8 ps at SS (5)
Clock slew    171.4 ps at TT, 49 pins over 60 ps          168.2 ps, 50 pins
Data slew     14 pins at SS, worst 434 ps                 55 at SS (worst 481 ps), 17 at TT, 12 at FF
Port skew     36.9 ps                                     38.6 ps
LVS, DRC      pass                                        pass
IR drop       0.76% VDD                                   0.82%
Power (TT)    32.7 mW                                     32.8 mW
Mutants       27 of 30, 16 of 20                          27 of 30, 16 of 20
============  ==========================================  ==========================================

Setup closes with the setup swaps, and LVS passes with the extraction kept out
of the sessions that save a database. Hold, the data slews at TT and FF and
the clock slew are set by the slice's long clock nets.

The top
-------

The top was built against the r15 slice's views on ten threads (2,918 s).
Flow figures, setup at SS and hold at FF:

==============================  ===========  ===========  ================
Step                            Setup (ps)   Hold (ps)    Note
==============================  ===========  ===========  ================
Clock tree                      +17.2        +7.8
Routed, before repair           -78.7        -13.3
Rerouted after repair           -5.6         -4.3
Setup swaps                     +6.2         -4.3         17 cells
Hold swaps                      +6.2         +4.2         20 cells
==============================  ===========  ===========  ================

Its sign-off run met setup and hold at every corner and every slew limit; the
gate move and the slew margin of 30% took the 266 slew misses and the hold
misses of r12 away. The pending rows for slack, electrical and LVS, written
for r12, then failed as rows under which nothing fails::

    FAIL  slack        36 of 37 items passed, 124 s
            fail pending/*: nothing fails under the pending row jasper_rop:slack: remove the row
    FAIL  lvs          7 of 8 items passed, 1183 s
            fail pending/*: nothing fails under the pending row jasper_rop:lvs: remove the row

LVS passes with the slice abstract that blocks its whole outline. The rows are
removed since. The clock slew at TT (79.9 ps at
``u_l2_arb.u_evict_queue.data_q[71]_reg/CLK``, 36 of 8,106 pins) stays open.

Flat timing
-----------

``scripts/flat_timing.tcl`` on both netlists with each slice's SPEF:

==============  =============  =============
Mode, corner    Setup (ps)     Hold (ps)
==============  =============  =============
func, SS        +4.8           -17.8
func, FF        +511.5         -114.6
shift, SS       +268.9         +15.3
shift, FF       +742.3         -18.8
==============  =============  =============

The functional misses are the slice's own hold misses above. The shift miss
at FF runs from the top's ``fill_rsp_valid[1]`` register into ``u_slice1``'s
``fill_valid_q``, a top-to-slice path of the kind that the slice's clock
entry wire delays (run r14).

Revision B0
-----------

``make b0`` ran in this folder twice: once started by hand beside the scan
step, and again as the run's own step, which redid the slice round; the
first was stopped in its top round. The figures are the run's own step's
(1,589 s).

==========  ===================  ===================  =======================
Level       Setup at 1.20 ns     Hold                 Cells touched
==========  ===================  ===================  =======================
rop_slice   -45.2 to -11.8 ps    -114.6 ps (A0's)     946 of 91,161 (1.04%)
jasper_rop  -43.8 to +5.4 ps     +4.2 ps              99 of 32,454 (0.31%)
==========  ===================  ===================  =======================

The slice's round swapped 938 cells to LVT and stopped at -11.8 ps on three
endpoints whose paths had no RVT cell left; the round does not use SLVT,
which B0 may add up to 25% of the cells. The top met 1.20 ns with 99 swaps.

B0 sign-off ran with ``signoff/rop_slice_b0.toml`` and
``signoff/jasper_rop_b0.toml`` side by side. The top met setup and hold at
1.20 ns at every corner and every slew limit; its clock slew at TT stays as
in A0. The slice missed setup by 11.8 ps at SS on two endpoints
(``color_word[74]_reg`` to ``u_color.destination_inverse_2[66]_reg``) and
kept A0's hold and slews. Both power checks failed and left the drop
unmeasured::

    FAIL  power        3 of 4 items passed, 383 s
            fail period/clk_core: the workload test=workload runs clk_core at 1.25 ns, and the mode func signs it off at 1.2 ns; pass the bench that period in power.workload

Both B0 configurations now run the workload with ``+period_ns=1.2``; with
that, ``--only power,ir`` on the r15 B0 top passed both checks, with the
slices' power not yet counted, since the top takes a block's power from that
block's own report and the B0 slice's ran beside it. ``make signoff`` now
signs off the B0 slice before the B0 top. The pending list in the run's
checkout had no B0 rows, so both B0 verdicts read FAIL::

    SIGNOFF FAIL rop_slice_b0 (not signed off): 23 passed; failed: power, ir, slack, clocks, electrical

In the B0 slice's run ``frozen`` passed with 946 cells resized and none
added, removed, moved or rerouted, the goals passed (period 1.20 ns, 1.04%
of the placed cells touched), and LVS and DRC passed with the SRAM Vt cells
that the hold swaps placed.

Hand-off
--------

``make handoff`` passed (280 s) and wrote 36 files into ``build/handoff/``:
both levels' databases, GDS, netlists and SPEF of both revisions, the slice
abstract and its three views of each revision, the top's abstract and its
three views of each revision, the constraints, the pin order and ``eco/``.

The B0 top read::

    SIGNOFF FAIL jasper_rop_b0 (not signed off): 26 passed; failed: power, ir, clocks, levels

with setup, hold and every slew limit met at 1.20 ns, ``frozen`` (99 cells
resized, nothing rerouted), goals, DRC and LVS passing.

Summary
-------

The run's own summary line::

    signoff: 9 passed, 10 failed: flat_func_ff flat_func_ff_b0 flat_func_ss flat_func_ss_b0 flat_shift_ff signoff_slice_b0 signoff_top signoff_top_b0 targets targets_b0

The targets failed on the top's utilization (34.1% against 55%) and, for B0,
on the missing drop figure of the B0 slice (the power row above). Reset
simulation, scan shift through every chain at both levels, flat timing in
shift mode at SS, the builds and the hand-off views passed.
