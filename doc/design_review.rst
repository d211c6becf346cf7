Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it: ordinary operation, limits with errors and
mode changes, and budgets. A second pass worked further cases through the plan
and the requirements. Each fault below was shown with its failing case, and
the specification carries its fix. The last column names the test or run that
covers it; an entry marked open is not covered yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A pixel with color A on samples 0 and 1 and B on 2 and 3 gets a fragment
       on samples 0 and 2, so recompression finds four colors. Every write slot
       of its bank belongs to an earlier read, the loop cannot stall, and a new
       line needs an evict, which needs an empty pipeline. Replaying the quad
       would apply a stencil increment twice.
     - serious
     - Expansion is decided at color issue, after the depth result, from the
       pointers, flags and final coverage. Issue stalls, the color loop
       drains, the tile's expansion slot is allocated, then the pixel issues.
       Depth is never replayed.
     - Pipeline model; bench run ``test=expand``
   * - 2
     - Eight 128-bit pixel words fill one 128-byte line, so 32 pointer bits
       more make 4.125 beats, and without a byte mask packed pointers of
       several tiles overwrite each other.
     - serious
     - Each color tile has its own metadata line in L2, moved with the tile.
     - Bench run ``test=expand``
   * - 3
     - Triangles of about 16 pixels put two vertices in most tiles. Expanding
       a whole tile for one pixel made all 64 pixels take two words, and the
       blend rate fell to about 0.5.
     - serious
     - An expanded flag for each pixel. Only flagged pixels take two words,
       and a pixel returns to one color when it is fully overwritten by a
       destination-independent blend.
     - Bench runs ``test=expand`` and ``test=workload``
   * - 4
     - A 3840x2160 surface gives about 10,800 tiles a unit, so with a direct
       table tile 8,200 aliased tile 8 and a fast-cleared tile fetched stale
       data. The banks were also unknown after power-up.
     - minor
     - A real cache of 16 lines a bank, tags in flip-flops, all invalid after
       reset, misses and dirty victims through the L2 channels.
     - Bench run ``test=status``
   * - 5
     - With three reads and half a write line outstanding when the core reset
       falls, late credits leave the unit short or over, stale beats fill a
       reused tag, and the next write line is misframed.
     - serious
     - ``l2_link_up`` is low during the core reset. The L2 then drops pending
       responses and unfinished lines and returns the full pools after it
       rises.
     - Bench run ``test=core_reset``
   * - 6
     - A dirty tile resident during a fast clear is evicted later and writes
       the old color back, and a status read-modify-write straddling the
       clear restores 31 other tiles.
     - serious
     - Fast clear and flush hold ``quad_ready`` low, wait until every slice is
       idle and nothing is in flight, drop the surface's lines, write the
       status, and then acknowledge.
     - Bench runs ``test=clear`` and ``test=random_modes``
   * - 7
     - A mode write in mid-traffic mixes two blend modes in one pixel: factors
       chosen under the old mode and the add under the new one.
     - serious
     - Mode writes apply only with every slice idle and ``quad_ready`` held
       low meanwhile.
     - Bench run ``test=random_modes``
   * - 8
     - The scan cell has no reset pin, so tracker entries behind a clock gate
       that stays shut during reset stay valid, and a later quad on their
       position waits forever.
     - serious
     - The clock gate's enable includes the domain's synchronous reset.
     - Four-state reset simulation; bench run ``test=core_reset``
   * - 9
     - 1,222 wires cross the line between S0 and S2 against about 1,193 usable
       tracks of a 32 um spine with the tile-status banks on that line.
     - serious
     - A spine of about 36 um, one evict bus merged from S0 and S1, the
       tile-status banks at the north end, pins on M3, M5 and M7.
     - First top floorplan and global route: overflow and pin fit. The first
       global route (run r09) overflowed by 185,647 at a 42.2 um spine, where
       the broadcasts turn into the slices' pin fields; at 72 um, by 53.
   * - 10
     - The slice area left out the pointer array: 2,048 pointer bits and their
       multiplexers add about 4,500 cells and 1,050 um2.
     - serious
     - Slice estimate raised to about 11,000 um2 placed, and the die derived
       again from measured areas before RTL freeze.
     - First synthesis cell count and placed utilization of the slice
   * - 11
     - Tile T is evicted and refilled at once. The read passes the queued
       write in the crossbar and returns the old tile, and a flush is
       acknowledged before its data is visible.
     - serious
     - A write credit returns in order once the line is visible to reads. No
       read of a line with an outstanding write is issued, and commands are
       acknowledged after every write credit is back.
     - Bench run ``test=refill``; protocol model
   * - 12
     - After a flush, surface B is drawn on tile 5 that surface A left
       resident, and the tag hits A's pixels.
     - serious
     - Flush drops every line after writing back, and any write of a surface
       base or the pitch flushes first with the old values.
     - Bench runs ``test=clear`` and ``test=random_modes``
   * - 13
     - Two units fetch one status line that covers tiles of both, and the
       second write-back restores the first unit's old state.
     - serious
     - Each unit has its own tile-status surfaces, indexed only by its own
       tiles, so no two units share a status line.
     - None: a bench with one unit cannot show it. Settled in the
       specification.
   * - 14
     - A flush starts while a quad accepted a cycle earlier is still in the
       distributor, every slice reports idle, and the quad's pixels miss the
       flushed image.
     - serious
     - The condition adds an empty distributor, and ``slice_idle`` is sampled
       at least four cycles after the last send to a slice.
     - Bench run ``test=random_modes``
   * - 15
     - Quads in tile order give one slice 16 quads in 16 cycles. With a
       four-entry FIFO a tile takes about 48 cycles and the unit runs at a
       third of its rate.
     - serious
     - The slice FIFO holds the 12 quads of backlog plus four in flight, and
       the workload runs in tile order.
     - Bench run ``test=workload``; slice cell count
   * - 16
     - A ``clk_reg`` reset during a flush lets a new access see the old
       command's acknowledge, and the new write is lost.
     - serious
     - A busy level of the core side is synchronized into ``clk_reg``, and
       after its reset the register side accepts no request until busy and
       acknowledge are low.
     - Bench run ``test=reg_reset``
   * - 17
     - A status line is written back and, before its credit returns, a fast
       clear writes it again. If the L2 makes the second write visible first,
       the line still says compressed after the acknowledge.
     - serious
     - Writes of one line become visible in the order in which they were
       sent, a rule of the L2 link.
     - Protocol model
   * - 18
     - Whole lines received before a core reset are not yet visible when the
       L2 returns its pools, so the first fill after the reset reads a stale
       status line.
     - serious
     - The L2 returns the pools only after every whole line that it received
       is visible.
     - Protocol model
   * - 19
     - A flush run again after a core reset has nothing of its own to write
       and acknowledges before a line written before the reset is visible.
     - serious
     - No command is acknowledged before the initial write pool has arrived.
     - Protocol model; bench run ``test=core_reset``
   * - 20
     - Tile 1 expands into the reserved color slot, then a quad of tile 0
       needs an expansion while a quad of tile 1 waits behind it, and no slot
       is free. One reserved slot alone does not prevent this deadlock.
     - serious
     - Eight slots, and a fill starts only with two slots free. An expansion
       searches for a victim once both loops are empty, when the four-entry
       pixel queue holds at most three other tiles, so with no free slot at
       least one resident tile is free to evict. The pipeline model at three
       slots uses an admission rule instead.
     - Pipeline model at three and four slots; expansion model at eight
       slots, which deadlocks with four other tiles held or with seven slots;
       bench run ``test=expand_margin`` (run r16)

