Verification
============

The top-level testbench drives ``jasper_rop`` through its ports only and
compares what it leaves in L2 with a reference model. The model
(``model/rop_model.py``) applies the rules of the interface specification to a
sequence of register writes and quads and gives the L2 image after a flush.
``model/make_cases.py`` uses it to write one case file for each run into
``tests/cases``. A case file holds the L2 image to load, the register accesses,
the quads, the reset steps and, after each flush, the expected tile states and
the decoded samples of every tile that the run touched.

You regenerate the cases and run the bench from the repository root:

.. code-block:: sh

   make -f tb/bench.mk cases
   make -f tb/bench.mk bench
   make -f tb/bench.mk bench BENCH_PERIOD=1.2

Each run is one call of the bench with ``+test=NAME``. It ends with
``BENCH PASS`` or ``BENCH FAIL`` and prints its progress (phases, quads
accepted, image checks, resets) as it goes. Logs are written to
``build/bench/run.NAME.log``.

Reference model
---------------

The model computes every FP16 multiply, add and one-minus exactly with Python
fractions and rounds the result once, so the rounding rules hold by
construction. It keeps the L2 image as lines and writes every change through,
which gives the image that a flush would leave. For each tile it also records
whether its stored bits changed. A tile that was touched but not changed may
or may not be written back, so the bench accepts both its old state and the
state that a write-back would give. Its decoded samples are the same either
way.

The model refuses a step whose outcome the specification leaves open, and the
generator then alters or drops that quad or reorders the commands. These are
the open cases:

* A fast clear that would drop a dirty tile outside its cleared range.
* A change of a clear value while a tile that was filled from the old value
  may still be resident or written back.
* An expanded pixel that receives a full blend mask under a factor or
  equation code that only acts as another code (factors 10 to 15, equations
  5 to 7).
* Quads outside the surface pitch or whose tile index wraps.

Bench
-----

==================  ==========================================================
File                Content
==================  ==========================================================
``jasper_rop_tb``   Clocks, resets, quad source, register host, reset checks,
                    image check, workload figures and the case interpreter
``rop_l2_model``    L2 memory, link timing and the checks of the ROP's link use
``bench.mk``        Targets ``cases``, ``bench`` and ``bench-build``
==================  ==========================================================

``clk_core`` takes its period from ``+period_ns`` (1.25 ns by default).
``clk_reg`` runs at 20 ns with its first edge at 7.3 ns, so the two clocks do
not share edges. A watchdog stops a run after 300 us of simulated time, and a
second one fails a run in which no quad, L2 line, register access or link-up
moves for 20,000 cycles.

The L2 model returns a random pool of 1 to 15 credits of each kind after every
rise of ``l2_link_up``, unless the case fixes it. It answers reads after a
random latency, in random order across lines, with the four beats of a line in
order and with random gaps. A written line becomes visible after a random
delay, and the write credits return in line order once each line is visible.
While ``l2_link_up`` is low it drops pending read data and any unfinished
write line.

Checks in every run
-------------------

=================================  ==============================================
Check                              Fails when
=================================  ==============================================
Read request                       No read credit, a tag already outstanding, the
                                   line has a write outstanding, or the link is
                                   down
Write beat                         No write credit at the first beat, another
                                   address within the line, ``l2_wr_last`` not on
                                   the fourth beat exactly, or the link is down
Core reset                         ``quad_ready``, ``l2_rd_req_valid``,
                                   ``l2_wr_valid`` or ``l2_link_up`` is high from
                                   the third ``clk_core`` edge after the pin falls
                                   until the first edge after it rises, or
                                   ``l2_link_up`` does not rise within 2,000
                                   cycles
Register reset                     ``reg_ack`` is high from the third ``clk_reg``
                                   edge after the pin falls
Register handshake                 ``reg_ack`` rises with no request pending, or
                                   rises after four ``clk_reg`` edges of a core
                                   reset
Register read                      The value differs from the model's
Image after a flush                A tile state is not allowed, a decoded sample
                                   or expanded flag differs, an expanded pixel has
                                   pointers, a flag is set in a tile that is not
                                   expanded, or metadata bits above the flags are
                                   set
