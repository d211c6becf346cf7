Implementation flow
===================

The flow takes the RTL of ``rop_slice`` through synthesis, floorplan and
placement with the ASAP7 kit, Yosys and OpenROAD. Each stage is a plain Tcl or
Python script on OpenDB, run by make from the repository's root, and each
writes its own database under ``build/rop_slice/``. The top level reuses the
level-generic parts (``flow/common.mk``, ``flow/common.tcl``, the synthesis
script, the grid script and the scan scripts) with its own floorplan, pin and
placement scripts.

Running
-------

==========================================  ==========================================================
Command                                     Result
==========================================  ==========================================================
``make -f flow/slice.mk synth``             ``1_synth.v``, ``synth_stats.txt``
``make -f flow/slice.mk floorplan``         ``2_floorplan.odb``
``make -f flow/slice.mk abstract``          ``views/rop_slice.lef``
``make -f flow/slice.mk place``             ``3_place.odb`` and the reports under ``reports/``
``make -f flow/slice.mk views``             the abstract and ``views/rop_slice_{ss,tt,ff}.lib``
``make -f flow/slice.mk check``             ``scripts/check_floorplan.py`` on the placed slice
``make -f flow/slice.mk outline``           the outline's derivation; ``WRITE=1`` stores it
``make -f flow/slice.mk synth-top``         ``build/jasper_rop/synth/1_synth.v``, slice as a black box
``make -f flow/slice.mk`` (``all``)         placement, views and the check
==========================================  ==========================================================

``make b0`` builds revision B0 from the routed A0 levels (see below), and
``make handoff`` collects the hand-off views of both revisions.
``SLICE_RTL`` replaces the list of slice sources, and ``eval "$(make -s -f
flow/slice.mk env)"`` sets up a shell to run one stage's script by hand.

A stage runs again when the content of one of its inputs changes, not their
dates: each stage keeps a stamp with a hash of its input files and settings
(``flow/stamp.py``), and the stamp is rewritten only when the hash differs.
A fresh checkout therefore reuses a surviving ``build/`` folder.

Stages
------

=====================  ==============================  ==============================================
Stage                  Script                          Work
=====================  ==============================  ==============================================
``1_synth``            ``flow/synth.tcl``              Yosys synthesis against the slow corner
``2_1_outline``        ``flow/floorplan.tcl``          netlist, SDC, ``check_setup``, outline, tracks
``2_2_macros``         ``flow/slice_macros.py``        SRAM placement and its legality
``2_3_scan``           ``scripts/scan_swap.py``        every ``DFFHQNx1`` becomes an ``SDFHx1``
``2_4_grid``           ``flow/grid.tcl``               taps, power grid, ``check_power_grid``
``2_floorplan``        ``flow/slice_pins.py``          pins on the spine edge
``3_1_global``         ``flow/global_place.tcl``       timing-driven global placement
``3_2_chains``         ``scripts/scan_stitch.py``      four chains, stitched by location
``3_3_enable``         ``scripts/scan_enable.py``      buffer tree of ``scan_en`` by location
``3_place``            ``flow/place.tcl``              repair, detailed placement, reports
=====================  ==============================  ==============================================

The flow stops on any of the following.

* A warning of the SDC reader, such as a name that matches nothing.
  ``read_constraints`` in ``flow/common.tcl`` counts the reader's warnings.
* ``check_setup`` finding an unconstrained endpoint, an unclocked register,
  a port without a delay or a combinational loop, at the floorplan and at
  each placement stage.
* A macro that overlaps another, leaves the core, is off the placement grid,
  or leaves a row too short for a tap (``flow/slice_macros.py``), and
  ``check_placement`` after detailed placement.
* A supply pin on no net, ``check_power_grid`` on VDD or VSS, or a supply
  wire above M6 (``flow/grid.tcl``).

Constraints
-----------

Each level has one file for each mode: ``constraints/rop_slice.func.sdc``,
``rop_slice.shift.sdc``, ``jasper_rop.func.sdc`` and ``jasper_rop.shift.sdc``.
The flow reads the functional file. Times are in ps and loads in fF, the
units of the kit's Liberty.

=========  ==============================  ======================================
Mode       Clocks                          Case analysis
=========  ==============================  ======================================
func       ``clk_core`` 1250 ps (1200 for  ``scan_en`` = 0, ``test_mode`` = 0
           B0), ``clk_reg`` 20 ns
shift      both at 10 ns                   ``scan_en`` = 1, ``test_mode`` = 1
=========  ==============================  ======================================

Both test inputs are static in functional use. Left free in the functional
mode, they reach every clock gate's enable, and a clock gate is clocked about
260 ps ahead of its registers, so those paths could never meet the port
budget. The chains' hold is repaired in a step of its own against the shift
constraints (``flow/shift_hold.tcl``), and ``repair_design`` runs with the
case analysis lifted, since it leaves nets with a constant value alone.

