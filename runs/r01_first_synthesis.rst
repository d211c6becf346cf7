r01: first synthesis of both levels
===================================

Yosys with ``read_slang``, flops mapped to ``DFFHQNx1`` for the scan swap, ABC
against LVT and RVT at SS for 1.25 ns (``make synth-slice``, ``make
synth-top``). ``HAZARD_ENTRIES`` is at its planned 32.

============  =========  ===========  ===========  ===================
Level         Cells      Flip-flops   Cell area    Planned cells
============  =========  ===========  ===========  ===================
rop_slice     73,851     18,910       11,260 um2   27,000 (limit 54,000)
jasper_rop    24,619     8,107        3,895 um2    13,000 (limit 26,000)
============  =========  ===========  ===========  ===================

The slice is 2.7 times its estimate. Most of the difference is storage that
the function needs and the estimate left out. The 20-quad input FIFO, sized
for traffic in tile order (design review case 15), is about 16,300 cells, the
pointer and flag array about 7,700 and the FP16 datapath 33,600. The top
registers every slice port on its side as well, which the estimate did not
count. Nothing was cut or padded. The sign-off size bar (1.5 times the
limit's cells, buffers aside) is met at both levels.

``HAZARD_ENTRIES`` stays at 32. Its range of 24 to 48 moves the slice by about
1,500 cells either way, far less than the distance to the estimate, and 32 is
the planned value.