=================================  ==============================================

Runs
----

==================  ==========================================================
Run                 What it adds
==================  ==========================================================
``random_modes``    Random blend, depth and stencil modes over eight segments,
                    overlapping quads, commands right after the last accepted
                    quad, fast clears with new clear values, L2 rewritten
                    after a flush, surfaces moved, read-back of every
                    register, writes to read-only and unlisted addresses, and
                    ``PERF_QUADS`` against the quads sent while counting.
                    Then four factor passes over four tiles of slice 0, each
                    blending every pixel once (see below)
``stencil_alpha``   The same with alpha-to-coverage and the stencil test in
                    most segments
``expand``          Pixels that expand to three and four colors from a small
                    palette, blends in place, returns to one color, and
                    evictions and refills of compressed and expanded tiles
                    beyond the cache size
``expand_margin``   Each slice in turn fills seven of its eight color slots
                    with cleared tiles: three victims, two dirty and one
                    clean, and four tiles whose pixels hold two colors. The
                    four tiles' quads then come back to back, and every pixel
                    gains a third and a fourth color under a blend that reads
                    the destination, so that each expansion after the first
                    finds no free slot and evicts a victim. In slices 1 and 3
                    the four tiles take the low slots, where the victim search
                    starts, so tiles still waiting at the input are evicted
                    and filled again as expanded tiles
``status``          24 tiles in 24 tile-status lines of a 1,022-tile pitch, a
                    fast clear of the whole color status surface and a fast
                    clear of part of the depth status surface
``clear``           Fast clears and flushes issued right after the last
                    quad while fills are in flight (60 to 160 cycles of read
                    latency), with dirty tiles, clean resident tiles and tiles
                    beyond ``TILE_COUNT``
``refill``          Tiles of one slice cycled with 400 to 600 cycles of write
                    visibility, so that a tile is read again right after its
                    eviction. The run fails unless some read comes within 100
                    cycles of its line's write credit
``core_reset``      A core reset while reads and a write line are
                    outstanding, a quad and a register read in the first cycle
                    after it, a core reset while a mode write waits for a
                    drain (the write must be acknowledged after the reset and
                    read back), and a rebuilt image checked after each
``reg_reset``       A register reset while a flush waits for its only write
                    credit. The first access after it must read the ID and be
                    acknowledged with no write outstanding, and no write may
                    follow
``reset_sweep``     Minimum-length resets from a random start: the core reset
                    alone, the register reset alone, then both. Then a mode
                    write is hit in every ``clk_reg`` cycle of its transfer by
                    a register reset, and at three ``clk_core`` offsets within
                    each of those cycles by a core reset alone and by both
                    resets. Each reset is followed by a quad and a register
                    read in the first cycle after it, and the register must
                    hold its old value, its new value or, after a core reset,
                    zero
``workload``        28 passes of 8 resident tiles in tile order, 16 quads a
                    tile and one quad offered every cycle, counted from the
                    third to the twenty-fifth pass
``resident``        7 passes of 24 tiles in tile order, six a slice, counted
                    from the third to the sixth pass, then 400 quads of
                    slice 0 at full rate on 12 positions under a blend that
                    reads the destination, so that the distributor backs up
                    behind the slice
``evict``           Ten tiles in each of slices 0 and 1 with two read
                    credits, dirty and clean in turn, so that color and depth
                    victims of both kinds are evicted. At a pitch of 1,024 all
                    their tile-status lines share one slot of the status
                    cache, so an eviction's status update misses while
                    another slice's fill reads. Then two rounds in which six
                    one-slot tiles and one expanded tile take every color slot
                    of each slice before a partial quad expands one of them,
                    so that the expansion evicts a clean or a dirty tile
==================  ==========================================================

The ``expand_margin`` run is part of ``make bench`` but not of the sign-off
bench, whose list (``RUNS`` in ``scripts/write_designs.py``) already holds
the twelve runs that the sign-off tool accepts, so the coverage and mutation
checks do not count it. It passes on the RTL in under a second. It fails with
68 pixel mismatches in each of slices 1 and 3 on a copy of ``slice_tags`` that
fills with one free slot, at its first image check with 6 pixel mismatches
on a copy that counts expansion slots as free, and with one mismatch when one
expected sample in its case file is changed (run r16).

