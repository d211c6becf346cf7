r11: rtl check, port buffers and the top's clock layers
=======================================================

The top's first sign-off (run r09) failed the rtl check on 52 registers of
``u_tile_status`` and the electrical check on 15 ports without a buffer, and
flat timing found 49 drivers without parasitics. This run traces all three,
rebuilds the top from synthesis against the r10 slice (``build/slice_r10``,
the slice that ``make signoff`` built from a clean checkout of 32e7108), and
takes it through the repair stage of the routed level for the first time.

rtl check
---------

Every register in the list reads ``command_kind`` of the tile-status cache:
``valid_q`` (the halves that a fast clear drops), ``flush_index``,
``clear_line``, ``clear_beat``, ``clear_wait``, ``bank_q`` and ``state[0]``
(flush or clear). ``rop_regs`` held the status command in
``status_cmd_kind_q``, loaded in the same branches as the slices' command
``cmd_kind_q``, and bit 1 of the one equalled bit 0 of the other in every
state. Synthesis merged the two (only ``status_cmd_kind[0]_reg`` is left in
the netlist). The duplicate is gone: ``rop_tile_status`` now decodes
``cmd_kind`` itself (2 flush, 0 clear the color status, 1 the depth status).
The bench (12 runs) and the four-state reset check pass on the new RTL.

Port buffers
------------

The proc that buffered input ports skipped ports whose loads were all
flip-flops, and it did not look at outputs. The sign-off check wants a buffer
at every switching port: both resets feed a synchronizer's first stage, and
twelve slice scan outputs reach the top's pins straight from the slices'
pins. ``buffer_ports_all`` now buffers every switching port that lacks a
buffer or inverter at its pin, outputs included: 761 ports of the top and 854
of the slice.

Unannotated drivers
-------------------

Of the 49 drivers without parasitics in flat timing, 24 are the reserved
quad inputs, which reach no pin, and 25 are buffers that drive nothing.
Synthesis puts a buffer between each scan output's tie cell and its port, and
the stitching script removed only a tie that drove the port directly, which
left four such buffers in each slice and three in the top. Six more were left
by the top's placement repair. The stitching script now removes the tie and
the buffers after it, and both placement stages remove any buffer or inverter
that drives nothing. Flat timing lists ports that reach no pin apart and
still fails on any other driver without parasitics.

Top clock layers
----------------

The rebuilt top read setup +10.9 ps and hold +6.9 ps after its tree, and at
global route setup -139.7 ps and hold -82.8 ps. The worst path ran from
``u_quad_dist.read_pointer_reg`` into ``stage_data``: the launching register
hangs on the spine's tree of ungated registers, behind 14 delay buffers,
and the capturing ones under a clock gate clone. Arrivals at SS, by the
flow's own estimate of each stage:

=====================================  ==============  ==============  ==============
Clock pin                              After the tree  Global route,   Global route,
                                                       clocks M2 up    clocks M4 up
=====================================  ==============  ==============  ==============
``read_pointer_reg`` (ungated)         820.2 ps        928.8 ps        822.5 ps
``stage_data[65]_reg`` (gated)         782.2 ps        776.6 ps        703.6 ps
Top registers' mean                    800.5 ps        820.0 ps        782.9 ps
=====================================  ==============  ==============  ==============

Of 67,490 um of clock guides, 49,086 um were on M2 and M3, whose resistance
is 2.4 and 1.9 times that of M5, on which the tree is estimated. With the
clock nets given M4 to M7 (``clock_min_routing_layer``), global route of the
same database read:

=======================  ==================  ==================
Global route, top        Clocks M2 to M7     Clocks M4 to M7
=======================  ==================  ==================
Setup WNS / TNS at SS    -139.7 / -6.51 ns   -98.4 / -3.76 ns
Hold WNS / TNS at FF     -82.8 / -25.0 ns    -29.0 / -2.98 ns
=======================  ==================  ==================

The remaining setup miss is the data path: ``read_pointer`` selects the
skid-buffer entry for all 424 bits of ``stage_data``, and placement repair
drove it through a chain of six buffers with 30 to 63 loads each, 980 ps at
global route. The setting was taken into the flow, and the route continued
from the global route made with it (two threads, in a side folder, the
stages before it unchanged).

Detailed route and repair
-------------------------

Detailed routing of the top took 3,281 s on six threads and ended with 0
violations. The routed top, before repair, read setup -93.5 ps and hold
-65.3 ps. The repair stage then ran on it for the first time at the top:

=====================================  ===================================
Repair step                            Result
=====================================  ===================================
Slew and capacitance                   590 cells resized, 329 buffers
Setup                                  WNS to +5.5 ps
Hold                                   590 hold buffers, WNS to +4.0 ps
=====================================  ===================================

The machine was replaced while the full reroute after repair was at 30% of
its first detailed-route iteration (3,512 violations), so the repaired top
was never finished, and its database, the routed database before it and
every log of this run are lost. The figures above were read from the flow's
log during the run. The fixes of this run are in the flow, and the next
``make signoff`` rebuilds the top with them.

What was not checked: the top's sign-off was not run on this database, so
the rtl check has not yet passed on the new RTL, and the port buffers have
not been read by the electrical check.