Both modes have 36 ps of setup and 8 ps of hold uncertainty, a BUFx4 driver
at every input and 5 fF on every output, and derates of 5% early and late on
cells and nets. The SRAMs have only a typical view, so their cells are derated
by 10%. At the top the slice's timing view is derated by 10% early as well.
Its one arc for each output is the late arrival of the output's register,
about 5% after the early one at SS with no derate at all (run r29), so that
the top would otherwise time hold from the slice's late clock. Port budgets
count from the mean clock arrival
(``at_mean_arrival``); minimum delays are 0.

Top-level budgets in the functional mode:

==================================  ===========  ==========================
Ports                               Clock        Input and output delay
==================================  ===========  ==========================
``quad_*``                          clk_core     45% of the period
``l2_*``                            clk_core     600 ps
``reg_*``                           clk_reg      40% of 20 ns
``scan_in[2]``, ``scan_out[2]``     clk_reg      40% of 20 ns
other ``scan_*``                    clk_core     40% of the period
``scan_en``, ``test_mode``          both         40% of each clock's period
==================================  ===========  ==========================

``test_mode`` has no budget of its own in the specification's limits and
takes that of the scan ports. In shift mode every port has 40% of 10 ns
against its own domain's clock.

Slice budgets
~~~~~~~~~~~~~

Every slice port is registered inside the slice, and the top registers the
other end on its side of the spine. A path between the two registers holds a
clock-to-output delay, up to about 150 um of wire with its repeaters, and a
setup time, and neither side has more logic on it than the other. Each side
therefore takes half of the period: the driving side its clock-to-output and
the wire to its edge, the receiving side the wire from its edge and its setup
time. A slice input has an input delay of 625 ps and a slice output an output
delay of 625 ps, both from the mean clock arrival.

``scan_en`` and ``test_mode`` get the same budget although they are not
registered, and are then held by case analysis. ``scan_en`` needs a buffer
tree that reaches every scan flop and clock gate, which
``scripts/scan_enable.py`` builds.

Exceptions
~~~~~~~~~~

The slice has none. At the top, the two reset pins enter two-flop
synchronizers and the register handshake crosses between the two clocks
through synchronizers. Each of these paths keeps a bound of one core period
(``set_max_delay -ignore_clock_latency``) and loses only its hold check
(``set_false_path -hold``). The reset pins also carry an input delay of 0 so
that ``check_setup`` finds them constrained; the bound decides their timing.
There is no full false path and no clock group.

Synthesis
---------

``flow/synth.tcl`` reads the RTL with ``read_slang``, flattens the level and
maps it against the SS corner.

* The SRAMs and the clock gate are black boxes from the kit's Liberty; the top
  keeps ``rop_slice`` as a black box from its RTL ports.
* Every register becomes one ``DFFHQNx1_ASAP7_75t_R``, after ``dfflegalize``
  has turned synchronous resets and enables into logic. Each such flop has
  the scan twin ``SDFHx1``, so the scan swap is one for one. ``DFFHQx4``, the
  kit's default, has none and is left out.
* Registers keep their RTL names with a ``_reg`` suffix (``splitnets`` and
  ``rename -wire``), which eases equivalence proofs.
* ABC maps the logic to LVT and RVT cells with a delay target of one period.
  Flops, clock gates, ties and buffers of the flow are RVT. SLVT is not used
  in A0, so that the B0 change may add it by Vt swap without passing the
  level's 25% cap.
* The platform's ``x1p`` and ``xp`` cells, scan flops and clock gates are
  excluded from mapping and repair.

Slice floorplan
---------------

Outline
~~~~~~~

``flow/slice_outline.py`` derives the outline from the synthesized area and
``flow/slice_settings.tcl`` keeps it. Utilization is judged on the finished
slice, so the area that placement repair, the clock tree and hold repair add
is counted in: they grew the standard cells by 17% from the scan netlist to
the built tree in run r05. The outline is held fixed from RTL freeze on.

==============================================  ==========
Item                                            Area (um2)
==============================================  ==========
Standard cells after synthesis                  11,260
Scan growth, 18,910 flops at 0.0729 um2 each    1,379
Repair and clock tree, 17% of the above         2,149
Taps, about 6,800                               197
Four fakeram_256x128                            5,618
Total                                           20,603
Core at 53% utilization                         38,873
==============================================  ==========