The run drives the RTL's worst case only. When an expansion searches for a
victim, the pixel queue and the quad in issue hold the expanding tile and at
most one other, since the four queue entries leave room for the pixels of one
more quad. A probe in a copy of the bench, on slices 0 and 1, saw eight
expansions, five of them with no free slot, and never more than two locked
slots. The expansion model (:doc:`models`, section Expansion model)
checks the slot rules with up to three other tiles held, and shows that four
would deadlock.

The factor passes use the factor codes that random blends seldom draw:
one minus the destination color and alpha (7 and 9), one minus the source
color (3) and one minus the source alpha (5). Every stored pixel holds two
colors from a palette whose color channels lie in [2^-6, 0.5) and whose alpha
lies in [0.25, 1), so one minus a stored value takes the short path of the
one-minus unit for small operands in both color lanes. In the second pass the
source red lies in [2048, 4096) with an odd mantissa, where one minus it
borrows through the low bits. In the fourth pass the source green lies
between -2^k and 1 - 2^k for k from 1 to 10, so one minus it carries into the
next binade. The L2 image is loaded again before each pass, and each pass
ends with a flush and an image check.

The workload run prints ``FIGURE quad_rate``, ``FIGURE fragment_rate`` (the
least slice) and ``FIGURE depth_rate`` (the least slice, in samples) from
``PERF_CYCLES``, ``PERF_QUADS``, ``PERF_FRAGMENTS_k`` and ``PERF_DEPTH_k``,
truncated to four decimals. It fails if ``PERF_CYCLES`` or ``PERF_QUADS``
falls outside the window that the bench measured between its two
``PERF_CTRL`` writes. The same run gives the activity for power.

The workload and resident runs also fail if ``PERF_QUADS`` is more than two
below ``PERF_CYCLES``, since the interface specification requires one quad a
cycle with every tile resident, in tile order too. The two quads of slack
cover the edges of the counted window. The resident run keeps six tiles a
slice resident, fewer than the seven compressed color tiles that eight slots
with one kept for expansions hold (specification, section Memories).

Coverage
--------

The sign-off tool measures the line and branch coverage of the RTL over the
bench runs of a level, against the specification's bar of 90% of lines and of
branches. The top level counts every run. The slice is measured where it
stands in the top, over the runs ``workload``, ``random_modes``, ``expand``
and ``evict`` (``SLICE_RUNS`` in ``scripts/write_designs.py``), and its four
instances count as one. You run both from the repository root, one after the
other:

.. code-block:: sh

   signoff run signoff/jasper_rop.toml --only coverage --out build/cov/jasper_rop
   signoff run signoff/rop_slice.toml --only coverage --out build/cov/rop_slice

The figures of the last runs into these folders:

=====  ========================  =========================  =========================
Level  Run folder                Lines                      Branches
=====  ========================  =========================  =========================
Top    ``build/cov/jasper_rop``  1,523 of 1,525 (99.869%)   679 of 680 (99.853%)
Slice  ``build/cov/rop_slice``   835 of 837 (99.761%)       354 of 355 (99.718%)
=====  ========================  =========================  =========================

The arms below cannot be reached by any input, and each has an exclusion
with its full reason in ``signoff/jasper_rop.toml`` and, for ``slice_tags``,
in ``signoff/rop_slice.toml`` too. An exclusion matches a whole source line,
so it also leaves out the covered arm of the same line.

==============  ==================================  ==============================================
Module          Arm                                 Why it is never taken
==============  ==================================  ==============================================
``rop_l2_arb``  Wait in ``FILL_LOOKUP``             A fill starts only while the tile-status cache
                                                    is idle and no status update is pending, and
                                                    neither can change in the next cycle
``slice_tags``  ``command_kind`` 3 at a command     The top sends command kinds 0 to 2 only
``slice_tags``  Expansion with no candidate         With every color slot in use, at least three
                                                    valid slots are neither the base tile nor
                                                    locked by the queue or the quad in issue
