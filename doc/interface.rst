Jasper-ROP interface specification
==================================

Jasper-ROP takes one 2x2 quad per ``clk_core`` cycle, tests depth and stencil
for each of its 4x MSAA samples, blends FP16 color into a compressed tile
cache, and moves tiles to and from the L2 over one read and one write channel.
This document gives everything that can be seen at the ports of
``jasper_rop`` and of its partition ``rop_slice``, and at the registers. The
reference model (``model/rop_model.py``) implements exactly the rules below.

Clocks and resets
-----------------

======================  =========  ==============================================
Signal                  Direction  Description
======================  =========  ==============================================
``clk_core``            in         Core clock, 1.25 ns (A0) or 1.20 ns (B0)
``clk_reg``             in         Register port clock, 20 ns, asynchronous
``rst_core_n``          in         Core reset, asserted low, asynchronous at the pin
``rst_reg_n``           in         Register port reset, asserted low, asynchronous
======================  =========  ==============================================

Each reset is synchronized to its own clock inside the top. Every flip-flop
has a synchronous reset or none, so both clocks must run while a reset is
asserted.

=============  ===========================  ========================================
Reset          Minimum length               What it clears
=============  ===========================  ========================================
``rst_core_n`` 16 ``clk_core`` cycles       Every core pipeline, FIFO, tag, credit
                                            counter and the core side of the
                                            register handshake. Mode registers
                                            return to their reset values.
``rst_reg_n``  8 ``clk_reg`` cycles         The register port side of the handshake.
=============  ===========================  ========================================

A reset of one domain alone behaves as follows.

* ``rst_core_n`` alone: ``quad_ready``, ``l2_rd_req_valid``, ``l2_wr_valid``
  and ``l2_link_up`` are low from the third ``clk_core`` edge after the pin
  falls until after the reset ends. Cache contents that were not written back
  are lost. A register access in progress is not acknowledged during the
  reset; the core side executes it again from the start once the reset ends,
  and every command is idempotent, so the access then completes normally.
* ``rst_reg_n`` alone: ``reg_ack`` is low during the reset. A command that the
  core side has already started runs to its end. After the reset, the
  register port accepts no new request until the core side is idle and its
  acknowledge is low, so an old command can never acknowledge a new access.
* No port accepts a transfer while the logic behind it is in reset: the quad
  and L2 ports while the core is in reset, the register port while either
  domain is in reset or the core side is still busy.

The first accepted transfer after a reset is accepted normally. A quad that is
offered in the first cycle after ``rst_core_n`` rises waits until
``quad_ready`` rises.

Top-level ports
---------------

All ports are synchronous to ``clk_core`` except the register port
(``clk_reg``) and the resets.

Quad input (south edge)
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===============================================
Port                   Dir    Description
=====================  =====  ===============================================
``quad_valid``         in     A quad is offered
``quad_data[447:0]``   in     The quad, laid out below
``quad_ready``         out    A quad is accepted at an edge where both are high
=====================  =====  ===============================================

``quad_ready`` comes from a register and does not depend on ``quad_valid``.
The source must hold ``quad_data`` steady while ``quad_valid`` is high and
``quad_ready`` is low. Quads are processed in the order in which they are
accepted (API order) wherever they overlap.

======================  ===========================================================
Bits                    Field (pixel ``p`` = 0..3 in the order (0,0), (1,0), (0,1), (1,1))
======================  ===========================================================
``[64p+63:64p]``        Fragment color of pixel ``p``: R ``[15:0]``, G ``[31:16]``,
                        B ``[47:32]``, A ``[63:48]``, each IEEE FP16
``[256+32p+31:256+32p]`` Depth and stencil of pixel ``p``: depth ``[23:0]``
                        (unsigned), stencil reference ``[31:24]``
``[384+4p+3:384+4p]``   Raster coverage of pixel ``p``, bit ``s`` for sample ``s``
``[411:400]``           ``qx``, quad column (pixel x = 2 ``qx`` + (``p`` & 1))
``[423:412]``           ``qy``, quad row (pixel y = 2 ``qy`` + (``p`` >> 1))
``[447:424]``           Reserved, must be zero, ignored
======================  ===========================================================

