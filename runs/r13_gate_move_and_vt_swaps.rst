r13: clock gates at their registers, and Vt swaps after the reroute
===================================================================

Run r12 left the top with hold -75.0 ps at SS, 266 slews and port-register
skew over its limit, nearly all behind the quad distributor's four clock
gates, and both levels with the setup that the reroute after repair had cost.
This run tries the fixes on copies of the r12 databases, in a side folder,
with the stages before them unchanged.

Clock gates
-----------

After the tree of r12 each of the quad distributor's gates drove its
subtree's first buffer across the spine::

    clkbuf_0_u_quad_dist.clk_out/A        320.00  434.66 -114.66 (VIOLATED)
    u_quad_dist.u_gate_out.u_icg/GCLK     320.00  421.03 -101.03 (VIOLATED)

The tree splits a wide gate into clones, each placed at the middle of its
group of registers, but the gate itself stayed where placement had put it,
next to its enable logic. After routing these nets read up to 649 ps of slew,
and two scan neighbours under ``u_gate_entry0`` were 197 ps apart
(``entry0[138]`` to ``entry0[67]``, hold -75.0 ps at SS). ``flow/cts.tcl``
now moves each gate to the middle of the group that it keeps and takes its
test enable from the nearest leaf of the scan enable tree, as for the clones.

Vt swaps after the reroute
--------------------------

``flow/route_repair.tcl`` ends with ``repair_timing -setup -sequence
vt_swap`` against the extracted new routes. Only the cell's Vt changes, so the
footprint, the pins and every route stay as they are.

The top
-------

The top of r12 was taken from its placement through the tree, routing and
repair again with both fixes, against the r12 slice's views, on six threads:

======================  ==========================  ==========================
Stage                   r12                         r13
======================  ==========================  ==========================
Clock tree              +14.7, +7.8 ps; 4 gate      +15.3, +7.8 ps; no gate
                        outputs over 320 ps         output over 320 ps
Global route            -60.3 / -319, -22.2 ps      -55.3 / -596, -12.9 ps
Routed, before repair   -74.8, -96.6 ps             -86.4, -14.2 ps
After repair            +5.9, +4.2 ps               +5.9, +4.0 ps
Rerouted                -22.1, -75.0 ps             -26.8, -0.5 ps
After Vt swaps          (none)                      +0.7, -0.5 ps (12 swaps)
Final, flow report      -22.1, -75.0 ps             +1.4, -5.1 ps
======================  ==========================  ==========================

``signoff run --only slack,clocks,electrical`` of the r13 top (its own
output folder, not recorded)::

    SIGNOFF PARTIAL jasper_rop (not signed off): 0 passed; open: slack, clocks, electrical

=============  ==============================  ==============================
Check          r12 (sign-off run)              r13
=============  ==============================  ==============================
Setup          -22.1 ps at SS, 9 endpoints     met at every corner
Hold           -75.0 ps at SS (60), -19.2 ps   -5.1 ps at FF (3 endpoints,
               at FF (22)                      TNS -5.8 ps), met at SS and TT
Port skew      65.5 ps at SS, 26 over          passes
Clock slew TT  93.0 ps, 32 pins over           99.7 ps, 35 pins over
Data slew SS   266 pins, worst 649 ps          291 pins, worst 447 ps
=============  ==============================  ==============================

The remaining data slews are on nets that the repair fixed with 10% of margin
and the reroute lengthened, up to 40% over the limit, so the top's slew
margin is now 30% like the slice's.

The slice
---------

The same Vt-swap step was run on the r12 slice from its routed database. A
first try also raised the hold margin of the routed repair from 12 to 30 ps,
to cover the 22 ps that the reroute had cost. Hold repair then stopped at its
buffer limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
        final |       3 |      91 |            0 |    +5.6% |   9.460 |   0.000 | u_loop.extra_word[88]_reg/SI

with 5.6% more area and a worst hold slack of +9.5 ps, below the +12.0 ps that
the 12 ps margin had reached. The run was killed by the kernel for lack of
memory during the reroute, while three other runs shared the machine, and the
hold margin went back to 12 ps. The second try kept the 12 ps hold margin and
took the 30% slew margin and the Vt swaps:

=========================  ==========================  =======================
Step                       r12                         r13
=========================  ==========================  =======================
Slew repair                102 buffers on 79 nets      391 buffers on 281 nets
Setup, then hold repair    +15.2 ps, +12.0 ps          +15.2 ps, +12.0 ps
Rerouted                   -26.1 ps, -10.3 ps          -52.1 ps, -11.0 ps
After Vt swaps             (none)                      +0.5 ps, -11.0 ps
Final, flow report         -26.1 ps, -10.3 ps          +0.5 ps, -17.6 ps
=========================  ==========================  =======================

``signoff run --only slack,clocks,electrical`` of this slice (final stage run
in a side folder, not recorded):

=============  ==============================  ==============================
Check          r12 (sign-off run)              r13
=============  ==============================  ==============================
Setup          -26.1 ps at SS, 5 endpoints     met at every corner
Hold           -10.3 ps at FF (42), -6.0 ps    -17.6 ps at FF (52, TNS
               at SS (1)                       -177 ps), -2.3 ps at SS (1)
Data slew      14 pins at SS, worst 434 ps;    18 pins at SS, worst 402 ps;
               2 at TT and FF                  none at TT and FF
Clock slew TT  171.4 ps, 49 pins over          211.1 ps, 48 pins over
=============  ==============================  ==============================

Setup is closed by the Vt swaps. Hold is not: each full reroute moves the
skew between neighbouring gated registers and between the SRAMs and the
registers that feed them by some 20 ps either way, and this one left the
write data of ``u_color_bank0`` 17.6 ps short at FF. The clock slew at TT
moves with it, from 171.4 to 211.1 ps at the worst leaf pin. Hold needs either a
reroute that keeps the clock nets as repaired or a last hold pass whose delay
cells are routed without touching the rest, and neither is in the flow yet.

The gate move in the slice
--------------------------

A clean ``make signoff`` of dfe19a0, which has every fix above, started at the
end of this run. It was in the slice's routed repair when this record was
written, and the end of the session stops it there. With the gates moved,
its slice read:

=========================  ==========================  ==========================
Stage                      r12                         dfe19a0
=========================  ==========================  ==========================
Clock tree                 +13.2, +5.3 ps              +6.3, +5.3 ps
Global route               -91.4 / -7,420, -81.4 /     -86.2 / -4,859, -43.8 /
                           -6,970 ps                   -3,072 ps
Routed, before repair      -74.2, -67.8 ps             -72.8, -44.1 ps
=========================  ==========================  ==========================

What was not checked
--------------------

Neither level of r13 was taken through LVS, DRC or the full sign-off, and
neither was recorded in ``runs/signoff.csv``. The r13 top still has the r12
slice abstract, whose open edge strips the top's LVS shorts came from. The
figures come from the flow's reports and the partial sign-off runs above.
The top was built against the r12 slice, not against the r13 slice.