``slice_tags``  Fill request without ready          The arbiter raises the slice's ready again
                                                    before the slice can request its next fill
==============  ==================================  ==============================================

The default arm of the sequencer's state case in ``slice_tags`` is not
reached either, because every value of ``state_t`` has its own item. It is
left uncovered at both levels (two lines and one branch), since its text
equals that of a reachable default arm in the same module.

Case files
----------

Every line starts with one letter. The bench reads the file with ``$fgets``.

======  ===============================================================
Letter  Meaning
======  ===============================================================
``P``   Progress message, printed once the queued quads are accepted
``L``   L2 pools, read latency, visibility delay and gap percentage
``D``   Percentage of cycles in which a waiting quad is offered
``K``   Reset step: initial resets, ``core_traffic``, ``core_access``,
        ``reg_flush`` or ``sweep``
``I``   L2 line to load
``W``   Register write after every queued quad is accepted
``A``   Register write that leaves the quads running
``R``   Register read with the expected value and mask
``Q``   Quad to queue
``S``   Wait until every queued quad is accepted
``N``   Wait until this many quads are accepted
``C``   Tile to check, followed by 64 ``E`` lines, one a pixel
``Y``   End of an image check
``M``   Minimum of a bench counter
``F``   Print the workload figures
``T``   Require at least one quad a cycle, less the given slack, over the
        counted window
``X``   End of the run
======  ===============================================================

Scan shift
----------

.. code-block:: sh

   tests/scan/run.sh
   tests/scan/run.sh build/jasper_rop/3_place.odb
   tests/scan/run.sh --netlist build/scan/NAME.v

``tests/scan/run.sh`` writes the gate netlist of a placed or routed database
(``build/rop_slice/3_place.odb`` by default) with OpenROAD into
``build/scan/LEVEL`` and shifts every chain at once in Icarus, with
``scan_en`` and ``test_mode`` at 1, the clocks at 10 ns and the resets held
deasserted. It first traces each chain from its ``scan_in`` bit through SI to
QN stages, buffers and inverters to its ``scan_out`` bit, which gives the
length, the polarity and the clock of the chain. It then drives a
pseudo-random sequence into each chain for twice the longest chain plus 64
cycles, and each ``scan_out`` bit must return every bit after exactly the
traced length with the traced polarity. A trace that stops or forks, a scan
flop on no chain, a wrong bit or an X after the chain has filled fails the
run. The cells are the kit's RVT models without their timing checks (the LVT
cells take the same models under their own names), and the flops are
rewritten as edge-triggered processes whose outputs change 50 ps after the
clock, since the zero-delay clock gates would otherwise race the data. The
SRAMs and the clock gate use the models in ``tb/models``. At the top
the slices are empty stubs, so only the three top chains are shifted there,
and the trace follows a stub only into its ``scan_in`` pins, since its
functional inputs are loads of the chain flops' outputs. An instance that
shares the name of a net, which Verilog forbids, stops the run.
To see the check fail, the SI pin of the 2,001st flop of the ``scan_in[2]``
chain was tied to that flop's D net in a copy of the slice netlist. The trace
then stops after the flop before it, and the run fails in 9 s. With the
flop's SE tied low instead, the trace is unchanged, and the shift fails
because all 4,794 checked bits of that chain are X (1,377 s). The table
gives the run on ``build/rop_slice/3_place.odb``, which passed in 1,435 s.
None of the chains contains an inverter.

==================================  ========  ======  =======  ========
Chain                               Clock     Flops   Buffers  Polarity
==================================  ========  ======  =======  ========
``scan_in[0]`` to ``scan_out[0]``   clk_core  4,727   1        inverted
``scan_in[1]`` to ``scan_out[1]``   clk_core  4,728   2        true
``scan_in[2]`` to ``scan_out[2]``   clk_core  4,727   1        inverted
``scan_in[3]`` to ``scan_out[3]``   clk_core  4,728   1        true
==================================  ========  ======  =======  ========

