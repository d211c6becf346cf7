Slice partition
===============

The slice ``rop_slice`` takes the quads of its tiles from the top, tests
depth and stencil, blends color into its two tile caches and exchanges tiles
with the top's L2 arbiter. Its ports and the rules it follows are in
:doc:`interface`. This page describes its pipeline.

Units
-----

==================  ===========================================================
Module              Job
==================  ===========================================================
``slice_input``     Port register, coverage merge, quad FIFO, head key register
``slice_coverage``  Alpha-to-coverage dither and coverage merge
``slice_hazard``    In-flight quad positions and the one-cycle compare
``slice_issue``     Quad issue, quad register, depth read issue
``slice_depth``     Depth and stencil test and update, four samples a cycle
``slice_queue``     Four-entry pixel queue between the depth and color loops
``slice_dispatch``  Color issue, pixel kind, slot count and expansion stall
``slice_loop``      Color loop control, write-back, pointer and flag update
``slice_color``     Decompress, FP16 blend, recompress (latency 7)
``slice_pointers``  Pointers and expanded flags, 8 slots of 64 pixels
``slice_tags``      Tags, replacement, fill and evict sequencer, commands
==================  ===========================================================

The four banks ``u_color_bank0``, ``u_color_bank1``, ``u_depth_bank0`` and
``u_depth_bank1`` are ``rop_sram_256x128`` wrappers around one
``fakeram_256x128`` each. The bank of a pixel is its x parity. A cache holds
eight tile slots, and the word of a pixel is ``{slot, y, x[2:1]}`` in its
bank.

Every input port is captured in a flip-flop and every output port comes from
one. The reset is registered once more at the boundary, so the slice sees it
one cycle after ``rst_n``. The top puts the tile index of the quad into
``quad_data[439:424]``. The slice uses it for the tags and the fill and evict
requests, and uses ``qx`` and ``qy`` for the hazard tracker.

Pipeline
--------

A slice handles one pixel a cycle in the order (0,0), (1,0), (0,1), (1,1), so
its reads alternate between the banks. A register that toggles every cycle
names the bank that may read at the next edge. Every read, depth or color,
waits for its bank's turn, so every stall in front of a loop lasts an even
number of cycles and a write never meets a read of the same bank.

The table gives the edges of one pixel with nothing stalling. ``I`` is the
edge that issues its quad and ``p`` the pixel's index in the quad.

===============  ===============================================================
Edge             Event
===============  ===============================================================
``I``            Quad leaves the FIFO, hazard entry allocated, quad register loaded
``I+1+p``        Depth read address into the bank (depth edge 0)
depth 1          Read word captured beside the bank, pointers and flag read
depth 2          Write word and pass mask registered, pixel queued
depth 3          Depth write, color slot registered
depth 4          Color read address into the bank (color edge 0)
color 1          Read word captured beside the bank, ``slice_color`` inputs
color 8          ``slice_color`` outputs
color 9          Color write, pointer and flag update, tile dirty, hazard retire
color 11         Second slot of a two-slot pixel writes its word
===============  ===============================================================

The depth loop writes at an odd edge after its read, and the color loop nine
edges after its read, so in every cycle one bank of each cache reads while the
other writes. With neither depth nor stencil enabled the depth loop runs with
the same timing but leaves the banks alone, and the pass mask is the coverage.

Quad issue
----------

The FIFO holds 20 quads of 440 bits in clock-gated entries. A register beside
it holds the position and tile index of the head quad, and the tags look up
that tile in the next cycle. In the cycle of issue the head position is
compared with every tracker entry, and the OR of the matches forms the issue
enable with the tag hit, the tracker count and the free quad register. Entries
retire in issue order at the last color write of their quad.

``quad_ready`` is high only while at least four more quads fit after counting
the port register as full. In a smoke test with tile-order traffic, 16 quads
in 16 cycles and then 48 idle cycles with all tiles resident, the FIFO held at
most 12 quads, and ``quad_ready`` stayed high down to a depth of 17. The
remaining three entries cover the top's scheduling.

Stalls
------