Review of the changed floorplan
-------------------------------

After the spine was set to 68 um, the top's chains were run along the spine's
rows and the evict data were merged pair by pair (runs r17 and r21), the
changed floorplan was reviewed again by one reviewer who had no part in it and
got only the requirements, the specification and the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The die of 648.0 x 290.52 um is 188,257 um2, 3.7% over the 181,500 um2
       of the outline's goal, and the 68 um spine was derived from the
       crossings of run r17 (3,250 at 46.2 tracks an um). With the chains
       along the rows and the evict pairs, run r21 peaks at 2,116 crossings,
       which gives about 45.8 um, and no width between 44.7 and 68 um was
       routed with that netlist.
     - serious
     - The die stays at 68 um only until a narrower spine routes; the goal is
       listed in ``signoff/pending`` with 188,257 um2. The remaining overflow
       at 44.712 um is mostly horizontal, over the banks and at the quad
       distributor, which are the next measures.
     - Open; runs r17 and r21
   * - 22
     - The specification gave the frozen outline as 651.996 x 290.52 um for
       both revisions while the floorplan builds 648.0 x 290.52 um, so either
       A0 fails its frozen outline or A0 and B0 differ.
     - serious
     - One outline in both documents: both revisions are built at 648.0 um,
       B0 from A0's database, and the goal of 181,500 um2 stays open. The evict
       pair merge is an RTL change after freeze with run r21 as its reason.
     - Specification, Floorplan; ``[frozen]`` outline in the B0 sign-off
   * - 23
     - The specification gave a spine-to-slice wire of up to about 150 um, but
       from the south end of the spine to the far end of a north slice's pin
       field is about 280 um up and 34 um across, and the evict path from S0
       and S1 to the write registers about 350 um through two merge levels.
     - serious
     - The specification now gives these lengths. They are buffered wires
       within one cycle; in sign-off the top met setup at 1.25 ns (+6.2 ps at
       SS) and, after the B0 round, at 1.20 ns.
     - Run r15, both revisions' top sign-off; to be confirmed at the new spine
   * - 24
     - The floorplan gave 2.1% on VSS beside the banks and 1.01% for the same
       grid, and 1.98% on VDD at the 68 um spine leaves 0.02 points of the
       top's 2.0%; the slices' pins read 1.75% on a planning 40 mW a slice.
     - serious
     - The floorplan now gives one figure per rail with its run: the placed
       estimate at 68.04 um (1.98%, 1.01%, before the tree) and the routed
       sign-off on the workload with the slices' own power (1.45%, 0.78%,
       run r15). A narrower spine sizes its grid and tracks together.
     - Run r15 sign-off; the estimate again with the tree at the new spine
   * - 25
     - Between the two netlists of run r21 the crossings at y = 150.5 um fall
       by 164, not 256, so about 90 bits of the north pair's merge were
       placed south of the line and still cross twice.
     - minor
     - A small placement group for the north pair's merge cells alone, not the
       whole north fence, which packed the south half to 57%.
     - Open
   * - 26
     - The ``scan_*`` ports carry 40% of the ``clk_core`` period in ``func``,
       and the slice's scan inputs arrive at 50%, which seems to leave
       120 ps from the north pins to the south slices.
     - minor
     - None needed: each slice's chains have their own top-level ports, and
       the top's sign-off times the path from the pin through the spine into
       the slice's view in ``func``; the slice's 50% applies to its own
       sign-off only. The top met setup in both modes in run r15.
     - Run r15, top sign-off