The placed top of run r08 (``build/jasper_rop/3_place.odb``, around the
287.820 x 140.400 um slice) passed in 341 s, with 4,077, 4,076 and 8,001 bits
checked on its chains:

==================================  ========  ======  =======  ========
Chain                               Clock     Flops   Buffers  Polarity
==================================  ========  ======  =======  ========
``scan_in[0]`` to ``scan_out[0]``   clk_core  4,010   4        true
``scan_in[1]`` to ``scan_out[1]``   clk_core  4,011   166      inverted
``scan_in[2]`` to ``scan_out[2]``   clk_reg   86      1        true
==================================  ========  ======  =======  ========

Flat timing
-----------

``scripts/flat_timing.tcl`` times the whole hierarchy in OpenSTA: the routed
top's netlist and SPEF, and the routed slice's netlist with its SPEF read
into each of the four instances (``read_spef -path``), under the top's SDC of
one mode, with propagated clocks and the SRAMs' 10% derate. Each net that
crosses a slice's edge is then read again from ``stitched.spef``, which
``scripts/stitch_spef.py`` writes from both levels' SPEF: the top's part of
the net and the slice's port net of every copy on it, joined at the pin, with
coupling capacitors to ground. Read per level alone, the timer takes the
top's part of such a net and drops the slice's, so that a slice output
driving 13.7 fF of its own wire was timed with 4.4 fF (run r29). The script
checks that the driver of ``u_slice0/evict_data[0]`` sees at least the wire
that the stitched file gives for its net. ``make signoff``
runs it for ``func`` and ``shift`` at SS and FF. It judges paths from
register to register, which include every path between the top and a slice,
and fails on negative setup slack at SS, negative hold slack at SS or FF, a
driver that no SPEF annotates (input ports that reach no pin are listed
apart) or an empty path report. Port paths are listed but not judged: their
budgets count from the mean clock arrival of the top's own registers, which
the top's sign-off times, while in one flat netlist the mean takes in every
slice register as well.

The check failed on the r09 top, whose 25 unloaded buffers had no
parasitics, and on the r12 top, whose hold at SS was -75.0 ps between two
scan neighbours under one clock gate. It fails on a missing stitched file,
and ``stitch_spef.py`` fails when no top net reaches a slice pin (both seen
in run r29).

The top's drop at the slices' supply
------------------------------------

The sign-off command's drop analysis takes a hardened block's current in at
the middle of each of its supply pin shapes, so each slice's power enters
the top at 13 points on its M6 straps, and most of the drop that it reads
there lies on the slice's own straps (run r29). Until that changes,
``scripts/slice_supply_drop.tcl`` measures the top's share: it copies the
routed top, cuts the slice's supply pins in its abstract into pieces 1 um
long, so that each slice's current is drawn along its straps, gives each
slice its workload power from its own sign-off report and every other cell
none, and runs OpenROAD's solver over the top's M9 supply pins, with M8 and
M9 at M7's sheet resistance (the technology LEF gives them none). It fails
above the top's 2.0%, on a database without ``rop_slice``, and without a
slice power (both tried in run r29). ``make signoff`` runs it for both
revisions. The top's own cells are judged by the sign-off command.

Clock skew and insertion delay
------------------------------

``scripts/clock_report.tcl`` reads one routed level (netlist, SPEF and its
functional SDC) in OpenSTA at one corner and writes the insertion delay from
``clk_core`` to every register and SRAM clock pin (earliest, mean, median and
latest, with the five earliest and latest pins) and the worst setup and hold
skew between related registers as the timer reports it, uncertainty and
common path pessimism removal included. At the top, each slice's clock pin is
listed apart, with the mean register arrival that its timing view gives
(``rop_slice_CORNER.latency``). ``make signoff`` runs it for both levels at SS
and FF. It reports and does not judge, and it fails on a missing input, a
level without ``clk_core``, fewer than two clock pins with an arrival, or a
skew report that it cannot read. It failed as it should with the SPEF of the
run r15 slice missing.

On the run r15 databases it gave:

