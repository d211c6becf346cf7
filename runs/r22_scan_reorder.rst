r22: scan chains stitched along the clock tree
==============================================

Run r18 rebuilt the slice's clock tree with clock gate clones of at most
30 um and leaf clusters of 30 um, and its hold repair then added 7,940 delay
cells at the clock tree stage, 73 in shift and 3,411 at global route. Of
those 11,424 cells, 9,522 drive a scan flop's ``SI`` pin. This run stitches
the chains again once the tree is built, in the order of its leaves, and
repeats the slice from the clock tree to global route. It ran in a clone of
098689a (the r18 scripts) with ``make -f flow/slice.mk`` on four threads.
Synthesis, floorplan and placement were copied from the r18 build and
reused by their stamps. The tree that ``flow/cts.tcl`` wrote
(``4_1_tree.odb``) is byte for byte the one of r18. Detailed routing was not
run.

Cause
-----

``scripts/scan_stitch.py`` cuts the chains by location after global
placement, before any clock tree exists. Traced on the r18 tree, only 1,828
of the 18,906 chain neighbours share a leaf net, and 16,010 are on leaves
whose drivers hang from different clock nets. Each of those pairs sees the
skew between two branches on the path from one flop's ``QN`` to the next
flop's ``SI``, and with a clock-to-``QN`` of about 38 ps at FF the hold
repair of r18 found 7,663 endpoints to pad at the tree stage. The worst hold
path after its shift repair was such a pair::

   262.2  262.2   clock network delay (propagated)
    38.1  300.3 v u_loop.side[0][67]_reg/QN (SDFHx1_ASAP7_75t_R)
     0.1  300.4 v u_loop.side[0][127]_reg/SI (SDFHx1_ASAP7_75t_R)

Fix
---

``flow/cts.tcl`` now ends with the tree (``4_1_tree``). A new stage
``4_1_chains`` (``scripts/scan_reorder.py``) traces the four chains, walks
the tree depth first from ``clk_core`` and at each clock net takes next the
flop or subtree nearest to the last flop taken, and cuts the walk into chains
of the lengths stitched at placement, so that each chain keeps its ports and
its polarity. It reuses the stitch script's clock grouping and its rule that
no chain ends on a synchronizer's first stage, moves each chain's output
buffer to its new last flop, and writes ``reports/scan_chains_tree.txt``.
``flow/cts_repair.tcl`` then reads the result and repairs setup and hold as
``flow/cts.tcl`` did before. The top's make file runs the two scripts one
after the other, without the new stage.

The report of the stage::

   chain                     length   wire um  first, last
   scan_in[0] to scan_out[0]    4727     15489  slice_idle_reg, u_color.candidate_7\[37\]_reg
   scan_in[1] to scan_out[1]    4728     16331  u_color.candidate_7\[19\]_reg, u_input.g_entry\[4\].data\[234\]_reg
   scan_in[2] to scan_out[2]    4727     23574  u_input.g_entry\[4\].data\[244\]_reg, u_input.g_entry\[4\].data\[156\]_reg
   scan_in[3] to scan_out[3]    4728     24386  u_input.g_entry\[4\].data\[173\]_reg, u_input.g_entry\[14\].data\[111\]_reg
   18910 scan flops in 4 chains, lengths 4727 to 4728
   neighbours on one leaf net 16274, on leaves of one parent 1414, apart 1218

Results
-------

Timing at the tree stage is ``reports/4_cts_timing.txt``, shift hold is
``reports/4_cts_shift.txt``, and global route is the stage's own reports with
SS and FF loaded. The hold cells were counted on ``5_1_grt.odb`` of each run
by the load pins of the instances that the resizer named ``hold``.

