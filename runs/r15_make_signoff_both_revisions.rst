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