With an aspect of 2.1 the core is 285.660 by 136.080 um, rounded up to whole
sites and rows. Margins of 1.08 um (20 sites) at the sides and 2.16 um (8 rows)
at the top and bottom give a die of 287.820 by 140.400 um. The bottom margin is
a multiple of both the row height and the M4 pitch, so the SRAMs' M4 pins,
flush with the core's bottom edge, sit on M4 tracks. The SRAMs leave a band of
about 50 um above them, where the rows run the whole width of the slice.
The first outline (272.268 by 133.110 um) left out the repair and tree growth;
the slice reached 59.0% after its tree there, and its middle band routed with
long detours (runs r05 to r07).

Macros
~~~~~~

The four SRAMs stand upright along the core's bottom edge, flush with it, so
that no short row is left below them, and all four stand at the far (west)
end. From the far end: ``u_depth_bank0`` (MY) flush with the core's west
edge, the depth logic, ``u_depth_bank1`` (R0), then back to back with it
``u_color_bank0`` (MY), the blend datapath, ``u_color_bank1`` (R0), and the
open 121 um of the slice up to the pin edge. The banks of a pair stand 40 um
(depth) and 50 um (color) apart, and each pair faces its M4 pins into the
logic between its two banks. A bank blocks M1 to M4 over its whole 84 um
height, so a route between cells on its two sides must cross it on M6 or go
around through the band above it. With the depth pair at the pin end and a
region between the pairs (runs r03 to r08) such routes took guides of up to
ten times their span, and setup at global route read -683.6 ps; with both
pairs at the far end it read -74.6 ps (run r08). Rows are cut 2 um around each
macro; every row left beside a macro is longer than 14 um, so each gets its
taps.

Pins
~~~~

All signal pins are on the east edge, on every other M4 and M6 track and
clear of the supply shapes on their layer, in data-flow order from the
bottom: quad input, fill request and response, evict, then configuration,
commands, status, reset and scan. ``clk_core`` takes the slot nearest the
middle of the edge. The east edge faces the spine; the top mirrors slices 1
and 3 with MY.

Grid
~~~~

The slice's own grid (``flow/slice_pdn.tcl``): M1 and M2 rails, M5 straps of
0.024 um at a 2.7 um pitch that stop 2 um from each bank, four pairs of M5
straps of 0.12 um over each bank joined to its M4 supply pins, and M6 straps
of 0.288 um at a 10.8 um pitch. The M6 straps are the slice's supply pins,
where the top's M7 straps land. Signal routing stays on M2 to M6. The
floorplan description gives the derivation from the drop budget (section
Power grid). ``make -f flow/slice.mk ir`` estimates the static drop of the
placed slice with each instance's power from a sign-off power report
(``IR_POWER``, by default ``build/signoff/rop_slice/power/instances.tsv``) and
fails above the slice's 1.0%.

Scan
~~~~

Every flop is swapped for ``SDFHx1`` after the floorplan, with SE on
``scan_en``. After global placement the flops are cut into four chains of equal
length by location: the slice is divided into four horizontal bands, and each
chain runs west along the lower half of its band and back east along the
upper half, so that it starts and ends near the scan pins. A chain never ends
on a synchronizer's first stage. ``SDFHx1`` has only QN, so the chains invert,
and each chain's last QN drives its ``scan_out`` port through a buffer in
place of the RTL's tie.

Once the clock tree is built, and before any hold repair, the chains are
stitched again in the order of the tree (stage ``4_1_chains``,
``scripts/scan_reorder.py``). The script traces the chains from the database,
walks the tree depth first from ``clk_core`` down, and at each clock net takes
next the flop or subtree nearest to the chain's last flop. The flops of one
leaf net thus follow each other, then those of a neighbouring leaf under the
same clock gate clone or branch buffer. The walk starts at ``scan_in[0]`` and
is cut into the four chains at their lengths from placement, so that each
chain keeps its ports, its length and its polarity. The synchronizer rule is
applied again, each chain's output buffer moves to its new last flop and is
legalized with the hold cells, and a buffer that drove only an old scan path
is removed. Stitched by location alone, most chain neighbours sat under
different leaf buffers or clones, and hold repair put 9,522 delay cells on SI
pins (run r18). In the order of the tree it put 427 there (run r22). The stage writes ``reports/scan_chains_tree.txt`` in the
format of ``reports/scan_chains.txt``, with a count of chain neighbours on one
leaf net, on leaves of one parent and apart.

The top's three chains are stitched again the same way, each clock's flops
walked from its first chain's scan input. Stitched at placement, 6,698 of
the top's 8,103 chain neighbours sat apart in the tree, and the repairs of
the tree and of the shift mode put 2,079 delay cells on SI pins; along the
tree 192 sit apart and the repairs put 18 there (run r28).

Placement
---------

Global placement is timing and routability driven, at a target density of
0.55 with one site of padding on either side of each cell. Both the SS and FF corners are loaded,
SS for setup and FF for hold, with the derates and uncertainties of the SDC.
Clocks are ideal until the clock tree is built.

