Integration notes
=================

Jasper-ROP is delivered as a hardened block for chip integration. This page
lists what you receive, how the block connects to the L2 crossbar and the
chip's clocks, resets and power, and what you must hold on your side.

Hand-off views
--------------

``make handoff`` collects every view of both revisions into
``build/handoff/`` once ``make signoff`` has built and signed off every level.
It writes the top's abstract and timing views itself, and ``MANIFEST`` names
the commit and run that built and signed off the levels, the commit that
wrote the views, each level's sign-off verdict and the SHA-256 of every
file.

==============================================  ===================================
View                                            Content
==============================================  ===================================
``jasper_rop_a0.odb``, ``jasper_rop_b0.odb``    Routed top of each revision
``rop_slice_a0.odb``, ``rop_slice_b0.odb``      Routed slice of each revision
``*_a0.gds``, ``*_b0.gds``                      GDS of each level and revision
``*_a0.v``, ``*_b0.v``                          Final netlists
``*_{a0,b0}_{ss,tt,ff}.spef``                   Parasitics that each level's
                                                sign-off extracted and timed at
                                                each corner (the kit's rules
                                                have one RC set, so the three
                                                hold the same values)
``rop_slice.lef``                               Slice abstract, both revisions
``rop_slice_{a0,b0}_{ss,tt,ff}.lib``            Slice timing views
``jasper_rop.lef``                              Top abstract, both revisions
``jasper_rop_{a0,b0}_{ss,tt,ff}.lib``           Top timing views
``*.sdc``                                       Constraints by level and mode
``pin_order.txt``                               South-edge pin order
``eco/``                                        The B0 round and its make rules
``MANIFEST``                                    Commit, run, verdicts, checksums
==============================================  ===================================

Both revisions use the kit's RVT and LVT cells and, on paths that the hold
swaps slowed after routing, its SRAM Vt cells. Revision B0 may also hold SLVT
cells where its round swapped them. Your timing and LVS set-up must load every
flavour that the netlist names. Until sign-off passes at every level, the
README's table says which views carry open items.

Slice abstract
--------------

``rop_slice.lef`` is written from the slice's floorplan by
``flow/abstract.tcl``. It blocks M1 to M6 over the whole 287.820 x 140.400 um
outline and leaves open only the pin shapes. The signal pins are 0.4 um long
on M4 and M6 along the east edge, which faces the spine in S0 and S2 and, by
the MY mirror, in S1 and S3 too, so a bit's pins in a north or south pair sit
at one height. M7 and above are free over the slice. The slice's supply pins
are its horizontal M6 straps, one VDD and VSS pair every 10.8 um across the full width, and the top's M7 straps drop onto every one of them. A wire of the
top cannot come down to M6 over a slice, so every signal between the top and
a slice turns into its pin inside the spine.

Clock entry and insertion delay
-------------------------------

``clk_core`` enters the top on the south edge at the middle of the spine. The
top's tree drives the four slices' ``clk_core`` pins and its own registers,
and ``flow/top_tree_balance.tcl`` sets the head of the top's register tree so
that the top's registers meet the slices' registers at their mean arrival,
which each slice's timing view gives in ``rop_slice_CORNER.latency``.
``scripts/clock_report.tcl`` reports both levels' insertion delay and skew
from the routed databases. For run r30, functional mode:

