Jasper-ROP protocol models
==========================

Two Murphi models check the ordering and replay rules of the tile caches and
of the L2 link while the RTL is written, and a third checks that an expansion
always finds a slot in the slice's cache of eight color slots. The checker is
Rumur (Debian package ``rumur``). Each model is run at the smallest size at
which requests collide.

==================================  ==============================================
File                                Contents
==================================  ==============================================
``model/murphi/rop_protocol.m``     Messages between slices, arbiter, tile-status
                                    cache and L2, with link reset, flush and fast
                                    clear
``model/murphi/slice_pipeline.m``   One slice, cycle by cycle: input queue, hazard
                                    tracker, banks, depth and color loops,
                                    depth-to-color queue, expansion, fills and
                                    evicts
``model/murphi/slice_expansion.m``  The pipeline model at 8 color slots with the
                                    slot rules of the RTL
``model/murphi/model.mk``           Make fragment with the target ``model``
==================================  ==============================================

Running the models
------------------

``make -f model/murphi/model.mk model`` writes each model and its variants
to ``build/model/``, translates them with Rumur, compiles the C output with
``cc -O2 -mcx16 -lpthread`` and runs each verifier with two threads. A variant
is the model with one switch constant set to true or one size changed. The
target fails if a checked model or a variant expected to pass finds an error,
if any other variant does not fail with its expected error, or if any run
takes longer than 600 s. Each run leaves its log, with
any counterexample trace, in ``build/model/NAME.log``. The whole target takes
seven to nine minutes, most of it in the checked models and the three
deadlock variants of more than 700,000 states. The top-level ``make model`` includes the fragment.

Results
-------

Times are wall-clock times of the verifier alone with two threads, on the
shared 15-core machine, and vary by up to a third with its load. The
translation and compilation add about ten seconds a run. A failing run stops
at its first error, so its state count depends on the order in which the two
threads search and changes a little from run to run.

==================================  ==================  ==========  ======  ====================================
Run                                 Size                States      Time    Result
==================================  ==================  ==========  ======  ====================================
``rop_protocol``                    see below           1,738,860   71 s    No error, liveness holds
``rop_protocol_read_bypass``        planted bug         19,095      0 s     Refill returns the old data
``rop_protocol_no_write_hold``      finding 1           204,265     2 s     Flushed image differs from the data
``rop_protocol_early_pools``        finding 2           74,328      0 s     Status read returns a stale line
``rop_protocol_ack_own_credits``    finding 3           62,524      0 s     Flushed image differs from the data
``rop_protocol_no_fill_order``      finding 4           2,297       0 s     Refill returns the clear value
``rop_protocol_no_wait_idle``       check               85          0 s     Command starts with a fill in flight
``slice_pipeline``                  3 slots             340,590     29 s    No error, liveness holds
``slice_pipeline_four_slots``       4 slots             870,384     72 s    No error, liveness holds
``slice_pipeline_no_reserve``       3 slots, finding 5  729,758     70 s    Deadlock
``slice_pipeline_one_reserve``      3 slots, finding 6  729,278     67 s    Deadlock
``slice_pipeline_no_phase_rule``    4 slots, check      13,743      0 s     Depth read and write on one bank
``slice_pipeline_no_color_hazard``  3 slots, check      1,782       0 s     Color read before the older write
``slice_expansion``                 8 slots             146,973     17 s    No error, liveness holds
``slice_expansion_four_others``     8 slots, 4 held     911,341     129 s   Deadlock
``slice_expansion_seven_slots``     7 slots             184,875     23 s    Deadlock
``slice_expansion_no_reserve``      8 slots, none kept  139,574     17 s    No error, liveness holds
==================================  ==================  ==========  ======  ====================================

The four ``slice_expansion`` rows come from run r16, in which the whole
target took 483 s.

Two larger sizes were run once by hand and are left out of the target to
keep its run time down. The protocol model with two lines a tile found no
error in 11,752,348 states in 496 s, and the pipeline model with a two-entry
input queue found none in 1,591,022 states in 164 s, liveness included in
both.

Protocol model
--------------

The model has two slices, each owning one of two tiles, and the two tiles
share one tile-status line. The read pool holds one credit and the write
pool two. The read channel has two tags, so that a credit returned before
its data lets a second read go out. Tile data takes three values: the clear
value and two values that quads write.