=========================================  ==========================  ==============================
Figure                                     r18                         r22
=========================================  ==========================  ==============================
Chain lengths                              4,727, 4,728, 4,727, 4,728  same
Chain polarity in the shift check          not traced                  inverted, true, inverted, true
Chain wire, flop to flop                   97,854 um                   79,780 um
Neighbours on one leaf, one parent, apart  1,828, 1,068, 16,010        16,274, 1,414, 1,218
Hold cells at the tree stage               7,940                       1,540
Setup and hold at the tree stage           +11.8 ps, +4.6 ps           +13.2 ps, +6.8 ps
Hold cells in shift, shift hold after      73, +9.9 ps                 24, +11.4 ps
Setup and hold at global route, no repair  -85.3 ps, -39.8 ps          -134.0 ps, -3.9 ps
Slew violations that repair found there    155                         281
Buffers of ``repair_design`` there         202 on 144 nets             373 on 260 nets
Hold cells at global route                 3,411                       566
Setup and hold after that repair           -27.7 ps, +9.9 ps           +20.1 ps, +12.8 ps
Slews over the limit after that repair     0                           0
Hold cells in all                          11,424                      2,130
Hold cells that drive an ``SI`` pin        9,522                       427
Hold cells that drive only ``D`` pins      399                         381
Clock tree stage, repair included          497 s (8 threads)           241 s and 171 s
Global route with repair                   823 s (8 threads)           966 s
=========================================  ==========================  ==============================

The chain wire of r18 is the stitched chains traced on its tree; the
placement report of r18 gives 96,843 um, before detailed placement moved the
flops. Of the 1,540 hold cells at the tree stage, 832 drive a port's pin
buffer (``port_buffer_*``), against 822 of the 7,940 in r18.

The new order costs at global route before repair. Setup starts at
-134.0 ps, and repair finds 281 slew violations, against 155 in r18. The
worst is at the first flop of the second chain, whose ``SI`` net is driven
by the ``scan_in[1]`` pin buffer at the slice's east edge::

   u_color.candidate_7[19]_reg/SI        320.00 1090.59 -770.59 (VIOLATED)

The walk starts at the scan pins, so only the first chain begins near
them, and the three other chains start and end where the walk was cut. The
flops' ``QN`` nets also drive their chain neighbour directly, while in r18 a
delay cell sat on most of those ``SI`` paths. The repair at global
route removed every slew violation and ended setup 47.8 ps better than
r18. ``global_route`` ended without an error and wrote no congestion report,
as in r18.

Scan shift
----------

``tests/scan/run.sh build/rop_slice/5_1_grt.odb`` traced the four chains
with the lengths and polarities above (102, 215, 115 and 80 buffers on the
chains, delay cells included, and no inverter) and passed in 620 s::

   scan_shift: chain 0: 4794 bits checked, 0 wrong, 0 of them unknown
   scan_shift: chain 1: 4793 bits checked, 0 wrong, 0 of them unknown
   scan_shift: chain 2: 4794 bits checked, 0 wrong, 0 of them unknown
   scan_shift: chain 3: 4793 bits checked, 0 wrong, 0 of them unknown
   SCAN SHIFT PASS

The r18 databases were not shifted. Their chains have the same lengths and
no inverter, so they have the same polarities.

To see the check fail, the ``SI`` pin of the 2,001st flop of the
``scan_in[2]`` chain (``u_pointers.entry[2327]_reg``) was disconnected in a
copy of ``5_1_grt.odb``. The run failed in 5 s::

   SCAN SHIFT FAIL: chain scan_in[2]: the trace stops after u_pointers.entry[2329]_reg, which reaches no SI pin and no scan_out port

With the same flop's ``SE`` pin left open instead, the trace is unchanged and
the shift itself fails (613 s). The flop's multiplexer gives X wherever its
``SI`` and ``D`` differ::

   scan_shift: chain 2: 4794 bits checked, 3045 wrong, 3045 of them unknown
   SCAN SHIFT FAIL: 1 of 4 chains give back a wrong pattern

What was not checked
--------------------

Detailed routing, the routed timing, the Vt swaps and sign-off were not run,
so whether the gain holds on extracted wires is open. The top was not built:
its make file now runs ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` one after
the other, which was not tried. The chains' start and end wires were not
shortened, for instance by cutting the walk into one loop for each chain from
the scan pins. Whether an automatic test pattern generator needs the chains'
new order in a scan definition file was not looked at, since the project
writes none.