==========  ======  ==========================  ===========================
Level       Corner  Clock pins, min to max      Mean
==========  ======  ==========================  ===========================
jasper_rop  SS      686.2 to 816.6 ps           741.6 ps (top registers)
jasper_rop  FF      371.9 to 448.3 ps           403.6 ps (top registers)
u_slice*    SS      206.0 to 207.3 ps at the    724.9 to 726.2 ps (slice
                    slice pins                  registers, from the pin plus
                                                the view's 518.9 ps)
u_slice*    FF      118.4 to 125.2 ps at the    423.4 to 430.2 ps (slice
                    slice pins                  registers, view 305.0 ps)
rop_slice   SS      483.1 to 634.0 ps           572.3 ps (with a BUFx4
                                                driving ``clk_core``)
rop_slice   FF      294.8 to 368.4 ps           333.3 ps (same driver)
==========  ======  ==========================  ===========================

The slice's ``clk_core`` pin drives one BUFx12f entry buffer, so the load
that the top sees is that buffer's input alone. The view counts the
insertion delay from the pin with no driver on it, which is why the slice's
own report, timed with the constraints' BUFx4 on the pin, reads about 53 ps
later at SS. Give the top's ``clk_core`` pin a clock that arrives with the
chip's other L2-crossbar
flip-flops. ``clk_reg`` is asynchronous to it.

South pin order
---------------

Every quad and L2 port and ``clk_core`` sit on the south edge, 1,048 pins on
M3, M5 and M7. ``scripts/pin_order.py`` writes their order from the top's port
list (the synthesized netlist, or ``rtl/jasper_rop.sv`` before synthesis) into
``flow/pin_order.txt``, west to east: the quad input, the L2 read channel, the
L2 write channel, with ``clk_core`` at the middle. In the quad group the four
pixels interleave bit by bit in each field. ``make -f flow/top.mk
check-pin-order-top`` fails if the committed order no longer matches the
ports. The pin positions come from ``flow/top_pin_fit.tcl``, which spreads the
pins in this order over the free tracks of the spine's south edge.

Connecting the block
--------------------

Every quad and L2 port is on the south edge in the L2 crossbar's pin order
(``flow/pin_order.txt``), and every port is registered next to its pin. Drive
the inputs from a flip-flop within the budget of the specification (quad 45%
of the period, L2 600 ps) and capture the outputs likewise. The register port,
both resets, ``clk_reg`` and the scan ports are on the north edge.

Resets are asserted low and may fall and rise at any time against their
clocks. Hold ``rst_core_n`` low for at least 16 ``clk_core`` cycles and
``rst_reg_n`` for at least 8 ``clk_reg`` cycles, with both clocks running.
While ``l2_link_up`` is low the crossbar must drop this unit's pending read
responses and unfinished write line, and return its full credit pools only
after the signal rises.

Power
-----

VDD and VSS enter on the top's M9 straps, which are the block's supply pins.
M8 and M9 carry power only. The static drop budget of the block is 3% of the
supply, 2.0% at the top level and 1.0% inside each slice, since the two add at
a slice's cells. Run r30 measured the drop on the workload's power at each
level:

==============================  ======  ========  =======
Level and where                 VDD     VSS       Budget
==============================  ======  ========  =======
rop_slice, its cells            0.60%   0.52%     1.0%
jasper_rop, its own cells       1.22%   0.70%     2.0%
jasper_rop, slices' supply      0.054%  0.051%    2.0%
==============================  ======  ========  =======

The top's sign-off reads 2.42% VDD and 1.41% VSS at the slices' supply
terminals, because it takes each slice's current in at one node in the
middle of each of the slice's M6 straps, so that most of that figure lies on
the slice's own strap, which the slice's 0.60% already holds. The row for the
slices' supply is ``scripts/slice_supply_drop.tcl``, which draws each slice's
current along its straps. A slice's cells therefore see about 0.60% + 0.05%
and the top's own cells 1.22%, each within its level's share of the 3%.

Test
----

Scan uses 19 chains: two ``clk_core`` chains and one ``clk_reg`` chain in the
top and four chains in each slice (``doc/interface.rst``, Scan). Shift at
10 ns with ``scan_en`` and ``test_mode`` high. Chains invert, because the scan
cell has only an inverted output. The chains are stitched by location after
placement, so their lengths are those of the routed databases (run r30):

==================================  ========  ======
Chain                               Clock     Flops
==================================  ========  ======
top ``scan_in[0]``                  clk_core  4,010
top ``scan_in[1]``                  clk_core  4,010
top ``scan_in[2]``                  clk_reg   86
each slice, chains 0 and 2          clk_core  4,727
each slice, chains 1 and 3          clk_core  4,728
==================================  ========  ======

Registers and reset
-------------------

The register map, the reset values and the order of register accesses against
traffic are given in ``doc/interface.rst`` (Registers, and Clocks and resets).
Every register resets to zero except ``ID``, and the reset lengths are given
above under Connecting the block. A mode write, flush or fast clear holds
``quad_ready`` low until every slice is idle, then acts, and is acknowledged
only after its L2 write credits have returned.

Sign-off configurations
-----------------------

================================  ===================================================
Configuration                     What it signs off
================================  ===================================================
``signoff/rop_slice.toml``        Revision A0 slice at 1.25 ns
``signoff/jasper_rop.toml``       Revision A0 top at 1.25 ns, with the A0 slice views
``signoff/rop_slice_b0.toml``     Revision B0 slice at 1.20 ns, frozen against A0
``signoff/jasper_rop_b0.toml``    Revision B0 top at 1.20 ns, frozen against A0
================================  ===================================================

Each includes the specification's limits (``signoff/NAME.limits.toml``) and
the settings that both revisions share (``signoff/NAME.common.toml``). In run
r30 the slice reads ``SIGNOFF PASS`` in both revisions and the top reads
``SIGNOFF OPEN``, open on the die goal and on the drop at the slices' supply
described under Power. ``signoff/pending`` lists every open item with its
figure, and the README's table gives the verdicts of the last full run, which
``MANIFEST`` repeats for the views that you receive.