It covers:

* fill requests, the status lookup, the line reads and the fill response;
* evictions as line writes followed by the status update in the tile-status
  cache, and write-back or replacement of the status line at any time;
* read and write credits, with write credits returned in line order once the
  line is visible, while the L2 may make lines visible in any order;
* reads held while a write of the same line is outstanding;
* the link reset at any point, which drops pending read data and the line
  being streamed, clears every core structure and restarts a command in
  progress, and after which the L2 returns both pools;
* flush and fast clear, each started only when every slice and the arbiter
  are idle, and acknowledged after the write credits.

It checks that one slice owns a tile, that a refill returns the last written
data, that the L2 image after a flush or fast clear equals the last data
(cleared after a fast clear), that a read returns the last whole write of its
line, that write credits come back in line order, that credits are conserved,
and that from every state the traffic can drain with all credits returned. A
message that its receiver does not expect, such as read data on an idle tag
or a credit beyond the pool, is an error.

It leaves out the depth surface, the ``EXPANDED`` state and the number of
lines it implies, beats other than the first and last of a write, mode
writes other than flush and fast clear (a base or pitch write is a flush
followed by a register write), ``rst_reg_n``, the four-ahead ready rule of the
slice ports, and more than one status line. A tile has one line in the checked
size, which is enough for the status update to race with the line write.

Pipeline model
--------------

