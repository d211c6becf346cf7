r04: jasper_rop placed at 1.25 ns
=================================

``make place-top`` on the synthesized top (24,619 cells, the slices as black
boxes) with the slice's abstract and its SS, TT and FF timing views from r03.
The pin fit came first: 1,048 south pins on 1,269 slots of M3, M5 and M7 at
two tracks a pin across a 42.0 um spine (doc/floorplan.rst). The die was
583.1 x 272.2 um (2.14:1), set by the measured slice outline (268.38 x
131.22 um) and a spine whose width the top's cell area decides.

The first placement read WNS -8,824 ps. The SDC gave ``scan_en`` and
``test_mode`` an input delay of 40% of 20 ns against ``clk_reg`` as well as
against ``clk_core``, and the crossing bound of 1.25 ns then judged the 8 ns
arrival. With that removed the second run read -980.8 ps::

    scan_en (in)                       500.0
    ... 31 slew buffers along the spine ...
    status_write_data[246]_reg/SE     2117.3   required 1136.5   slack -980.8

Repair had strung slew buffers across the spine because the top flow had no
scan enable tree by location, which the slice flow builds. The fix added that
stage (``3_3_enable``, 8,164 loads under 569 buffers) and holds ``scan_en``
and ``test_mode`` low by case analysis in the functional SDC, since they are
static in functional use and the shift mode times them at 10 ns. Their slice
pins were otherwise timed into each slice's own enable tree (-335 ps at
``u_slice2/scan_en``).

A last run took the slice's final outline (272.268 x 133.110 um, run r03)
and its new views. The die became 593.3 x 275.9 um (2.15:1) with a spine of
44.4 um, and the 1,048 south pins sit on 1,345 slots.

==========================  ============  ============  ===========  ==========
Figure                      First run     Second run    Third run    Final run
==========================  ============  ============  ===========  ==========
Setup WNS at SS (ps)        -8,823.9      -980.8        -3.1         -0.2
Setup TNS at SS (ps)        -74,432,777   -4,040,683    -3.1         -0.4
Hold WNS at FF (ps)         -10.5         \-            -8.6         -6.2
Spine utilization           55.1%         55.1%         55.1%        51.6%
==========================  ============  ============  ===========  ==========

The worst paths left are the tile index multiply in the distributor
(``pitch[5]_reg`` to ``u_quad_dist.product_low[15]_reg``, -0.2 ps) and the
evict queue's read pointer into ``l2_wr_data`` (-0.1 ps). The spine width
formula now leaves it at 51.6% against a target of 55%, so the spine is to be
narrowed before the outline is fixed. The top's chains hold 4,010, 4,011 and
86 flops. Still open from this run: slew on the nets held by case
analysis (``test_mode`` at 905 ps and the upper levels of the scan enable
tree at up to 671 ps, against 320 ps), which repair does not see on a
constant net; and the static drop, which is only estimated from planning
power (slice pins 1.7 to 1.9% on VDD).
