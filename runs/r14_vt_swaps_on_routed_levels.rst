r14: hold and setup by Vt swaps on the routed levels, and the B0 round
======================================================================

Run r13 left the slice with hold -17.6 ps at FF after the reroute that
follows repair, and revision B0 had not been started. These trials ran on
copies of the r12 and r13 databases in side folders, on two to eight threads,
and none of them is recorded in ``runs/signoff.csv``.

Delay cells with new wires for the touched nets
-----------------------------------------------

A stage after the reroute inserted hold delay cells with every placed cell
locked, destroyed the wires of the nets on the new cells, and routed again
with ``global_route -start_incremental`` and ``-end_incremental`` followed by
``detailed_route``. On the r13 slice::

    [INFO RSZ-0032] Inserted 407 hold buffers.
    new cells 556, nets to route 1101
    [INFO DRT-0267] cpu time = 00:31:10, elapsed time = 00:07:48, memory = 4400.12 (MB)
        Completing 40% with 1542234 violations.
        elapsed time = 00:03:54, memory = 22136.15 (MB).

The detailed router routed the whole slice again in its first pass instead of
the 1,101 nets, and it was stopped at 22 GB. Together with the 3,610 nets that
incremental global routing broke in run r08, this closes the way of adding
cells to a routed level here.

Nets without wires after the last setup pass
--------------------------------------------

Sign-off's LVS on the r13 slice (a GDS merged from its DEF for this test)
found 247 open nets, and the database itself has no wire on exactly those 247
nets. The r13 top has 65 such nets, the r12 slice none. The last step of the
routed repair, ``repair_timing -setup -sequence vt_swap``, did more than swap
Vt on the r13 slice::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0059] Removed 1 buffers.
    [INFO RSZ-0040] Inserted 7 buffers.
    [INFO RSZ-0051] Resized 10 up, 0 up match, 0 down, 46 VT

Every timing figure that run r13 gives for its rerouted databases therefore
rests on levels with unrouted nets, whose extraction has no wire for them.
The routed repair now swaps Vt with its own procedure, which only replaces
cells one by one (``setup_vt_swap`` in ``flow/common.tcl``), and stops on any
net without wires (``check_wires``, which fails on the r13 slice with "247
nets without wires").

Hold by Vt swaps
----------------

``hold_vt_swap`` slows the cells on the failing hold paths by one Vt step,
RVT to the kit's SRAM Vt and LVT to RVT, and takes a swap back when the cell's
output is left with less than 20 ps of setup slack. The footprint and the pin
shapes stay (the LEFs of the Vt flavours differ only in their implant
obstructions), so no wire changes. On the r13 slice, timed against its own
extraction:

===================================  ===========  ===========  =============
Step                                 Setup (ps)   Hold (ps)    Cells swapped
===================================  ===========  ===========  =============
r13 slice as routed                  +0.5         -17.6        \-
Hold swaps, flops left out           +0.5         -8.5         68
Hold swaps, launching flops too      +0.5         +0.1         118
===================================  ===========  ===========  =============

With the flops left out, the last misses were scan paths from one flop's
``QN`` straight into the next flop's ``SI``, where no other cell lies on the
path. A slower launching flop also needs more hold at its own inputs, so its
swap is taken back if its ``D``, ``SI`` or ``SE`` pin loses hold slack.

The same procedures ran as a round at 1.25 ns on the r13 slice
(``eco/b0_timing.tcl`` with ``CORE_PERIOD=1250``): setup +6.3 ps with 9 swaps,
hold +0.1 ps with 118, 127 cells touched. ``signoff run --only timing,lvs``
of that database failed LVS with the 247 opens of the r13 slice, the same as
the r13 slice without the round, so the SRAM Vt cells added no LVS fault.
The timing checks of that run did not finish before the folder was reused.

The B0 round
------------

At 1.20 ns the r13 slice read -49.5 ps of setup and the r13 top -48.6 ps.
One pass of ``repair_timing -sequence vt_swap`` on the slice reported +3.2 ps
with 291 swaps, but a fresh extraction read -10.5 ps, because repair
estimates the nets that it touches from placement. The round therefore
repeats its swaps against each new extraction; on the top two passes took
setup to +0.9 ps with 133 swaps (0.42% of its cells). Both trials used
``repair_timing``, before the own procedure replaced it.

The slice's clock entry
-----------------------

Flat timing of the r12 databases at FF failed hold by 44.1 ps from the top's
``slice_bus`` registers into the slices' input registers. The clock paths of
that pair, expanded (``report_checks -format full_clock_expanded``)::

      68.8   19.1   14.1 1433.0 ^ delaybuf_93_clk_core/Y (BUFx12f_ASAP7_75t_R)
      10.7   16.1   97.5 1530.5 ^ u_slice2/clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_R)