Positions are in the unit's own surface space: the L2 crossbar has already
taken out the interleave between the GPU's units. A tile is 8x8 pixels, that is
4x4 quads. The tile of a quad is ``tx = qx >> 2``, ``ty = qy >> 2``, its tile
index is ``tile = ty * PITCH + tx`` (16 bits, modulo 65,536), and its slice is
``(tx + 2 ty) mod 4``, so that four tiles in a row, and tiles in tile order,
go to all four slices.

L2 read channel (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  ==========================================
Port                          Dir    Description
============================  =====  ==========================================
``l2_rd_req_valid``           out    One read request of one 128-byte line
``l2_rd_req_addr[32:0]``      out    Line address (byte address / 128)
``l2_rd_req_tag[5:0]``        out    Tag, returned with the data
``l2_rd_credit``              in     One read request slot returned
``l2_rd_rsp_valid``           in     One beat of read data
``l2_rd_rsp_tag[5:0]``        in     Tag of the request
``l2_rd_rsp_data[255:0]``     in     Beat data
============================  =====  ==========================================

L2 write channel (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  =====  ==========================================
Port                          Dir    Description
============================  =====  ==========================================
``l2_wr_valid``               out    One beat of a write line
``l2_wr_addr[32:0]``          out    Line address, the same on all four beats
``l2_wr_data[255:0]``         out    Beat data
``l2_wr_last``                out    Fourth beat of the line
``l2_wr_credit``              in     One written line is visible to reads
``l2_link_up``                out    The core is out of reset and the link runs
============================  =====  ==========================================

Link rules:

* A line moves as four 256-bit beats, beat ``b`` holding bits
  ``[256b+255:256b]`` of the line. There is no byte mask: every line is written
  whole.
* Credits are counted separately for reads and writes. The ROP starts with no
  credit. After ``l2_link_up`` rises, the L2 returns its full pool of each kind
  (1 to 15 credits) as pulses, at most one a cycle on each credit input, the
  first within 32 cycles of the rise and each next within 32 cycles of the
  one before. Each pulse returns one slot. The ROP starts no write line until
  32 cycles have passed without a write credit, so it can tell the initial
  pool from the credits of written lines.
* A read request takes one read credit. No two outstanding reads carry the
  same tag. The L2 returns the four beats of a line in order, not interleaved
  with another line's beats, with any gaps; lines may return in any order. The
  ROP never back-pressures read data.
* A write line takes one write credit at its first beat. Its beats may have
  gaps, and lines do not interleave. The L2 returns write credits in the order
  of the lines, each once its line is visible to later reads.
* Writes of one line become visible in the order in which they were sent.
* The ROP issues no read of a line while a write of that line is outstanding
  (written and not yet credited back), so a refill always returns the data of
  an earlier eviction.
* ``l2_link_up`` is low while the core logic is in reset and rises after the
  reset ends. While it is low the L2 drops this unit's pending read responses
  and any unfinished write line, and it returns the full credit pools only
  after it rises and after every whole line that it received before is
  visible. The ROP acknowledges no command before its initial write pool has
  arrived, so a command run again after a core reset is acknowledged only
  once every line written before the reset is visible.

Register port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ===============================================
Port                   Dir    Description
=====================  =====  ===============================================
``reg_req``            in     Request, four-phase
``reg_write``          in     1 for a write
``reg_addr[7:0]``      in     Register address (one 32-bit register an address)
``reg_wdata[31:0]``    in     Write data
``reg_ack``            out    Acknowledge, four-phase
``reg_rdata[31:0]``    out    Read data, valid while ``reg_ack`` is high
=====================  =====  ===============================================

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
steady, and holds them until ``reg_ack`` rises. It then lowers ``reg_req``; the
ROP lowers ``reg_ack``, and the next request may start once ``reg_ack`` is low.
All signals change with ``clk_reg``.

Scan (north edge)
~~~~~~~~~~~~~~~~~

=======================  =====  =============================================
Port                     Dir    Description
=======================  =====  =============================================
``scan_en``              in     Shift enable; also the clock gates' test enable
``test_mode``            in     Holds the internal resets inactive during test
``scan_in[18:0]``        in     Chain inputs
``scan_out[18:0]``       out    Chain outputs
=======================  =====  =============================================

Chains 0 and 1 are the top's ``clk_core`` chains, chain 2 the top's ``clk_reg``
chain, and chains ``3 + 4k`` to ``6 + 4k`` are the four chains of slice ``k``.
The chains are stitched after synthesis; in the RTL the outputs are tied low.
``scan_en`` and ``test_mode`` are held low in functional use.

Registers
---------

Every register is 32 bits; unlisted bits and addresses read as zero and ignore
writes. Reset values are zero except where given.

==========  ===================  ======  =========================================
Address     Name                 Access  Fields
==========  ===================  ======  =========================================
``0x00``    ``ID``               R       ``0x524F5031``
``0x01``    ``STATUS``           R       [3:0] ``slice_idle`` of slices 0 to 3,
                                         [4] ``l2_link_up``
``0x02``    ``BLEND``            RW      [0] blend enable, [4:1] source factor,
                                         [8:5] destination factor, [11:9]
                                         equation, [12] alpha-to-coverage enable
``0x03``    ``DEPTH``            RW      [0] depth test enable, [3:1] depth
                                         function, [4] depth write enable, [5]
                                         stencil test enable, [8:6] stencil
                                         function, [16:9] stencil read mask,
                                         [24:17] stencil write mask
``0x04``    ``STENCIL_OP``       RW      [2:0] stencil-fail op, [5:3] depth-fail
                                         op, [8:6] depth-pass op
``0x05``    ``CLEAR_COLOR_RG``   RW      [15:0] R, [31:16] G of the clear color
``0x06``    ``CLEAR_COLOR_BA``   RW      [15:0] B, [31:16] A of the clear color
``0x07``    ``CLEAR_DEPTH``      RW      [23:0] clear depth, [31:24] clear stencil
``0x08``    ``COLOR_BASE``       RW      Color surface base, in units of 2 lines
``0x09``    ``DEPTH_BASE``       RW      Depth surface base, in units of 2 lines
``0x0A``    ``COLOR_STATUS_BASE`` RW     Color tile-status surface base, 2 lines
``0x0B``    ``DEPTH_STATUS_BASE`` RW     Depth tile-status surface base, 2 lines
``0x0C``    ``PITCH``            RW      [11:0] tiles in one row of the surface
``0x0D``    ``TILE_COUNT``       RW      [16:0] tiles in the surface (for fast clear)
``0x10``    ``COMMAND``          W       1 flush, 2 fast clear color, 3 fast
                                         clear depth; other values do nothing
``0x11``    ``PERF_CTRL``        RW      [0] counting; writing 1 clears the
                                         counters below and starts them
``0x12``    ``PERF_CYCLES``      R       ``clk_core`` cycles while counting
``0x13``    ``PERF_QUADS``       R       Quads accepted while counting
``0x14+k``  ``PERF_FRAGMENTS_k`` R       Pixels through slice ``k``'s color loop
``0x18+k``  ``PERF_DEPTH_k``     R       Samples through slice ``k``'s depth loop
==========  ===================  ======  =========================================

The L2 line address of a base register value ``B`` is ``2B`` (33 bits).

Register accesses and traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read, and a write to ``PERF_CTRL``, complete at once and leave traffic
running. Every other write is a mode change and is ordered against traffic:

1. ``quad_ready`` is held low.
2. The ROP waits until every quad already accepted has been fully processed:
   the distributor's registers and every slice are empty, and no fill, evict
   or tile-status update is in flight.
3. A write to ``COLOR_BASE``, ``DEPTH_BASE``, ``COLOR_STATUS_BASE``,
   ``DEPTH_STATUS_BASE`` or ``PITCH`` first performs a flush with the old
   values. A write to ``COMMAND`` performs its command.
4. The register is written, and the access is acknowledged after every L2
   write credit of the command has returned.

So a quad accepted before the access is processed entirely under the old mode,
and a quad accepted after it entirely under the new one. Every command is
idempotent: performed twice, it leaves the same state.

Flush
    Every dirty color and depth line is written back to L2 with its tile
    status, every color, depth and tile-status line is then invalidated, and
    dirty tile-status lines are written back. After the acknowledge the L2
    image is complete and no stale line can hit, so software may change
    surfaces or rewrite L2.

Fast clear color (depth)
    Every resident color (depth) line is invalidated without write-back, every
    tile-status line of the color (depth) status surface, resident or not, is
    written as all cleared: ``ceil(TILE_COUNT / 512)`` lines from the status
    base, each all zeros. Later fills of these tiles return the clear value.

L2 surfaces
-----------

Tile states, two bits a tile:

=====  ==============  =====================================================
Code   Name            Meaning
=====  ==============  =====================================================
0      ``CLEARED``     The tile holds the clear value; nothing is read from L2
1      ``COMPRESSED``  Color: base and metadata lines valid. Depth: 8 lines valid
2      ``EXPANDED``    Color: base, expansion and metadata lines valid
3      (none)          Treated as ``COMPRESSED``
=====  ==============  =====================================================

Color tile ``t`` occupies 17 lines from ``2 COLOR_BASE + 17 t``: lines 0 to 7
are the base lines (line ``y`` holds pixel row ``y``), lines 8 to 15 the
expansion lines (row ``y`` in line ``8 + y``), and line 16 the metadata line.
In a base or expansion line, pixel ``x`` takes bits ``[128x+127:128x]``.
The metadata line holds the pointers of pixel ``i = 8y + x`` in bits
``[4i+3:4i]`` and its expanded flag in bit ``256 + i``; its other bits are
zero.

Depth tile ``t`` occupies 8 lines from ``2 DEPTH_BASE + 8 t``, line ``y``
holding pixel row ``y`` with pixel ``x`` in bits ``[128x+127:128x]``, sample
``s`` in bits ``[32s+31:32s]`` of the pixel (depth ``[23:0]``, stencil
``[31:24]``).

The status of color tile ``t`` is in line ``2 COLOR_STATUS_BASE + (t >> 9)``,
bits ``[2j+1:2j]`` with ``j = t & 511``; depth status likewise from
``DEPTH_STATUS_BASE``. Each unit has its own status surfaces, indexed only by
its own tiles, so no two units share a status line.

A tile becomes dirty when the pipeline writes any word or pointer of it,
whether or not the value changed. An eviction writes only dirty tiles. A dirty color tile writes its 8 base
lines, then its 8 expansion lines if any pixel's flag is set, then its
metadata line, and its status becomes ``EXPANDED`` if any flag is set, else
``COMPRESSED``. Expansion words of pixels whose flag is clear are undefined.
A dirty depth tile writes its 8 lines and becomes ``COMPRESSED``. Lines of one
tile are written in this order, and the status update of an eviction is
visible to every later fill. A fill of a ``CLEARED`` tile gives every pixel
the clear color in both color slots with pointers and flag zero, or every
sample the clear depth and stencil.

Pixel color
-----------

A color pixel word holds two FP16 RGBA colors: ``color0`` in ``[63:0]``,
``color1`` in ``[127:64]``. A compressed pixel (flag 0) gives sample ``s`` the
color selected by pointer bit ``s`` (0: ``color0``, 1: ``color1``). An
expanded pixel (flag 1) holds samples 0 and 1 in its base word (sample 0 in
``[63:0]``) and samples 2 and 3 in its expansion word; its pointers are zero.

Fragment processing
-------------------

Quads of one pixel position are processed in API order; quads of different
positions may be processed in any order, since they never touch the same
sample. Each pixel goes through the steps below.

Coverage
~~~~~~~~

With alpha-to-coverage enabled, the fragment alpha ``a`` (after the
canonical form below) gives ``a8 = min(256, floor(256 a))``, or 0 for a
negative ``a``, and ``n = (4 a8 + D[p]) >> 8`` with the dither ``D`` =
(32, 160, 224, 96) for pixels 0 to 3. The coverage is the raster coverage AND
the mask ``(1 << n) - 1``. Otherwise it is the raster coverage.

Depth and stencil
~~~~~~~~~~~~~~~~~

Only covered samples are tested and updated. With neither test enabled, the
depth tile is not touched and every covered sample passes.

* Functions (depth and stencil): 0 never, 1 less, 2 equal, 3 less or equal,
  4 greater, 5 not equal, 6 greater or equal, 7 always. The depth test
  compares the fragment depth (left) with the stored depth (right); the
  stencil test compares ``ref & readmask`` (left) with
  ``stored & readmask`` (right). A disabled test passes.
* Stencil ops: 0 keep, 1 zero, 2 replace (with ``ref``), 3 increment and
  clamp, 4 decrement and clamp, 5 invert, 6 increment and wrap, 7 decrement
  and wrap. With the stencil test enabled, the stencil-fail op applies where
  the stencil test fails, the depth-fail op where it passes and the depth test
  fails, and the depth-pass op where both pass. The new stencil is
  ``(old & ~writemask) | (op(old) & writemask)``.
* The fragment depth is written where both tests pass, the depth test and
  depth writes are enabled.
* A sample passes where both tests pass. The blend mask is the covered
  samples that pass.

Blend
~~~~~

FP16 values are first put in canonical form: zero and subnormal values become
+0, NaN becomes +0, and infinities become the largest finite value of their
sign (``0x7BFF``, ``0xFBFF``). Each operation below computes its exact result
and rounds it once: to +0 when exactly zero, otherwise to 11 significant bits,
to nearest with ties to even, then to the largest finite value of its sign
above 65504 in magnitude, and to +0 below ``2^-14``.

With blending disabled, every sample in the blend mask gets the canonical
source color. With blending enabled, each channel ``c`` of a destination color
``d`` blends with the canonical source ``s`` as:

=====  ================  ==========================================
Code   Factor            Value for channel ``c``
=====  ================  ==========================================
0      zero              0
1      one               1
2      src color         ``s.c``
3      1 - src color     ``round(1 - s.c)``
4      src alpha         ``s.a``
5      1 - src alpha     ``round(1 - s.a)``
6      dst color         ``d.c``
7      1 - dst color     ``round(1 - d.c)``
8      dst alpha         ``d.a``
9      1 - dst alpha     ``round(1 - d.a)``
=====  ================  ==========================================

Other factor codes act as zero. ``S = round(s.c * F_src)`` and
``T = round(d.c * F_dst)``:

=====  ==========  ==============================================
Code   Equation    Result
=====  ==========  ==============================================
0      add         ``round(S + T)``
1      subtract    ``round(S - T)``
2      reverse     ``round(T - S)``
3      min         ``min(s.c, d.c)``, ``s.c`` when equal
4      max         ``max(s.c, d.c)``, ``s.c`` when equal
=====  ==========  ==============================================

Other equation codes act as add. The destination is put in canonical form
before use. Samples outside the blend mask keep their stored bits unchanged.

Recompression
~~~~~~~~~~~~~

A compressed pixel with a nonempty blend mask gets its four new sample colors,
and the distinct values among them (compared bit for bit) are taken in the
order of their first sample:

* one value ``u0``: ``color0 = color1 = u0``, pointers 0;
* two values: ``color0 = u0``, ``color1 = u1``, pointer bit ``s`` set where
  sample ``s`` has ``u1``;
* three or four: the pixel becomes expanded.

An expanded pixel stays expanded, its samples blended in place, except where
its blend mask covers all four samples and the result does not depend on the
destination: blending disabled, or an add, subtract or reverse equation with
destination factor zero and a source factor of zero, one, src color, 1 - src
color, src alpha or 1 - src alpha. Then it becomes compressed with one color,
as above.

A pixel with an empty blend mask is left unchanged.

Ordering where requests meet
----------------------------

===========================================  =============================================
Requests on one resource                     Outcome
===========================================  =============================================
Two quads on one pixel position              API order; the later waits in its slice
Two quads on different positions             Free; results do not depend on it
A quad against a fill or evict in its slice  The fill or evict runs with the slice's pipeline
                                             empty; the quad then proceeds
An eviction and a later refill of a tile     The refill returns the evicted data
An evict's status update and a later fill    The fill sees the update
Reads and writes of one bank in a cycle      Never meet: one bank reads while the other writes
Register write, flush or fast clear          After every earlier quad, before every later
against quads                                quad
Fast clear against resident or in-flight     Resident lines are dropped; nothing is in
lines                                        flight while it runs
Two register accesses                        In the order of the handshakes
===========================================  =============================================

Throughput
----------

With every tile resident, the top accepts one quad a cycle and each slice
blends one fragment (pixel) and tests four depth samples a cycle, including
traffic in tile order, where the 16 quads of a tile arrive in 16 consecutive
cycles for one slice. In tile order the slice select visits the four slices
in turn across row ends only when ``PITCH`` is 2 modulo 4. At other pitches
two tiles near a row end go to one slice and the rate there falls (0.84 quads
a cycle was measured at a pitch of 4). Overlapping quads, misses, expansions,
register writes and commands stall.

Partition ports (``rop_slice``)
-------------------------------

All slice ports sit on the edge that faces the spine and are registered
inside the slice; the top registers them on its side too.

==============================  =====  =======================================
Port                            Dir    Description
==============================  =====  =======================================
``clk_core``                    in     Core clock
``rst_n``                       in     Synchronous reset, asserted low
``scan_en``, ``test_mode``      in     Scan controls
``scan_in[3:0]``                in     Chain inputs
``scan_out[3:0]``               out    Chain outputs
``quad_valid``                  in     A quad for this slice
``quad_data[447:0]``            in     The quad as at the top, with the tile
                                       index in ``[439:424]``
``quad_ready``                  out    Space for four more quads
``fill_req_valid``              out    Fill request
``fill_req_tile[15:0]``         out    Tile index
``fill_req_surface``            out    0 color, 1 depth
``fill_req_ready``              in     Space for four more requests
``fill_rsp_valid``              in     One fill beat, never back-pressured
``fill_rsp_state[1:0]``         in     Tile state, steady for the whole fill
``fill_rsp_line[4:0]``          in     Tile line of the beat (0 to 16)
``fill_rsp_data[255:0]``        in     Beat data
``fill_rsp_last``               in     Last beat of the fill
``evict_valid``                 out    One evict beat
``evict_tile[15:0]``            out    Tile index
``evict_surface``               out    0 color, 1 depth
``evict_state[1:0]``            out    Tile state after the eviction
``evict_line[4:0]``             out    Tile line of the beat
``evict_data[255:0]``           out    Beat data
``evict_last``                  out    Last beat of the eviction
``evict_ready``                 in     Space for four more beats
``cfg_blend[12:0]``             in     ``BLEND`` register
``cfg_depth[24:0]``             in     ``DEPTH`` register
``cfg_stencil_op[8:0]``         in     ``STENCIL_OP`` register
``cfg_clear_color[63:0]``       in     Clear color (R in ``[15:0]``)
``cfg_clear_depth[31:0]``       in     ``CLEAR_DEPTH`` register
``cmd_valid``                   in     One-cycle command pulse
``cmd_kind[1:0]``               in     0 drop color lines, 1 drop depth lines,
                                       2 flush (write back and drop all)
``slice_idle``                  out    Registered: nothing buffered, in flight
                                       or commanded
``perf_fragment``               out    Registered pulse: one pixel left the color loop
``perf_depth``                  out    Registered pulse: one pixel (four samples)
                                       left the depth loop
==============================  =====  =======================================

The quad, fill request and evict pairs are push interfaces. A transfer
happens in every cycle in which valid is high. The sender sends only while the
ready it has registered on its side is high, and the receiver keeps ready high
only while it can take at least four more transfers, so that the transfers
already in flight when ready falls are never lost. Each slice has at most one
fill outstanding.

A fill answers each request in request order. A ``CLEARED`` fill is one beat
with ``fill_rsp_last`` set and its data unused. Otherwise the beats of each
line arrive in order, lines in any order, and ``fill_rsp_last`` marks the
final beat of the fill: 36 beats for a compressed color tile (lines 0 to 7
and 16), 68 for an expanded one (lines 0 to 16), 32 for a depth tile. An
eviction sends its lines in the order given above. ``cfg_*`` are steady while
the slice is not idle. ``slice_idle`` falls in the second cycle after
``quad_valid`` or ``cmd_valid`` at the slice's port, so the top samples it at
least four cycles after its last send.
