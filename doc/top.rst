Top level
=========

The top level ``jasper_rop`` sits in the central spine between the four
slices. It registers every port next to its pin and every slice port on its
own side, so each path from the spine into a slice is one flop-to-flop wire.
This page describes its units. The ports, registers and rules they implement
are in :doc:`interface`.

Units
-----

=====================  ====================================================
Module                 Job
=====================  ====================================================
``rop_quad_dist``      Quad input, tile index, slice select, broadcast
``rop_l2_arb``         Fills, evictions and tile-status lines on the L2
                       read and write channels
``rop_evict_queue``    Evict beats of the slices, grant and buffer
``rop_write_track``    Line addresses of outstanding writes
``rop_tile_status``    Tile-status cache, two banks of 256x64
``rop_sram_256x64``    Wrapper of the tile-status macro
``rop_regs``           Register port, clock crossing, mode registers,
                       commands and performance counters
``rop_reset_sync``     Reset synchronizers and the slice reset registers
=====================  ====================================================

Quad distributor
----------------

The quad pins are captured in a buffer of two entries. The entry that is free
next captures the pins in every cycle, so no logic sits between a data pin and
its flip-flop, and a registered valid marks the entry that holds an accepted
quad. The oldest quad moves to a stage that multiplies its tile row by the
pitch in two halves of six bits. The next edge adds the halves and the tile
column and loads the broadcast register, 448 bits with the tile index in
``[439:424]`` and a valid for each slice.

A quad leaves the stage only while the ready that the top has registered from
its slice is high. ``quad_ready`` is computed from the entries, the stage and
a possible arrival in the current cycle, so the three places always hold every
accepted quad. With room in the slices the distributor accepts and sends one
quad a cycle, also in tile order. A mode write holds ``quad_ready`` low, and
the distributor reports itself empty once it holds no quad and can accept
none.

L2 arbiter
----------

The arbiter serves one tile fill at a time. Each slice has one request slot,
which is enough because a slice has at most one fill outstanding. The slots
are served round robin. A fill waits until the evict queue is empty and
closed and the status update of the last eviction is done, so it sees every
earlier eviction. It then looks up the tile state in the tile-status cache and
reads the tile's lines, or answers a cleared tile with one beat and no read.

================  =====================  ======================
State             Color lines            Depth lines
================  =====================  ======================
0 cleared         none, one beat         none, one beat
1 compressed      0 to 7 and 16, 36      0 to 7, 32
2 expanded        0 to 16, 68            0 to 7, 32
3                 as compressed          as compressed
================  =====================  ======================

Reads go out one at a time through a candidate register, at most one every
two cycles. The candidate is compared with every outstanding write line, and
it is issued only when there is no match and a read credit is left. The tag of
a fill line is its tile line number, and a tile-status line has tag 32. Read
beats of a fill go to the slices on one registered bus with a valid for each
slice. The line number comes from the tag, and ``fill_rsp_last`` marks the
last beat of the fill.

The write channel carries one line at a time, from the evict queue or from the
tile-status cache, which has priority at a line boundary. A line takes a write
credit at its first beat. Its address enters the write track one cycle later,
from the address register, and leaves it with the next write credit. When the
last beat of an eviction leaves the queue, the arbiter posts the tile's new
state to the tile-status cache. A second last beat waits until that update
has started.

After a core reset the L2 returns its credit pools as single pulses. The
arbiter starts no write line until 32 cycles have passed without a write
credit pulse, so that it never takes a late pool credit for the return of a
written line. Reads use their credits at once.

Evict queue
-----------

Only one slice at a time sees ``evict_ready`` high, so the beats of a line
arrive in one piece. A slice keeps the grant while it is inside an eviction.
After 12 idle cycles, or when a fill waits, the grant closes, and it moves to
the next slice after four more quiet cycles. A beat that still arrives in
those cycles reopens the grant to the same slice. While a fill waits, the
queue stays closed until the fill has started.

A beat goes straight to the write channel when the buffer is empty and the
channel can take it, and into a buffer of four beats otherwise. The ready of
the granted slice is high only while the buffer is empty, which leaves room
for the four beats that can be in flight. The first beat of an eviction waits
four cycles while the line base of its tile, ``2 BASE + 17 t`` or
``2 BASE + 8 t``, is computed in steps. Two base slots cover the two
evictions that can be inside the top at once.

Tile-status cache
-----------------

Each bank holds 16 lines of 16 words. Bank 0 holds color and bank 1 depth.
The cache is direct mapped: tile ``t`` uses slot ``t[12:9]`` with tag
``t[15:13]`` and word ``t[8:5]``. Tags, valid and dirty bits are flip-flops,
and all lines are invalid after a reset. A miss writes a dirty victim back
first, streaming it out four words a beat, and then fetches the line. Its four
beats are buffered in flip-flops and then written to the bank one word a
cycle. A lookup reads the word, and an update writes it back one cycle later
and marks the line dirty.

A flush writes back every dirty line of both banks and then drops every line.
A fast clear drops the surface's lines, dirty or not, and writes
``ceil(TILE_COUNT / 512)`` zero lines from the surface's status base.

Register port
-------------

The near side in ``clk_reg`` has about a hundred flip-flops. It captures the
request fields when it is idle and the core side is neither busy nor
acknowledging, and holds them until the core side is idle again, also through
a reset of its own. The request goes to ``clk_core`` through ``rop_sync``
and qualifies the held fields. The acknowledge and a busy level, which is high
while the core side works or is in reset, come back the same way. After its
own reset the near side accepts no request until the core side is idle and
its acknowledge is low.

A read and a write to ``PERF_CTRL`` complete at once. Every other write runs
the following sequence.

#. Hold ``quad_ready`` low.
#. Wait until the distributor is empty, no fill, eviction or status update is
   in flight, no quad or command has gone to a slice for eight cycles, and
   every slice reports idle, in two cycles in a row.
#. A base or ``PITCH`` write, or the flush command, sends a flush to the
   slices, waits as in step 2 and then flushes the tile-status cache. A fast
   clear sends the slices a drop of the surface's lines, waits, and clears the
   surface's status.
#. Write the register.
#. Wait until every write line has its credit back, then acknowledge and
   release ``quad_ready``.

A core reset during an access clears the core side, which then sees the
request still high and runs the access again.

Resets and clock gates
----------------------

Each reset pin is sampled by ``rop_sync`` in its own clock. The synchronized
core reset drives the top directly, so the top's ports fall from the third
edge after the pin, and one kept flip-flop for each slice registers it again
for that slice. ``test_mode`` holds every internal reset inactive.

Clock gates replace the load muxes of the wide registers: the quad buffer, the
broadcast register, the evict buffer, the write data, the write track, the
tile-status line buffer, the mode registers and the performance counters.
Each gate's enable includes the domain's reset.