``scan_en`` reaches about 19,500 pins: every scan flop's SE and every clock
gate's test enable. Timing-driven placement buffers it as one long net, with
stages of over 200 ps, and the report after global placement is dominated by
it. After the chains are stitched, ``scripts/scan_enable.py`` takes those
buffers out and builds a tree by location instead: clusters of at most 16
loads under a BUFx4, then clusters of at most 4 under a BUFx12f, up to a
BUFx12f at the pin, seven levels in all. With 10 loads for each BUFx12f the
upper nets spread over 50 um and more, and the routed slice of run r15 read
up to 326 ps of slew at TT on them. Every switching port then gets a
BUFx4 at its pin, unless only buffers or inverters load it (an input) or a buffer
or inverter already drives it (an output), so that each port drives or sees
one known cell. The clock ports are left to the tree and ``scan_en`` and
``test_mode`` to their own trees. The first version buffered only inputs
that fed logic, and the top's sign-off (run r09) then found 15 ports without
a buffer: both resets, which feed a synchronizer's first stage directly, and
the slices' scan outputs, which the top passes straight to its pins.
``repair_design`` and
``repair_timing -setup`` then run before detailed placement. Hold is not repaired here, since
the clocks are still ideal.

Clock tree
----------

``flow/cts.tcl`` first splits every clock gate whose registers are spread
wide. A gate's registers are halved by location, across the longer side of
their bounding box, until each group holds at most 40 (``clock_gate_sinks``)
and fits in a square of 30 um (``clock_gate_span``), and a group with
registers on both sides of an SRAM is split at the SRAM first. Every group but the first gets a clone of the gate with the same clock and
enable, placed at the group's centre. The gate itself moves to the centre of
the first group. Left where placement put it, near its enable logic, each of
the quad distributor's gates drove its subtree's first buffer across the
spine, with 421 ps of slew after the tree and 649 ps after routing, and two
scan neighbours under one such gate were 197 ps apart (run r12). Each gate's
and clone's test enable comes from the nearest leaf of the scan enable tree,
since repair does not see the scan enable, which the constraints hold
constant. In the slice the 587 gates of the
netlist become 1,212 (1,068 before the span limit). Without the split the largest gates (the blend stages'
gates with up to 858 registers over 159 x 124 um, and each input FIFO entry's
gate with 440) got subtrees four levels deep, the tree builder padded every
other register to them with delay buffers, and the registers' mean clock
arrival at SS was 649 ps. With it every gated register sits two levels under
its gate and the mean is 542 ps (run r09, placement estimates).

The tree is then built with BUFx4, BUFx8 and BUFx12f of the flops' Vt,
clusters of at most 20 sinks within 30 um at both levels, and clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``), the layer the tree is
routed on, in place of the platform's average resistance. The SRAM clock pins
are taken off the clock net before the tree is built, because the tree builder
would otherwise give them a macro tree of their own ahead of the flops.
Afterwards each one is hung on the leaf buffer nearest to its pin, of the tree
built on its own clock net, and BUFx12f are added at the pin, one at a time,
until its clock arrives within 12 ps of the mean arrival of the registers
within 40 um of the pin. The nearest leaf alone can be a delay buffer ahead of
the clock gates, which clocked an SRAM 330 ps early (run r09). The tree is
written as ``4_1_tree``. ``flow/cts_repair.tcl`` reads it back (in the slice
after the chains are stitched again, see Scan) with ``::clock_tree_built``
set, so that the port budgets count from the registers' mean clock arrival.
The port budgets count from the register nearest that mean, which the
constraints pick when they are read. Read before the wires are estimated or
extracted, they picked a register 22 ps early at FF at the top (run r28), so
every stage from the tree's repair on reads them again once the wires are in
place, as sign-off does.

At the top three rules serve the 60 ps clock slew at TT. Each slice's clock
pin is driven from a BUFx12f beside it, put in after the tree; before, one
buffer in the middle of the spine drove both north slices' pins over about
100 um each (124 and 127 ps). A register clocked from a buffer over 40 um
away (``clock_sink_reach``) is moved to the nearest leaf buffer of its own
branch, or, if it is ungated, of another ungated branch of its clock, and
gets a BUFx4 beside it only where no such leaf is within 40 um (107.6 ps on
a port register placed 127 um from its subtree). Each tile-status bank's
clock pin gets at least one BUFx12f (``sram_clock_buffers``), so that its
25 fF loads no leaf (60 to 71 ps on a leaf of 20 registers). With a BUFx4
for every far register, every clock pin of the r28 top was within 54.5 ps at
TT, but the BUFx4 beside ``l2_wr_last``, 45 um from the nearest leaf of the
ungated tree at the south edge, put that port register 96.5 ps after the
mean at SS, beyond the 62.5 ps port-register skew limit (run r28). It now
hangs on a leaf of the input port registers' tree beside it (run r29).

