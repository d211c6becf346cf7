r03: rop_slice placed at 1.25 ns
================================

``make place-slice``: outline from the synthesized area, SRAMs as two facing
pairs, scan swap, grid, pins on the east edge, timing-driven global placement,
four chains stitched by location, a placed ``scan_en`` tree, repair and
detailed placement, with SS and FF loaded.

The outline is derived by ``flow/slice_outline.py`` from the synthesized
area: 11,260 um2 of cells, 1,379 um2 of scan growth (18,910 flops at
0.0729 um2 each), about 178 um2 of taps and 5,618 um2 of SRAMs, 18,435 um2 in
all, give a core of 34,782 um2 at 53%. At an aspect of 2.1 the die is
272.268 x 133.110 um. An earlier run of the same RTL on a smaller outline
(268.38 x 131.22 um) read 55.2%, and the outline was derived again. Placed
utilization is 53.6%. No SLVT cell is used (3,850 LVT, the rest RVT). The
chains hold 4,727 or 4,728 flops each.

The worst path runs from the head position of the input FIFO through the
hazard compare against all 32 entries, the OR reduction and the issue enable
into ``quad_ready``::

    key_position[14]_reg/QN (SDFHx1)      82.0
    ... 32-entry compare and OR ...      674.8
    quad_ready_reg/D                    1153.7   required 1152.3   slack -1.4

That was the earlier run. On the final outline the eight failing endpoints
are ``scan_en`` into scan-enable pins through its five-level tree (-1.7 ps),
because ``scan_en`` gets the same half-period budget as every other slice
port. Placement had first buffered its 19,500 loads as one long net (-443 ps
after repair); ``scripts/scan_enable.py`` now builds the tree by location
before repair. The worst functional path, ``u_tags.state`` through the
sequencer to ``u_tags.evict_expanded``, meets by 11 ps. Hold at FF reads
-6.9 ps, on inputs with a minimum delay of 0 against the 8 ps uncertainty,
and is repaired after the tree. At 1.20 ns (B0) the same placement reads
-38.6 ps before any repair.

=====================  ======
Figure                 Value
=====================  ======
WNS (ps)               -1.7
TNS (ps)               -9.4
Hold WNS at FF (ps)    -6.9
Utilization            53.6%
SLVT share             0%
=====================  ======
