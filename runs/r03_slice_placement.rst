r03: rop_slice placed at 1.25 ns
================================

``make place-slice``: outline from the synthesized area, SRAMs as two facing
pairs, scan swap, grid, pins on the east edge, timing-driven global placement,
four chains stitched by location, a placed ``scan_en`` tree, repair and
detailed placement, with SS and FF loaded.

The die is 268.38 x 131.22 um (33,783 um2 of core). Utilization is 55.2%
against a target of 53%, so the outline is to be derived again before RTL
freeze. No SLVT cell is used (3,856 LVT, 76,182 RVT). The chains hold 4,727
or 4,728 flops each.

The worst path runs from the head position of the input FIFO through the
hazard compare against all 32 entries, the OR reduction and the issue enable
into ``quad_ready``::

    key_position[14]_reg/QN (SDFHx1)      82.0
    ... 32-entry compare and OR ...      674.8
    quad_ready_reg/D                    1153.7   required 1152.3   slack -1.4

The architecture fixes that compare to one cycle, so the remaining 1.4 ps is
left to the clock tree stage and repair after it. Hold at FF reads -6.7 ps
with ideal clocks and is repaired after the tree.

=====================  ======
Figure                 Value
=====================  ======
WNS (ps)               -1.4
TNS (ps)               -1.4
Hold WNS at FF (ps)    -6.7
Utilization            55.2%
SLVT share             0%
=====================  ======
