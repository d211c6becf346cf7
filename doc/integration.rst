Integration notes
=================

Jasper-ROP is delivered as a hardened block for chip integration. This page
lists what you receive, how the block connects to the L2 crossbar and the
chip's clocks, resets and power, and what you must hold on your side.

Hand-off views
--------------

``make handoff`` collects every view of both revisions into
``build/handoff/`` once ``make signoff`` (or the A0 flow and ``make b0``) has
built them. It writes the top's abstract and timing views itself.

==============================================  ===================================
View                                            Content
==============================================  ===================================
``jasper_rop_a0.odb``, ``jasper_rop_b0.odb``    Routed top of each revision
``rop_slice_a0.odb``, ``rop_slice_b0.odb``      Routed slice of each revision
``*_a0.gds``, ``*_b0.gds``                      GDS of each level and revision
``*_a0.v``, ``*_b0.v``                          Final netlists
``*_a0.spef``, ``*_b0.spef``                    Extracted parasitics (one RC set
                                                serves every corner)
``rop_slice.lef``                               Slice abstract, both revisions
``rop_slice_{a0,b0}_{ss,tt,ff}.lib``            Slice timing views
``jasper_rop.lef``                              Top abstract, both revisions
``jasper_rop_{a0,b0}_{ss,tt,ff}.lib``           Top timing views
``*.sdc``                                       Constraints by level and mode
``pin_order.txt``                               South-edge pin order
``eco/``                                        The B0 round and its make rules
==============================================  ===================================

The slice abstract blocks M1 to M6 over the slice's whole outline and leaves
only its pin shapes open, so the top crosses a slice on M7 alone. Both
revisions use the kit's RVT and LVT cells and, on paths that the hold swaps
slowed after routing, its SRAM Vt cells, so your timing and LVS set-up must
load all three flavours. Until sign-off passes at every level, the README's
table says which views carry open items.

Connecting the block
--------------------

Every quad and L2 port is on the south edge in the L2 crossbar's pin order
(``flow/pin_order.txt``), and every port is registered next to its pin. Drive
the inputs from a flip-flop within the budget of the specification (quad 45%
of the period, L2 600 ps) and capture the outputs likewise. The register port,
both resets, ``clk_reg`` and the scan ports are on the north edge.

``clk_core`` enters on the south edge at the middle of the spine. The block's
own tree balances its spine registers to the slices, so give the pin a clock
that arrives with the chip's other L2-crossbar flip-flops. ``clk_reg`` is
asynchronous to it.

Resets are asserted low and may fall and rise at any time against their
clocks. Hold ``rst_core_n`` low for at least 16 ``clk_core`` cycles and
``rst_reg_n`` for at least 8 ``clk_reg`` cycles, with both clocks running.
While ``l2_link_up`` is low the crossbar must drop this unit's pending read
responses and unfinished write line, and return its full credit pools only
after the signal rises.

Power
-----

VDD and VSS enter on the top's M9 straps. M8 and M9 carry power only. The
static drop budget of the block is 3% of the supply, 2.0% at the top level and
1.0% inside each slice.

Test
----

Scan uses 19 chains: two ``clk_core`` chains and one ``clk_reg`` chain in the
top and four chains in each slice. Shift at 10 ns with ``scan_en`` and
``test_mode`` high. Chains invert, because the scan cell has only an inverted
output.