==========  ======  ============================  ==========  =========
Level       Corner  Insertion, min to max (ps)    Mean (ps)   Hold skew
==========  ======  ============================  ==========  =========
rop_slice   SS      509.0 to 797.7                570.1       -386.2
jasper_rop  FF      311.4 to 379.0                344.0       -250.4
==========  ======  ============================  ==========  =========

At FF the top's four slice clock pins are reached at 159.7 to 164.6 ps, so
the slices' registers sit at a mean of 323.4 to 328.3 ps, about 17 ps ahead
of the top's.

Not checked
-----------

* Throughput outside the workload and resident runs, and the stall cycles of
  misses, expansions and commands.
* The victim search of an expansion with more than one other tile held,
  which no input reaches in the RTL. The expansion model covers it.
* ``PERF_FRAGMENTS_k`` and ``PERF_DEPTH_k`` outside the workload, and their
  exact values within it. The specification does not say whether a pixel with
  an empty blend mask passes the color loop.
* ``STATUS`` while traffic runs, and ``COMMAND`` read back.
* Which tiles stay resident, which lines are read or in which order, beyond
  the link rules. Expansion words of pixels whose flag is clear.
* The L2 image of tiles that were dirty when a core reset hit.
* ``scan_out`` and the scan mode in the bench, where ``scan_en`` and
  ``test_mode`` stay low. The scan shift check only shifts, so capture is not
  checked.
* The partition ports of ``rop_slice``, which the bench cannot reach.
* Quads whose tile index wraps or whose column lies beyond the pitch.

Known survivors
---------------

The mutation check of the sign-off tool leaves these mutants of the top
level alive. None of them changes a result, an order or a port value that the
specifications define at the top-level ports, so no bench check can catch
them.

======  ====================================  ===============================================
Number  Change                                Why no port behaviour changes
======  ====================================  ===============================================
5       ``u_slice1.u_hazard.empty`` stuck     The tracker holds a quad from the cycle after
        at 1                                  its issue to the cycle after its retire. In
                                              each of those cycles the issue register, the
                                              depth loop, the pixel queue or the color loop
                                              holds it, so ``slice_idle`` is the same
                                              without the term.
29      ``entry_valid[2]`` inverted in the    When an expansion starts, the loops are
        ``locked`` mask of ``u_slice1``'s     drained, so the queue holds at most three
        queue                                 pixels behind the stalled one. Pixels of
                                              another tile there belong to the quad still in
                                              issue, whose slot is locked anyway. A stale
                                              entry that locks one more slot only moves the
                                              victim choice, and at least two candidates
                                              remain. Which tiles stay resident is open.
33      ``pending_line[3]`` inverted in       The only changed case is a pending metadata
        ``pending_line != 16``                beat that waits for ``evict_ready``. The bank
                                              is then read again, but the beat takes its
                                              data from the pointer array. This costs power
                                              only.
92      ``REQUEST`` case match stuck at 1     ``fill_req_tile`` is loaded in other states too,
        for ``fill_req_tile``                 but only with the tile of the current fill.
                                              The arbiter takes the tile only with
                                              ``fill_req_valid``, so the change stays in a
                                              don't-care value.
94      ``~capture_valid`` stuck at 1 in      ``slice_idle`` of slice 2 falls one cycle
        ``u_slice2.u_input.empty``            later, in the third cycle after
                                              ``quad_valid`` at the slice port instead of
                                              the second. The top waits eight quiet cycles
                                              before it trusts ``slice_idle``, and commands
                                              come only then, so only a bench of the
                                              partition ports can see it.
98      ``u_evict_queue.closed`` stuck at 1   A fill no longer waits for the grant to close.
                                              It still waits until the evict queue is empty
                                              and the last status update has started, which
                                              keeps a slice's eviction ahead of its own
                                              refill. Fills only start sooner. Catching it
                                              would need a rule that orders a fill after the
                                              evictions of other slices, which the
                                              specification leaves free.
101     ``command_start`` stuck at 0 for      ``locked`` is also loaded in a cycle in which a
        ``u_slice2.u_tags.locked``            command starts. It is read only in the
                                              expansion state, which always loads it first.
======  ====================================  ===============================================