In the slice a BUFx12f (``clkbuf_entry_clk_core``, ``clock_entry_buffer``)
is put at the ``clk_core`` pin once the tree is built, and it drives the
tree's root buffer. The wire from the pin to the root, about 70 fF, is then
driven inside the slice and counts in the insertion delay that the slice's
timing views carry. Without it the top's last clock buffer drove that wire
through the slice's pin, which the views, written without a driver on their
ports, did not show (run r14).

At the top, every top register and clock gate is moved onto one head buffer
(``clkbuf_top_registers``) before the tree is built, apart from the slices'
clock pins. After the tree, ``flow/top_tree_balance.tcl`` compares the top
registers' mean arrival at SS with the slices' registers, which is the mean
arrival at their clock pins plus the latency written with the slice's view.
The tree builder balances the top to the view's insertion delay instead
(480 ps at SS for the r08 slice, whose registers' mean is 361 ps). The step
takes out delay buffers or adds BUFx12f, at the head when the top registers
are early and at the four slice pins when they are late, one at a time, until
the top's mean is 25 ps (``top_register_offset``) ahead of the slices'. The
offset stands for what routing adds to the top's tree at SS: balanced equal
on placement estimates, the routed top clocked its registers 58 ps after the
slices' at SS and level with them at FF (run r28), since its delay chains of
BUFx12f slow more at SS than the slice's wire-heavy tree.

The input port registers of ``clk_core``, those that an input port reaches
through buffers and at most three cells (``flow/top_port_registers.tcl``),
and every clock gate whose registers are all such registers, hang on a
second head (``clkbuf_top_ports``). Before the other registers are balanced,
the balance step sets their mean clock arrival 30 ps (``port_register_lead``)
ahead of the slices' registers at SS. The ports' minimum input delay is 0 ps
from the register nearest the mean clock arrival, and with 5% derates on
about 760 ps of insertion delay at SS, a port register at the mean needs
about 75 ps of hold delay on its input. At the mean, the quad and L2 read
data registers took 3,285 hold cells after the tree, most of them within
20 um of the south pins, where the global route then overflowed (run r27).
With a lead of 40 ps the tree's repair added 38 (run r28). The lead must stay
inside the port-register skew limit of 5% of the period, which counts from
the mean of all port registers, three quarters of them inputs: with 40 ps
the output port registers at the south edge stood 63 ps after that mean on
the global routes (run r29).

Repair follows at both corners: setup at SS with 10 ps of margin, hold with
12 ps of margin, so that flat timing of the top, which reads a block's hold
some ps worse than the block alone, still meets. The platform's ``*xp*``
pattern bars the kit's delay cells (HB1xp67 to HB4xp67), and buffers alone
take several cells for each hold miss, so the delay cells are freed for hold
repair only. ``flow/shift_hold.tcl`` then repairs hold against the shift
constraints, which time the chains with ``scan_en`` high.

Routing
-------

The global routes keep a quarter of each layer's tracks
back (layer adjustment 0.25), from M2 to M6 in the slice and M2 to M7 at the
top. Clock nets above the leaf nets take M4 and up only
(``clock_min_routing_layer``), the layers whose resistance is close to the
M5 that the tree was estimated on. The global router takes the leaf nets,
which reach the registers' clock pins, as signal nets from M2 up.
Routed from M2 up, most of the top's clock wire went onto M2 and M3, which
are twice as resistive, and the spine's long register tree came out 152 ps
later than the gated trees beside it (run r11). In the slice two branch nets
routed from M2 up took 100 and 175 ps after the reroute of run r15. In the
slice every clock net above the leaf nets gets a non-default rule with twice
the spacing on M5 and M6 (``clock_ndr_spacing``), and the top's on M5 to M7;
the leaf nets keep the default rule, since they reach the registers' clock
pins on M1. On M4, where the slice's pins and signals are densest, the rule
made the router's first pass 3.4 times as long (run r23). The widths of M4 and M5 are limited to
the minimum and five times it by the kit's width tables, so no clock net is
widened. The tree is built with ``-apply_ndr none`` and the rule is assigned
after the tree's repair (5_0_clock, below), because ``repair_timing`` after a
tree built with a rule stops on ODB-0445. That stage also holds every clock
buffer and clock gate in place (FIRM), so that legalization after repair
moves none of them.

``flow/clock_nets.tcl`` (5_0_clock) gives the clock nets their rule, holds
the clock cells in place, routes the level once and balances each ungated
register tree against the gated registers beside it. The tree builder
balances the gates' trees against the ungated registers' tree (its root is
``clkbuf_regs_N_*``, one for each head at the top) on placement estimates, and routed, the gated trees came
out slower: the slice's ungated registers were clocked 59 ps ahead of the
gated ones at SS, and four of its port registers fell outside the
port-register skew limit (run r27). On the global routes the stage adds
BUFx12f ahead of the ungated tree's root, or takes out delay buffers there,
each worth the delay of the delay buffer ahead of the root. It adds 20 ps to
the gap, since the global routes read the ungated tree 20.2 ps later than its
extracted wires (they leave out the clock rule's spacing on its long trunks).
The buffers go in at this stage and the next one routes the level again:
after an incremental or a second full route in one session,
``repair_design`` stopped on EST-0104 (run r28).

``flow/global_route.tcl`` routes the level from that database and reports
the ungated and gated means on the new routes. Repair then runs against the
global routes, as the stock flow's global route step does, so that the level
is detail-routed once:

#. ``repair_design`` with 20% of slew margin and 10% of capacitance margin.
   The functional constraints hold ``scan_en`` and ``test_mode`` constant,
   and repair skips the nets of constant pins, so their case analysis is
   lifted for this step and the constraints are read again after it.
#. ``global_route -start_incremental``, ``detailed_placement`` and
   ``global_route -end_incremental``, which route again the nets that
   legalization moved. At the top the incremental routes take ten
   congestion rounds and leave what overflow remains to the detailed router
   (``grt_incremental_iterations``): with the default 50 rounds each one
   spent 13 to over 53 minutes on the cells that the first route leaves one
   or two tracks over at the south pins (runs r26 and r28).
#. ``repair_timing -setup`` at SS with 20 ps of margin. The margins of this
   step and the next cover the step from global routes to extracted wires.
#. ``repair_timing -hold`` at both corners with 15 ps of margin and the
   kit's delay cells, at most 10% more cells, inside one
   ``global_route -start_incremental`` and ``-end_incremental`` with
   legalization before the end. Against global-route parasitics the resizer
   routes the level again after every delay cell, and the pass had not ended
   after 15 minutes (run r18). The global routes' parasitics are therefore
   written once to a SPEF and read back for each corner, and the delay
   cells' nets are estimated from placement. The top skips this step
   (``grt_hold_repair``): its delay cells went in beside the south pins,
   where legalization moved the tree's own hold cells up to 22 um, and the
   last incremental route then detoured the quad ports' nets (setup
   -6,563 ps against the global routes, run r28). The routed stages mend the
   hold that is left.

The kit has no antenna rules, and ``check_antennas`` still runs so that a
rule in a later technology LEF is seen.

``flow/detail_route.tcl`` runs the detailed router for up to 64 iterations
on the guides of the global routes and stops the flow on any violation in
the router's report. With the double spacing on M4 to M6 the router's first
iteration on the slice took 56 minutes on eight threads and peaked at 33 GB
(run r18); most of the added violations were on M4 and V4 (run r23). With
the rule on M5 and M6 only, the first iteration took 12 min 44 s on ten
threads, and the route ended clean in 47 minutes at a peak of 17.6 GB (run
r25). ``flow/route_repair.tcl`` (5_3_repair) extracts the
routed level and reports its timing and slews; it adds, moves and resizes no
cell. Until run r15 it repaired the routed level, removed the wires of every
signal net, clock nets included, and routed the level again, which cost
147 ps of hold in run r15. After detailed routing only changes that keep
every wire are made: ``flow/route_swap.tcl`` (5_4_swap) changes only a
cell's Vt. A swapped cell keeps its footprint and its pin shapes, so every
route stays valid. Setup swaps (``setup_vt_swap`` in ``flow/common.tcl``)
speed the cells on the failing setup paths by one Vt step, RVT to LVT, where
hold allows. The stage first used ``repair_timing -sequence vt_swap`` here,
but on the slice of run r13 that call also inserted 7 buffers and upsized 10
cells, and the routed slice was left with 247 nets without wires (65 at the
top), which sign-off's LVS reads as opens (run r14). The stage now stops on
any net without wires (``check_wires``). Hold swaps (``hold_vt_swap`` in
``flow/common.tcl``) slow the cells on the failing hold paths by one Vt step,
RVT to the kit's SRAM Vt and LVT to RVT, the launching flop included, and
take a swap back when the cell's output is left with less than 20 ps of setup
slack. Each pass is judged again against a fresh extraction and repeats until
that extraction meets its check. The
extraction annotates one corner only, so the SPEF is written and read back
for each corner loaded (``read_routed_parasitics``); without this a report
with SS and FF loaded timed SS without wires (run r07). The extraction runs
in an OpenROAD session of its own on a copy of the database, because OpenRCX
rewrites the wires of the database that it reads. A DEF written after an
extraction in the same session held 1,183 ``RECT`` statements instead of
156,181, and the GDS merged from it lacked 18 to 20 M2 shapes of the
database, which sign-off's LVS reports (run r14).

The same stage then speeds, by one Vt step from RVT to LVT, the driver of
each net whose slew is still over the limit after extraction, where setup
and hold stay as they were. On the slice of run r25 one swap took the three
pins over 320 ps at SS (worst 334.9 ps) under the limit.

``flow/route_eco.tcl`` (5_5_eco) mends the hold endpoints that the swaps
leave. Their paths share cells with setup-critical paths: on the slice of
run r25 the last two ran from ``key_position`` into two tracker entries,
whose gated clock comes 88 ps after the ungated launch at FF, and slowing
the one cell on them cost 30 ps of setup on the tracker's compare. The stage
puts a delay cell (the smallest HB cell that meets hold) on each endpoint's
own branch, locks every other cell while it legalizes, removes the wires of
the nets whose pins changed and routes those nets alone
(``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``). No clock net is touched. The new cells are legalized a
site apart from their neighbours. Even so, the router stopped on a register's
D pin without an access point (DRT-1231) far from the new cells on the r28
slice, twice at the same pin. The stage then writes the nets of such pins,
or of any violation that the router leaves, to ``5_5_eco_reroute.txt`` and
runs again in a new session (at most three), with those nets' wires removed
as well. A second ``detailed_route`` in the same session started from the
first one's unfinished routes and kept 14 shorts through 64 iterations
(run r29).

The same stage drives each net whose slew the swaps leave over the limit
from a BUFx12f placed at the net's driver. On the top of run r28 two were
left, at 324.8 and 327.9 ps: a BUFx2 that drives pins of two slices, and a
slice's scan output, whose 208 um wire to the repair buffer no swap at the
top can speed.

``flow/final.tcl`` fills every empty site, decap cells first, connects the
supplies, and writes ``6_final.odb``, the DEF, the netlist and the extracted
SPEF (OpenRCX with the platform's rules). The GDS is merged by KLayout from
the DEF and the cells' GDS (``6_final.gds``); the fakeram macros have no
layout and stay empty cells in it.

Views
-----

``write_abstract_lef`` gives the abstract after the floorplan, and
``flow/abstract.tcl`` then stretches each layer's obstruction from M1 to M6
over the whole outline. Bloated from the floorplan's shapes alone, the
obstructions stopped at the grid, 2.1 um short of the north and south edges,
and the top's router ran wires in those strips that shorted to the slice's
own routing there (run r12).
``write_timing_model`` writes the Liberty views, one corner for each session
and from the SDC without its driving cells (``SDC_NO_DRIVER=1``), since the
model would otherwise count the driver into every arc. ``views/place/`` holds
SS and FF views of the placed slice, with ideal clocks, which the top's
placement reads. ``views/`` holds SS, TT and FF views of the routed slice,
with its built tree and the wires that the final stage extracted
(``6_final.spef``), which the top's clock tree, routing and sign-off read.
An extraction inside the view's own session left that corner without wires:
the slice's mean register clock arrival at SS read 326.1 ps there and
547.2 ps once the view read the SPEF (run r25). A view from an earlier stage would give the top a slice
insertion delay that the routed slice does not have.

Revision B0
-----------

Revision B0 runs ``clk_core`` at 1.20 ns. It is made by one round of
``eco/b0_timing.tcl`` on each routed A0 level, which ``make b0``
(``eco/b0.mk``) runs on ``build/rop_slice/6_final.odb`` and then on
``build/jasper_rop/6_final.odb`` against the B0 slice's views. The results go
to ``build/rop_slice_b0/`` and ``build/jasper_rop_b0/``. The round changes no
footprint, pin, route, fill cell, clock buffer or grid shape, so only the GDS
is merged again, and it stops with an error if it touches more than 4% of a
level's cells. The B0 slice's timing views are written from its database as
for A0, and its abstract is A0's.

The round times SS, TT and FF together, reading the constraints again once
the extracted wires are in, as the routed stages do: with the port budgets'
reference register picked on placement estimates, the round read -20.0 ps
of hold on the r29 slice before any swap, and +7.6 ps with the constraints
read again (run r29). It
runs these steps, each against a fresh extraction:

#. Setup swaps from RVT to LVT on the failing paths, as in the routed repair,
   until the extracted setup slack reaches +5 ps or no swap helps.
#. Setup swaps from LVT to SLVT on the paths that are still short, path by
   path and cell by cell, under the same rule. The round stops at 5% of the
   level's cells in SLVT, well inside the 25% that B0 allows, so that later
   rounds keep room. The log prints the SLVT count (``SLVT cells: ...``).
#. Hold swaps at all three corners, which slow cells one Vt step (SLVT to
   LVT, LVT to RVT, RVT to the SRAM Vt) where the setup slack at the cell
   stays above 20 ps.

A setup swap is kept only if the setup slack at the swapped cell's output
improves and its hold slack stays at zero or above, or no worse where it was
already negative. Note that a cell that a loop tries and puts back leaves
its nets on placement estimates, so every loop reads the last extraction
again before it reports, and ``eco_setup.txt`` and ``eco_hold.txt`` show
extracted figures. ``eco_before.txt`` and
``6_final_timing.txt`` list the worst setup and hold slack of each corner.

SLVT is loaded only where B0 needs it, in the way that the SRAM Vt is loaded
for the hold swaps: ``SLVT_LEF``, ``SLVT_LIBS_SS``, ``SLVT_LIBS_TT``,
``SLVT_LIBS_FF`` and ``SLVT_GDS`` in ``flow/common.mk``. The B0 round reads
them with ``read_fast_vt``, the B0 GDS merges add the SLVT LEF and GDS, a
timing view reads the SLVT Liberty when its database holds the SLVT LEF (so
the hand-off's B0 views have it), and the B0 flat timing of ``make signoff``
adds it. No A0 stage reads SLVT. ``scripts/targets.py`` reports the SLVT share
of each level in both revisions, and for B0 it fails if any macro (SRAM or
slice) is not at the place and orientation that A0 gave it.

``signoff/rop_slice_b0.toml`` and ``signoff/jasper_rop_b0.toml`` include the
same limits and shared settings (``*.common.toml``) as A0. Their functional
mode sets ``CORE_PERIOD=1200``, their ``[frozen]`` table holds ports, logic,
clock tree, pins, pin order and outline to the A0 database (the top's also
the power-only layers M8 and M9 with their vias), and their goals
bound the period to 1.20 ns and the touched cells to 4% of the placed cells.
Both run the workload at 1.20 ns for power and drop. ``make signoff`` signs
off the B0 slice before the B0 top, since the top takes each slice's power
from the slice's own sign-off run of the same GDS.

On the routed databases of run r13, one pass of setup swaps at 1.20 ns took
the slice from -49.5 ps to +3.2 ps as repair saw it, with 291 swaps (0.32% of
its cells), but to -10.5 ps against a fresh extraction. The round therefore
repeats its swaps against each new extraction; so run, it took the top from
-48.6 ps to +0.9 ps in two passes with 133 swaps (0.42%, run r14).

On the r15 slice, the LVT swaps left setup at -11.8 ps at SS, and the SLVT
step took it to +5.1 ps with 11 SLVT cells (0.01% of the slice's cells).
The round touched 953 cells (1.05%), and hold stayed at A0's figures, which
the slice's clock tree sets (run r20).

``make handoff`` (``scripts/handoff.sh``) writes the top's abstract and timing
views of both revisions and collects every hand-off file under
``build/handoff/``.

Results
-------

Results of run r08, with both bank pairs at the far end, at 1250 ps. Setup is
at SS and hold at FF; the placed figures use placement parasitics and ideal
clocks, the later ones the built tree.

=========================================  ==========================================
Figure                                     Value
=========================================  ==========================================
Slice cells at synthesis                   73,851 (18,910 flops, 587 clock gates,
                                           4 SRAMs)
Top cells at synthesis                     24,619 (8,107 flops, 53 clock gates,
                                           2 SRAMs), slices as black boxes
Outline                                    287.820 x 140.400 um
Utilization, placed and after the tree     47.9% and 52.7%
Setup, placed                              WNS -0.4 ps, TNS -0.4 ps
Hold, placed with ideal clocks             WNS -6.7 ps
Setup after the tree and repair            WNS +7.0 ps
Hold after the tree and repair             WNS -40.3 ps functional, +11.4 ps shift
Setup and hold against the global routes   WNS -79.3 ps (TNS -3.2 ns), hold -70.7 ps
LVT, RVT and SLVT share of placed cells    4.8%, 95.2%, 0%
Scan chains                                4 of 4,727 or 4,728 flops
=========================================  ==========================================

The worst paths against the global routes are register to register in the
blend datapath and from the tag sequencer's state into the quad queue. The
enable paths into large clock gates are close behind, since a gate is
clocked about 220 ps ahead of its registers.

Run times of run r08, on four threads up to the clock tree and ten after:

====================================  ========
Stage                                 Time
====================================  ========
Synthesis                             80 s
Floorplan, all steps                  3 min
Global placement, routability too     19.2 min
Chains and enable tree                5 s
Repair and detailed placement         153 s
Clock tree, repair, shift hold        23 min
Global route (pin access included)    7.8 min
====================================  ========
