Jasper-ROP specification
========================

Jasper-ROP is the render output unit that sits behind the GPU's L2 crossbar.
The GPU has twelve of them. Each takes one 2x2 quad per cycle, tests depth and
stencil for every one of its 4x MSAA samples, blends FP16 color into a
compressed tile cache, and moves tiles to and from the L2. It is built on ASAP7
as one top level, ``jasper_rop``, holding four copies of one hardened
partition, ``rop_slice``.

Revision A0 closes at 800 MHz (1.25 ns). Revision B0 reaches 833 MHz
(1.20 ns) by a timing ECO on the routed A0 database, which may resize cells,
swap Vt, add or remove buffers and move cells, touching at most 4% of each
level's instances. Both databases are delivered.

Everything seen at the ports and registers, with the arithmetic, the L2 layout
and the ordering rules, is in :doc:`interface`. The slice's pipeline is in
:doc:`slice`, the top's units in :doc:`top`, the floorplan in
:doc:`floorplan`, and the flow in :doc:`flow`.

Function
--------

A quad carries four FP16 RGBA colors, four D24S8 values, 16 bits of coverage
and its position. The top's distributor sends each quad to a slice by a
screen-tile interleave, so every tile lives in exactly one slice. A slice
merges alpha-to-coverage into the coverage, holds the quad while an earlier
quad on the same position is in flight, tests depth and stencil for the four
samples of each pixel, and blends the surviving samples into the color tile
cache.

Color is held compressed. A pixel word of 128 bits holds two FP16 colors, and
four pointer bits select a color for each sample, so a pixel edge costs no
extra storage. A pixel whose samples need three or four colors is expanded
into a second word in the tile's expansion slot. Only expanded pixels cost a
second read and write. The pointers and expanded flags of every resident tile
are flip-flops beside the tags, 2,560 bits a slice.

A tile-status cache in the top holds two bits a tile (cleared, compressed or
expanded), so a fast clear writes only the status surface and a fill of a
cleared tile reads nothing from L2.

The top's arbiter merges the slices' fills and evictions onto one 256-bit
credit-based L2 read channel and one write channel. A register port on its own
clock sets the modes and starts flush and fast clear.

Units
-----

===================  ==========================================================
Unit                 Job
===================  ==========================================================
``rop_quad_dist``    Input register and skid buffer, tile index and slice
                     select, one registered 448-bit broadcast to the slices
``rop_l2_arb``       Fills and evictions turned into line requests, round robin,
                     credits, write-ordering hold, read data broadcast
``rop_tile_status``  Tile-status cache, two banks of 256x64
``rop_regs``         Register port, clock crossing, mode registers, commands,
                     performance counters
``rop_reset_sync``   Reset synchronizers and the slice reset registers
``slice_input``      Quad FIFO at the slice boundary
``slice_coverage``   Alpha-to-coverage dither and coverage merge
``slice_hazard``     In-flight quad positions, one-cycle compare and issue enable
``slice_tags``       Tags, dirty bits, fill and evict sequencer
``slice_depth``      Depth and stencil test and update, four samples a cycle
``slice_color``      Decompress, FP16 blend, recompress
===================  ==========================================================

Memories
--------

Every SRAM is a single-port fakeram macro behind a wrapper. The macros have
typical timing only, so every SRAM timing figure is an estimate, and sign-off
adds a 10% derate to them.

======================================  ===============  ================================
Instance                                Macro            Content
======================================  ===============  ================================
``u_slice*/u_color_bank0``, ``1``       fakeram_256x128  Color words, one pixel a word
``u_slice*/u_depth_bank0``, ``1``       fakeram_256x128  Depth words, four samples a word
``u_tile_status/u_bank0``, ``u_bank1``  fakeram_256x64   Color and depth tile status
======================================  ===============  ================================

A tile is 8x8 pixels, and the bank of a pixel is its x parity, so each cache
holds eight tile slots and a pixel pipeline that alternates x reads one bank
while it writes the other. One color slot is kept for expansions.

Sizing
------

The tracker holds ``HAZARD_ENTRIES`` positions (planned 32, 24 to 48
accepted). Fewer entries add overlap stalls and leave throughput unchanged.
The slice's quad FIFO is sized for traffic in tile order: the 16 quads of a
tile arrive in 16 cycles for one slice, which drains one quad every four
cycles, so 12 quads of backlog build up, plus the four that can be in flight
when the slice lowers ``quad_ready``.

Clocks
------

=============  ================  =========================================
Clock          Period            Drives
=============  ================  =========================================
``clk_core``   1.25 ns (A0),     Everything but the register port's near
               1.20 ns (B0)      side; one domain across all levels
``clk_reg``    20 ns             About a hundred flip-flops of ``rop_regs``
=============  ================  =========================================

The two clocks are asynchronous. The register port crosses between them by a
four-phase handshake. The request and the held data go from ``clk_reg`` to
``clk_core``, the request through a two-stage synchronizer that qualifies the
data. The acknowledge and a busy level come back through synchronizers too.
Each reset enters through its own synchronizer.