Run r12 drew the top's mutants again after the RTL change of 6c55fcc and
caught 26 of 30 (86.7%) and 18 of 20 in control logic (90%). Its survivors
5, 33 and 94 are the rows above, and 30 and 99 make the changes of rows 29
and 98. Survivor 8 ties ``above_sum[12]`` to 0 in the select of
``above_kept`` in the one-minus unit of the source green of ``u_slice0``
(``rtl/slice_fp16_one_minus.sv``, line 129). It changes one minus a negative
green only where the sum carries into the next binade and is not a power of
two. This holds for the 2,036 values between -2^k and 1 - 2^k for k from 1
to 10, and for -1.5 the unit then gives 3.0 instead of 2.5. No run drew such
a green under factor 3 in slice 0, so the fourth factor pass of
``random_modes`` was added. It draws only such greens and blends under the
destination factor one minus the source color. The run passes on the RTL.
With the select tied low in a copy of the RTL, in ``u_slice0`` only, it fails
with 256 pixel mismatches at the image check of that pass, and it still
passes with the case file from before the pass. The top's mutation check has
not been run again since. You repeat the run from the repository root:

.. code-block:: sh

   make -f tb/bench.mk bench BENCH_RUNS=random_modes

The check of ``rop_slice`` places its mutants in ``u_slice0`` and runs the
slice runs. Before the factor passes it caught 23 of 30 mutants over all
modules. Its last run caught 27 of 30 (90%, at least 85% needed) and 16 of 20
in control logic (80%, at least 70% needed). The factor passes catch mutants
1, 26, 28 and 29 of that draw. Each of them, injected into a copy of the RTL,
makes ``random_modes`` fail, and the run passes on the RTL itself. These
mutants survive:

======  ====================================  ===============================================
Number  Change                                Why no run catches it
======  ====================================  ===============================================
4       Bit 1 of ``start + 3'(k)`` stuck at   ``depth_pick`` is read only when every depth
        0 for ``k`` = 7 in ``depth_pick``     slot is valid, and the term for ``k`` = 0 then
                                              picks ``start`` whatever the others give. Over
                                              all 2,048 inputs of ``pick`` the mutant changes
                                              4 results, none with eight valid slots.
16      ``head_flag`` stuck at 1 for          Only the second slot of a pixel that needs an
        ``slot_kind`` of a second slot        expansion changes, from kind 0 to kind 2.
                                              ``slice_loop`` uses the kind only for a slot
                                              that reads the bank or writes the pointers,
                                              and this slot does neither.
17      Bit 4 of the offset in                The offset then lies past the 16-bit vector,
        ``quad_coverage[4 * pixel +: 4]``     where the standard gives X. Verilator keeps
        inverted                              only the four low bits of the offset, so the
                                              simulated coverage is the same for every
                                              input.
95      ``command_valid`` stuck at 1 as the   The top sends a command only after every slice
        load enable of ``pending_kind``       has been idle with the quads held, so
                                              ``command_start`` comes in the cycle after
                                              ``command_valid``, when both forms hold the
                                              same kind. A probe in a copy of the RTL saw
                                              532 starts in the twelve runs, all in that
                                              cycle.
102     ``return_state[1]`` stuck at 1        After a victim is dropped to make room, the
                                              sequencer flushes every dirty tile and drops
                                              all before the miss retries its fill. This
                                              costs evictions and refills only, and which
                                              tiles stay resident is open.
106     ``command_valid`` stuck at 0 in       The start then differs only if a second
        ``~command_valid`` of                 command pulse arrives while one is pending,
        ``command_start``                     which the top never does. The same probe saw
                                              no such cycle.
107     ``fill_valid_q`` stuck at 1 for       ``fill_expanded`` is also loaded between
        ``fill_expanded``                     beats, but the sequencer leaves ``FILL`` on the
                                              last beat, which loads it with that beat's
                                              state, and it is read only in ``FINISH``.
======  ====================================  ===============================================

You repeat the slice's check from the repository root:

.. code-block:: sh

   signoff run signoff/rop_slice.toml --only mutants -j 4 --out build/signoff/rop_slice_mutants