The net from the top's last clock buffer through the slice's ``clk_core``
pin to the slice's root buffer carries about 70 fF, and its wire takes about
95 ps at SS and at FF alike. The slice's timing views are written without a
driver on their ports, so they do not show this delay in the way that the
top's buffer sees it. The top balanced its registers to the views and
clocked ``slice_bus[218]_reg`` at 334.1 ps, while the slice's input register
was clocked at 549.7 ps. A clock buffer at the slice's ``clk_core`` pin,
ahead of its tree, would put that wire inside the slice's own latency. It is
not built yet; the flat check stays a listed miss.

Extraction rewrites the wires
-----------------------------

The B0 round on the r12 slice (setup -76.1 ps at 1.20 ns) passed ``frozen``
in ``signoff run signoff/rop_slice_b0.toml --only frozen,goals,timing,lvs``
but failed LVS::

    PASS  frozen       6 of 6 items passed, 199 s
    FAIL  lvs          6 of 7 items passed, 244 s
            fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 224.574 3.123 um, ...

The r13 slice fails the same item with 20 shapes at many of the same places,
and the r12 slice's own DEF, merged in the same way with the SRAM Vt cells'
LEF and GDS added, passes LVS. The r12 slice's DEF holds 156,181 ``RECT``
statements; the DEF of the B0 round and that of r13 hold 1,183. Reading the
r12 database, writing a DEF, extracting and writing a DEF again gives the
same: 156,181 before and 1,183 after the extraction. OpenRCX rewrites the
wires of the database that it reads, and a database saved after an
extraction in the same session (the routed repair since run r13, and the B0
round) leads to a DEF whose GDS lacks those M2 shapes. The extraction now
runs in a session of its own on a copy of the database
(``read_routed_parasitics`` in ``flow/common.tcl``).

On that B0 database the own setup swaps took the r12 slice from -76.1 ps to
+5.0 ps against a fresh extraction with 672 cells, and the hold swaps from
-10.3 ps to 0.0 ps with 111 cells, 783 cells in all (0.86%). The rest of
that sign-off run:

==============  ==================================================================
Check           Result
==============  ==================================================================
frozen          passes: 783 cells resized, none added, removed or moved; 61,244
                nets counted as rerouted, the wires that the extraction rewrote
slack           setup met at every corner (+5.0 ps at SS); hold -4.2 ps at FF on
                one endpoint
clocks          clock slew at TT 171.2 ps, 49 pins over, as in A0
electrical      24 slews over 320 ps at SS, worst 434 ps, as in A0
goals           period 1.20 ns passes; the share of touched cells needs the
                placement check's cell count, which ``--only`` left out
==============  ==================================================================

The hold swaps stopped at 0.0 ps in the flow's timing, 4.2 ps above what
sign-off read, so both swap loops now run until their own extraction shows
5 ps.

What was not checked
--------------------

DRC was not run on a level with SRAM Vt cells. The B0 configurations were
read by ``signoff validate`` only.
