r07: first sign-off run of the routed slice
===========================================

``signoff run signoff/rop_slice.toml -j 5 --record`` on the routed, filled
slice of r06 (commit 32fde2b). It is the first run that reads a routed level,
and it showed that the flow's own report of that slice was wrong.

Verdict by check
----------------

=============  ========  ======================================================
Check          Result    What it read
=============  ========  ======================================================
lock, size     pass
placement      pass      4 of 4
design, grid   pass      14 of 14, 7 of 7
macros, lvs    pass      LVS traces metal and vias to the cells' pins (the kit
                         has no LVS deck)
coverage       pass      6 of 6
bench          pass      7 of 7, through the top's testbench
corners        pass      one set of RC rules serves SS and FF
routing        pass      6 of 6
rtl,           error     Yosys stops on the written netlist:
structure,               ``Cannot add cell \scan_enable_tree_0_0 because a
crossings,               signal with the same name was already created``
equiv, power,
ir, gatesim
parasitics     fail      1,357 of 91,300 nets without parasitics, every one a
                         ``scan_enable_tree_*`` net
electrical     fail      slew over 320 ps on 2,285 pins at SS, worst
                         ``u_tags.fill_data_q[14]_reg/D`` at 1,657 ps;
                         capacitance over on 66 pins, all hold delay cells
slack          fail      setup -1297.5 ps at SS (2,300 endpoints), hold
                         -358.7 ps, minimum pulse width -118 ps on 12 clock
                         pins, output hold -10.5 ps at FF
=============  ========  ======================================================

The errors and the missing parasitics have one cause: ``scripts/scan_enable.py``
gave each buffer of the scan enable tree the name of the net that it drives,
which a written Verilog netlist cannot hold. The script now names the buffers
``scan_enable_buffer_*``.

The flow's report was wrong
---------------------------

``flow/final.tcl`` had read setup -56.9 ps and hold -79.9 ps on the same
database. It loaded SS and FF and then ran ``extract_parasitics`` once, which
annotates a single corner, so the slow corner was timed without its wires.
With the extracted SPEF read back for each corner (``read_routed_parasitics``
in ``flow/common.tcl``, now used by ``flow/final.tcl`` and the new repair
stage), the flow reads the same as sign-off::

    worst slack max -1297.5
    tns max -299045.0
    worst slack min -358.7
    tns min -398827.4

The global-route estimate of r06 (-1126 ps) was close to this, and the
extracted figure of r06 is withdrawn.

Cause: detours through the congested band
-----------------------------------------

The worst path (``u_depth.stage_fragment[20]_reg`` to
``depth_write_word[10]_reg``) has nets whose pins span 29 x 2 um and 30 x 1 um
that carry 43 fF and 54 fF after routing, about ten times the wire that their
span needs. All of its cells sit at x 154 to 189 um, in the band between the
SRAM pairs whose guides r06 found at the track limit. The fill data registers'
1.4 to 1.7 ns slews, the hold cells' capacitance and the clock pins' pulse
width (the registers' clock slew raises the width that the cell needs to
0.74 ns) come from the same detours.

The slice's next floorplan therefore gets:

* the outline derived from the area after the clock tree rather than after
  synthesis: placement repair, the tree and hold repair grew the standard
  cells by 17% (12,638 to 14,761 um2, r05), so the die grows from
  272.268 x 133.110 um to 287.820 x 140.400 um (``flow/slice_outline.py``);
* routability-driven global placement as well as timing-driven;
* a repair stage on the routed database (``flow/route_repair.tcl``): slew and
  capacitance, then setup and hold against the extracted wires, then the
  touched nets routed again.

Clock tree trials
-----------------

Four short trials on the placed slice of r05 tried to narrow the spread of
register clock arrivals (481 to 627 ps at SS, 267 to 362 ps at FF after the
tree). Each built or edited the tree and was measured by the arrival at every
register's clock pin with placement parasitics:

======================================  ============  ============  ===========
Tree                                    SS min/p50/   FF min/p50/   Gate pins
                                        max (ps)      max (ps)      levels
======================================  ============  ============  ===========
As built (r05)                          481/549/627   267/303/362   5 to 14
``-balance_levels``                     481/549/627   267/303/362   5 to 14
``-no_insertion_delay``                 266/560/665   146/297/386   4
Gates moved up their branch             481/548/627   267/302/362   5 to 12
Delay buffers bypassed                  481/549/627   267/303/362   5 to 13
======================================  ============  ============  ===========

The late registers are behind two kinds of gates: the pointer array's 512
gates of five registers each, whose branches the builder pads with up to ten
delay buffers, and a few large gates (``u_color.gen_gate[4]``, 394 registers)
whose own subtree takes 230 ps at SS. Moving late gates up their branch put
dozens of gates on one net and slowed it as much as it saved. Bypassing a
delay buffer only where every sink below it is late found four such buffers,
since the builder's branches mix early and late sinks. The spread is left as
the builder makes it, and hold repair covers it.

Top clock tree trial
--------------------

``make -f flow/top.mk route-top`` against the routed slice's views of r06
stopped in the tree step::

    [INFO RSZ-0046] Found 6202 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6116 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The builder delayed the top's register tree by sixteen delay buffers to meet
the slice's insertion delay from its view. At FF the top's evict queue
registers are clocked at 395 ps, while the slice's evict data leaves at
328 ps (slice clock pin at 140 ps, 188 ps inside the slice), so every
slice-to-top path missed hold by about 80 ps. The top's register tree must be
balanced to the slice's port registers rather than to its latest register,
and it waits for the new slice.

Not run
-------

DRC and mutants were still running when this record was written; their
results are in the run's report and in ``runs/signoff.csv``.