======================  ==============================  ==========================
Cause                   Stage held                      Until
======================  ==============================  ==========================
Position in flight      Quad issue                      The entry retires
Tracker full            Quad issue                      An entry retires
Tile miss               Quad issue                      Drain, evict, fill
Queue full              Depth read of the next pixel    The color loop takes a pixel
Two-slot pixel          Color issue                     Two cycles
No expansion slot       Color issue, quad and depth     Both loops drain and a slot
                        issue                           is allocated
Command                 Everything                      The command ends
======================  ==============================  ==========================

A depth read is issued only when the queue can take the pixel even if the
color loop takes nothing more. The queue holds four pixels, and with the
pixels in the depth loop this keeps one pixel a cycle when nothing stalls.
No loop stalls once its read is issued.

Color issue
-----------

Before the color read, the head of the queue gives the pointers, the flag and
the blend mask (coverage and depth pass). The kind for ``slice_color`` follows
from them.

=========================================  ======  =====================================
Pixel                                      Kind    Slots
=========================================  ======  =====================================
Empty blend mask                           0 or 1  One, no write
Compressed, at most two classes            0       One
Compressed, three or more classes          0       Two, the second writes the extra word
Expanded, full mask, blend ignores dst     3       One, the flag clears
Expanded, other masks                      1, 2    Two, base word then expansion word
=========================================  ======  =====================================

A class is a pair of pointer and mask bit among the four samples. The two
slots of a pixel are two cycles apart in the same bank. The second slot of a
compressed pixel reads nothing and writes the held ``out_extra_word`` only if
the result expanded. The blend ignores the destination when blending is off,
or when the equation acts as add, subtract or reverse, the destination factor
acts as zero and the source factor is not a destination factor.

A compressed pixel with three or more classes needs the expansion slot of its
tile. If the tile has none, color issue stalls, quad and depth issue stop, and
once both loops are empty the sequencer gives the tile a free slot. With no
free slot it evicts a tile that no queued pixel and no issued quad uses. One
slot always stays free of base tiles, so such a victim always exists.

Misses
------

A miss of the head quad's color tile, or of its depth tile when depth or
stencil is enabled, stops quad issue until the pipeline is empty. The
sequencer then works on the color tile first and the depth tile second.

1. For color it evicts tiles in turn until two slots are free, one for the
   tile and one for a possible expansion. For depth it takes a free slot or
   evicts one tile.
2. A dirty victim streams its lines to the evict port in the interface's
   order. Each beat reads one word from each bank of the cache, and the
   metadata line comes from the pointer array. A clean victim is dropped.
3. The fill request goes out when ``fill_req_ready`` is high. Each beat writes
   one word in each bank, line 16 goes to the pointer array, and lines 8 to 15
   go to the expansion slot. A ``CLEARED`` fill writes the clear value into all
   64 pixels in 32 cycles and zeroes the pointers and flags.
4. The tag is written, and the head quad looks up its tiles again.

An evict beat leaves only while the registered ``evict_ready`` is high. While
it waits, the bank reads the same word again so that the read data stays
valid. A ``COMPRESSED`` fill clears the expanded flags of the tile, since its
expansion lines are not read.

The depth tile becomes dirty when the depth loop writes a sample, that is
where stencil is enabled or where the depth is written. The color tile becomes
dirty when the color loop writes one of its words.

Commands
--------

A command waits until the FIFO and the pipeline are empty. Kind 0 drops every
color tile and kind 1 every depth tile without write-back. Kind 2 evicts every
dirty color tile and then every dirty depth tile, and drops all of them.
``slice_idle`` is registered and is high only when the FIFO, tracker,
pipeline and sequencer are empty and no command waits or runs.

Estimates
---------

Synthesis with Yosys and a timing estimate without wires at the SS corner
give the figures below. ``slice_color`` is counted separately.

==========================================  =============  ===========
Part                                        Cells          Flip-flops
==========================================  =============  ===========
Slice without ``slice_color``               39,747         15,926
Whole slice                                 73,882         18,910
==========================================  =============  ===========

The FIFO and its read multiplexer take about 16,000 cells and the pointer
array about 7,600. The worst path outside ``slice_color`` runs from the head
position through the hazard compare and the issue enable to ``quad_ready``,
with 291 ps of slack at 1.25 ns.
