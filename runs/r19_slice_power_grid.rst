r19: the slice's own power grid
===============================

The slice used the platform's grid recipe, M5 straps of 0.12 um and M6 straps
of 0.288 um, both at a 5.4 um pitch, which takes 8.5% of the M5 tracks and
16.2% of the M6 tracks. The clock tree is to be routed on M5 and M6 with
doubled spacing. The r15 sign-off read 0.82% static drop on VDD and 0.69% on
VSS against the slice's 1.0%, and the worst point on both nets was a clock
buffer (``clkbuf_5_18_0_clk_core``, 32 uA) at the first row end east of
``u_color_bank1``. Rows stop 2 um from a bank, and the nearest VDD strap was
4.9 um along that rail, fed from one side only. The drop of the slice is set
by such rail ends, not by the strap pitch over the open logic.

Fix
---

``flow/slice_pdn.tcl`` replaces the recipe, with its straps in
``flow/slice_settings.tcl``. Minimum-width M5 straps at a 2.7 um pitch bound
every rail end by 2.7 um, and the M6 straps go to a 10.8 um pitch. Each bank
gets four pairs of 0.12 um M5 straps of its own, clear of the edges of its M4
supply pins, so pdngen places every via (the recipe's grid warned 109 times
with PDN-0110 where a strap straddled ``u_depth_bank0``'s edge). The
derivation and the resulting grid are in the floorplan description, section
Power grid. ``make -f flow/slice.mk ir`` is new and estimates the drop of the
placed slice.

``flow/slice.mk`` set ``PDN_TCL`` after including ``flow/common.mk``, whose
grid stage lists it as an input when the rule is read, so the grid's stamp
never held the grid script and a change to it did not run the stage again.
It is now set before the include.

The slice was built from the r15 synthesis and scan databases to placement
on three threads. The grid stage::

    slice_pdn: bank cells fakeram_256x128
    check_power_grid VDD is clean
    check_power_grid VSS is clean

Measurement
-----------

``flow/slice_ir.tcl`` gives the layers the kit's resistance (its RC table per
um of a minimum-width wire), feeds each net over the M6 pins, as sign-off does,
and loads each instance with its power from the r15 sign-off power report, by
name, with 2.0 mW planned power added to each bank. On the routed r15 slice,
with its own grid, this gives 0.82% on VDD, the sign-off figure. The script
reads no Liberty. With the TT Liberty loaded, the same database and powers
read 26.8% on VDD, the nets being fed near a single point of the pins. That
was not explained further.

Each candidate grid was drawn on the routed r15 slice in place of its own
(pdngen on the r15 cells and clock tree, signal wires ignored) and solved
the same way:

=======================================  ==============  ==========
M5 core straps, M6 straps                VDD, VSS        Note
=======================================  ==============  ==========
0.12 at 5.4, 0.288 at 5.4 (r15)          0.82%, 0.69%    sign-off
0.12 at 10.8, 0.288 at 10.8              1.72%, 1.32%
0.12 at 5.4, 0.288 at 10.8               0.85%, 0.71%
0.024 at 5.4, 0.288 at 10.8              1.10%, 0.93%
0.024 at 4.32, 0.288 at 10.8             0.70%, 0.62%
0.024 at 2.7, 0.288 at 21.6              0.85%, 0.84%
0.024 at 2.7, 0.288 at 10.8              0.64%, 0.52%    chosen
=======================================  ==============  ==========

The bank straps differed a little between these trials, and no bank was the
worst point in any of them. At 4.32 um the measured figure passes only
because no heavy buffer happens to sit at a long rail end. The bound for the
chosen grid is 6.8 mV (0.97%), and the placed and routed r15 cells read
4.46 mV (0.64%).

Results
-------

========================  ===================  ===================
Figure                    r15 (platform grid)  r19 (slice grid)
========================  ===================  ===================
Drop at placement         0.13%, 0.12%         0.17%, 0.17%
Drop on the r15 cells     0.82%, 0.69%         0.64%, 0.52%
M5 tracks, above banks    504 (8.5%)           212 (3.6%)
M5 tracks, across banks   504 (8.5%)           296 (5.0%)
M6 tracks                 344 (16.2%)          169 (7.9%)
Placed WNS at SS          -0.4 ps              +6.7 ps
Placed hold at FF         +9.9 ps              -0.9 ps
Utilization               48.2%                48.2%
Pins on M4, M6            722, 456             538, 640
========================  ===================  ===================

Drops are VDD, then VSS. At placement the clock tree is missing, 26.6 of the
32.8 mW are loaded and the worst point is a bank, which the slice grid feeds
over half as many M6 crossings (1.20 against 0.89 mV). The placed report::

    worst slack max 6.7
    worst slack min -0.9
    utilization 48.2% of a 38872.6 um2 core (cells, taps and macros)

The hold miss is ``rst_n`` to ``reset_q_reg`` at ideal clocks, a port path;
placement repairs no hold. The pins moved because the via stacks of the thin
straps leave an M4 patch at every rail, and the pin script keeps M4 pins off
every track level with an M4 supply shape. The M4 slots on the east edge went
from 1,418 to 818.

``make -f flow/slice.mk check`` passed on the placed slice (outline,
utilization, macros, keep-outs, pins, routing layers, scan chains).
``flow/slice_ir.tcl`` was seen to fail once with the limit set to 0.1%, and
once with a power report of three lines::

    slice_ir: VDD drops 1.20 mV (0.17% of 0.70 V) at u_depth_bank1.u_macro at (66.1400, 44.0640)
    slice_ir: VDD is over the slice's 0.1% budget

    Error: slice_ir.tcl, 63 ../bogus.tsv names only 2 of 80441 instances

Not checked
-----------

* The sign-off ``ir`` check, which needs the routed slice. Neither the clock
  tree nor routing was run with this grid.
* Design rules of the thin straps and their single-cut via stacks. The
  detailed router and its checker never ran on this grid.
* Current density. A V5 cut on a thin strap carries up to 76 uA in the
  densest square, and sign-off does not judge it.
* The top, whose slice abstract changes with the moved pins, was not built
  again.

Taken into the flow
-------------------

The flow takes the second row of the candidates above, M5 straps of 0.12 um
at 5.4 um and M6 straps at 10.8 um (0.85% and 0.71% on the r15 cells), with
this run's grid script and bank straps. The thin M5 straps read lower, but
they took 600 of the 1,418 M4 pin slots and put a single-cut via stack on
every rail crossing, on a slice whose detailed route is already slow (runs
r18 and r23), so they were left out until a routed trial shows their cost.
The chosen grid halves the M6 straps, where the clock nets run, and keeps
the M4 pin slots. It has not been placed or routed in this run.