The model has one slice with 3 color tile slots, 2 tiles, 2 positions on 2
banks (a position's bank is its number), a hazard tracker of 2 entries, a
one-entry input queue and the four-entry depth-to-color queue. Each step is
one clock edge, with its inputs chosen freely: an arriving quad, whether the
quad at color issue needs an expansion, a victim and the end of a fill or
evict. Since a quad may arrive in any cycle, a one-entry input queue already
offers every order of quads to the pipeline.

It covers the read phase (each cycle reads one bank, the other bank takes the
writes), the depth loop reading at edge 0 and writing at edge 3, the color
loop reading at 0 and writing at 9, the tracker, the queue, the expansion at
color issue (stall, drain the color loop, take a free slot or evict a victim)
and fills and evicts with an empty pipeline. Each quad carries the number of
older overlapping quads that have not yet written, taken when it arrives and
counted down by their writes, which the pipeline logic does not use.

It checks that a read and a write never meet on one bank, that a quad reads
depth or color only after every older quad at the same position has written
it, that overlapping quads retire in order, that fills and evicts see an
empty pipeline, that a tile held by a quad stays resident, and that from every
state the slice can drain. Since the color write comes at edge 9, the next
overlapping color read comes at edge 10 at the earliest, and the tracker holds
it exactly that long.

With 3 slots the reservation rule below lets only one tile be in flight, so
two tiles never meet on a bank there. The 4-slot run checks two tiles in
flight, with the tracker full and reads of both tiles on one bank.

It leaves out data, blending and recompression, the depth tile cache (every
quad's depth tile is taken as resident), dirty state (every victim is written
back), recompression of a whole tile and the slice ports.

Expansion model
---------------

The expansion model is the pipeline model with the slot rules of
``slice_tags`` at the real size of 8 color slots. A fill starts only while two
slots are free, one for the tile and one kept for an expansion, whatever the
state of the tile, so the fill of an expanded tile may take the kept slot. An
expansion takes a free slot if there is one and otherwise evicts a resident
tile that no pixel in the pipeline holds. There is no admission rule at the
input.

The model has 5 tiles with one position each, a hazard tracker of 4 entries,
the one-entry input queue and the four-entry pixel queue. Five tiles is the
smallest count at which an expansion has to evict: the tile that expands,
three other tiles in the queue and one victim. Both loops write one edge
after their read. Tiles are a scalarset, so the checker folds states that
differ only in the names of tiles, and every tile starts compressed in L2.

An expansion looks for a victim only once both loops are empty, so only the
queue holds tiles then: the expanding tile at its head and at most three
others. With no free slot every slot holds a base tile or the expansion slot
of another base tile, and the expanding tile has none, so at least five base
tiles are resident and one of them is a victim. The model checks this for
every order of arrivals, expansions, victims and fill and evict ends, with the
invariants and the liveness property of the pipeline model. In the RTL the
quad in issue also holds its tile, but the four queue entries then leave room
for the pixels of only one other tile, so the RTL holds fewer tiles than the
model allows.

It leaves out what the pipeline model checks at 3 and 4 slots: two positions
a tile on two banks (every read here is on bank 0) and the loop edges 3 and 9.
With those, the model did not finish in 300 s (run r16). It also leaves out
the round-robin victim order of the RTL, since the model takes any victim
that no pixel holds.

Three variants change one input each. With a five-entry queue and a
five-entry tracker, four other tiles can be held, and the model deadlocks.
In the trace of run r16, tiles 0, 4, 2, 3 and 1 are filled, which leaves
three slots free, and tiles 1, 3 and 0 expand into them. A pixel of tile 4
then needs an expansion at the head of the queue, with pixels of tiles 1, 3
and 2 behind it and one of tile 0 in the depth loop. No slot is free and all
four other tiles are held, so no victim is ever allowed. With 7 slots the model deadlocks with
three other tiles held, so the margin is one slot. Without the kept slot,
where a fill needs room for its tile only, the model finds no error: at 8
slots the size of the queue, not the kept slot, ensures a victim. The RTL
still needs the kept slot, because the fill of an expanded tile takes its
expansion slot from the two free slots. A copy of ``slice_tags`` that fills
with one free slot put the expansion lines of a refilled tile into a slot in
use and failed the bench run ``expand_margin`` with 68 pixel mismatches in
each of slices 1 and 3 (run r16).

Decisions
---------

The specification leaves the following open. The models take these choices,
and the RTL should take the same ones or rerun the models.

* The arbiter serves a slice's fill only after that slice's earlier eviction
  has applied its status update. The slice port has no eviction-done signal,
  so the order has to be kept in the arbiter.
* The status update of an eviction is applied once its last line has started.
  That line is then outstanding, so a fill that sees the new status waits for
  the write credit before it reads.
* A read needs a credit and a free tag. The tag is freed by the data, and the
  credit may return before or after the data.
* A line write waits while an earlier write of the same line is outstanding.
* A command starts when no fill, eviction, status read or line write is in
  progress. Write credits may still be outstanding, and the acknowledge waits
  for the whole write pool.
* Fast clear writes the status line as all cleared and keeps it resident and
  clean.
* The L2 makes every whole line that it received before ``l2_link_up`` fell
  visible before it returns the pools.
* A quad holds its color tile from depth issue until it retires, so a held
  tile is never a victim.
* Depth issue counts the quads in the depth loop against the free queue
  entries, with the entry freed by a color issue in the same cycle, so that
  the depth loop never stalls.
* A quad enters the depth loop only while the free slots cover every
  compressed color tile held in the pipeline, its own included, and a fill
  leaves that many slots free. This replaces the single kept slot (finding 6).
  The RTL does not take this rule. It keeps one slot free at each fill and
  evicts a victim for an expansion, which the expansion model checks at 8
  slots.
* A fill or evict starts only with both loops empty and in a cycle in which no
  read issues, and no read issues while it runs.

Findings
--------

1. Two writes of one line. The status cache writes back the status line, and
   before its credit returns a fast clear writes the same line as all
   cleared. The L2 makes the second write visible first, so after the
   acknowledge the status line still says ``COMPRESSED``. The specification
   orders only the credits, so the arbiter has to hold the second write.
2. Whole lines at a link reset. An eviction and the status write-back are
   complete at the L2 but not yet visible when the core is reset. If the L2
   returns the pools at once after ``l2_link_up`` rises, the first fill reads
   the old status line. The specification does not say what the L2 does with
   such lines.
3. Acknowledge after a reset. Slice 0 writes back tile 0, the core is reset
   before the line is visible, and the host's flush is executed again after
   the reset. The flush has nothing to write, so an acknowledge that waits
   only for its own credits comes before the line is visible. The acknowledge
   has to wait for the full write pool.
4. Fill before eviction. Slice 1 evicts its dirty tile and at once misses on
   it again. If the arbiter looks up the fill before the eviction's status
   update, it finds ``CLEARED`` and returns the clear value.
5. No kept slot. With 3 slots, tile 1 expands into the free slot and tile 0
   fills the last one. A quad of tile 0 then needs an expansion while a quad
   of tile 1 waits behind it in the queue. The only victim is held, so the
   slice deadlocks.
6. One kept slot is not enough. Tiles 0 and 1 are resident and one slot is
   kept. Tile 1 expands into it, then a quad of tile 0 needs an expansion
   while a quad of tile 1 waits behind it in the queue. No slot is free and
   the only victim is held, so the slice deadlocks. With the rule in the
   decisions above an expansion always finds a free slot, so it never evicts
   a victim. The cost is that with a single free slot a second compressed
   tile waits at the input until the first has left the pipeline. With 8
   slots, at least four other tiles are resident whenever no slot is free,
   so a single kept slot still finds a victim as long as the pixels queued
   and the quad issued behind a stalled color issue use at most three other
   tiles. The expansion model checks this at 8 slots, and it deadlocks with
   four other tiles held or with 7 slots.
7. Phase rule. The hazard tracker alone keeps overlapping quads off a bank
   that is being written. The phase rule is needed for quads of different
   tiles on one bank. Without it a quad of tile 1 reads depth in the cycle in
   which a quad of tile 0 at the same position writes it.
8. Fill in the cycle of a read. Both loops are empty at the start of a cycle
   in which the queue issues a color read, and the input misses in the same
   cycle. A fill that starts then writes the banks while that quad is in the
   color loop, so "empty pipeline" has to include the read of the current
   cycle.

The planted read bypass fails as expected. Slice 1 evicts tile 1 with new
data, the arbiter sends the first beat of the line and applies the status
update, slice 1 misses on tile 1 again, and its read goes out before the
write credit and returns the old data.

Bench tests
-----------

Each counterexample above becomes a bench test.

=====  ==========================================================================
Test   Sequence and expected outcome
=====  ==========================================================================
B1     Evict a tile with new data and hold its write credit, then refill it.
       The read waits for the credit and returns the new data.
B2     Write back a dirty status line and hold its credit, then fast clear.
       The second write of the line waits for the first credit, and a later
       fill returns the clear value.
B3     Complete an eviction and a status write-back, reset the core before the
       credits return, then fill. The L2 model makes the lines visible before
       it returns the pools, and the fill returns the written data.
B4     Complete an eviction line, reset the core, then flush. The acknowledge
       comes after the full write pool has returned and the L2 image holds the
       evicted data.
B5     Evict a dirty tile and request its refill in the next cycle, with
       ``evict_ready`` low for a while. The refill returns the evicted data.
B6     Write ``COMMAND`` while a fill is outstanding. The command waits until
       every slice is idle.
B7     With one free slot, send quads of two compressed tiles interleaved, each
       needing an expansion. The second tile waits at the input, both
       expansions finish, and no quad is lost.
B8     Send quads of two tiles at the same position, the second three cycles
       after the first. No depth read and write meet on one bank.
B9     Send two overlapping quads one cycle apart. The second reads color ten
       cycles after the first and sees its write.
B10    Miss on a tile while the depth-to-color queue issues a color read. The
       fill starts only after that quad has retired.
B11    Fill seven color slots of a slice, then send quads of four tiles back to
       back whose pixels gain a third and a fourth color. Every expansion after
       the first evicts a tile that no queued pixel holds, and the image after
       the flush matches the reference model (run ``expand_margin``).
=====  ==========================================================================

Specification points
--------------------

The models show these points of ``doc/interface.rst`` to be unclear.

* "The L2 returns write credits in the order of the lines, each once its line
  is visible to later reads" orders the credits but not the writes of one
  line (finding 1).
* "While it is low the L2 drops this unit's pending read responses and any
  unfinished write line" says nothing about whole lines not yet visible
  (finding 2).
* "The access is acknowledged after every L2 write credit of the command has
  returned" is met at once by a command executed again after a core reset
  (finding 3).
* "No fill, evict or tile-status update is in flight" does not say whether an
  outstanding write credit counts. The models let a command start with
  credits outstanding.
* The slice port has no eviction-done signal, so the order of an eviction and
  a later fill of the same tile is kept by the arbiter (finding 4).