Each slice builds its own clock tree. The top balances its spine registers to
the slices' insertion delay, read from their timing views, and the SRAM clock
pins hang on the register tree rather than on a macro tree of their own.

Resets
------

Both resets are asserted low and asynchronous at the pin, and synchronized in
the top. No flip-flop has an asynchronous reset, because the scan cell has
none. The core reset is registered again at each slice boundary. Clock gates
open while their domain is in reset, so every gated register sees the reset
edge. The minimum lengths and the behaviour of a reset of one domain alone are
in :doc:`interface`.

Only registers without a reset may be retimed, and only forward, so every
flip-flop with a reset keeps its specified state after a synchronous reset
(Optimal FPGA Mapping and Retiming with Efficient Initial State Computation,
on forward retiming and initial states).

Modes and scan
--------------

=========  ============================================================
Mode       Setting
=========  ============================================================
``func``   ``scan_en`` = 0, ``test_mode`` = 0
``shift``  Both clocks at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1
=========  ============================================================

Full scan uses SDFHx1, which has only an inverted output, so chains invert.
Each slice has four chains and the top three (two in ``clk_core``, one in
``clk_reg``). No chain crosses a domain or ends on a synchronizer's first
stage. Scan ports are declared in the RTL and listed as inserted.

Timing budgets
--------------

=============================  =============================================
Interface                      Budget in ``func``
=============================  =============================================
Quad input and ``quad_ready``  45% of the ``clk_core`` period, both ways
L2 read and write              600 ps both ways
Register port                  40% of the ``clk_reg`` period, both ways
Scan ports                     40% of 10 ns in ``shift``, and of the
                               ``clk_core`` period for ``scan_*`` in ``func``
=============================  =============================================

Setup uncertainty is 36 ps and hold uncertainty 8 ps, with 5% OCV, at SS
(0.63 V, 100 C) for setup and at SS and FF for hold. Every top port is
registered next to its pin, and every slice port at the slice edge on both
sides, so a spine-to-slice path is one flop-to-flop wire. The longest run
from the south end of the spine to the far end of a north slice's pin field,
about 280 um up and 34 um across, and the evict path from S0 and S1 down to
the write registers at the pins, about 350 um with the two merge levels,
are buffered wires within one cycle. The slice's budgets follow: its inputs arrive at 50% of the period
and its outputs leave with 50% to spare, which holds the top's clock-to-output,
the wire and its buffers on one side and the slice's input buffering and setup
on the other.

The three tight paths are the FP16 blend and recompress inside the color loop
with SLVT capped, the 448-bit quad bus and 512 bits of L2 data from the south
edge across the spine into four slices, and the SRAM read into decompress
(218 ps clock to output plus the 10% derate of a typical-only view).

Power
-----

Power enters on the top's M9 straps. M8 and M9 carry power only. M7 straps
drop to the slices' M6 straps and to the spine's grid. Each slice has M1 and
M2 rails and M5 and M6 straps, also over its SRAMs, whose supply pins are on
M4. The static drop limit of 3% is shared as 2.0% for the top and 1.0% for
each slice, since the drops of the levels add. The planned SRAM power is
2.0 mW for each 256x128 and 1.2 mW for each 256x64.

Floorplan
---------

The die is wide, about 2.2:1, and its outline is fixed at RTL freeze for both
revisions, at most 181,500 um2 (a spine of about 44.7 um between four slices
of 287.820 x 140.400 um). The top routes today only with a wider spine, so
both revisions are built with the outline below, and the goal stays open
until a spine that fits it routes (:doc:`floorplan`, Outline).

=============  =============================
Die outline    Value
=============  =============================
Width          648.000 um
Height         290.520 um
Area           188,257 um2 (2.23:1)
Slice          287.820 x 140.400 um, four
Spine          68.040 um wide, full height
=============  =============================

After the freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit. Slices S0 (north-west) and S2 (south-west) stand in R0, and S1 and
S3 are mirrored (MY), so that every slice's pin edge faces the central spine.
Quad input, L2 read and L2 write sit on the spine's south edge in the L2
crossbar's pin order, which the project writes from its port list. The
register port, resets, ``clk_reg`` and scan sit on the north edge. The
derivation of the die, the spine width and the pin fit is in
:doc:`floorplan`.

=========  ==========================================
Level      Utilization target
=========  ==========================================
Slice      53% (cells, taps and macros over the core)
Top logic  55% (over the area the spine holds)
=========  ==========================================

Channels between partitions are at most 12 um. Slices route on M2 to M6 and
the top on M2 to M7, so the top crosses the slices on M7 only.

Verification
------------

A Python reference model (``model/rop_model.py``) gives the final color,
depth and stencil of every sample and the L2 image after a flush. Two Murphi
models, run by ``make model``, check the message protocol and the slice
pipeline (:doc:`models`). The self-checking top-level testbench is written
from this specification and :doc:`interface` (:doc:`verification`); its
workload run prints the three throughput figures and gives the activity for
power.
