r05: rop_slice clock tree and hold repair
=========================================

``make -f flow/slice.mk cts``: the register tree on the placed slice, the
SRAM clock pins hung on it afterwards, then setup and hold repair in the
functional mode and hold repair in shift. Three runs decided the stage.

First run: SRAMs on gated leaves
--------------------------------

The first version hung each SRAM clock pin on the nearest leaf buffer of any
tree. Two depth banks landed on the leaf of an input FIFO entry's clock gate::

    clocked u_depth_bank0.u_macro from clkbuf_leaf_21_u_input.g_entry[17].u_entry_gate.gated_clk (8.3 um)

That bank would have been clocked only while that entry was written. The run
was stopped, and ``flow/cts.tcl`` now follows each leaf buffer's input up
through the tree's own buffers to the net that the tree was built on, and
takes only leaves of the SRAM's own clock net (``clk_core``). The nearest such
leaf is 57 to 138 um from a bank, since most of the slice's flops sit behind
its 587 clock gates. The SRAMs are then clocked about 160 ps ahead of their
flops at SS, which the read path into decompress gains and the registered
write data into the banks easily gives up.

Second run: test inputs into the clock gates
--------------------------------------------

With ``scan_en`` and ``test_mode`` free in the functional constraints, setup
after the tree was -333 ps on 10,153 endpoints, the worst from ``test_mode``
into clock-gate enables::

    test_mode (in)                                 input delay 625 from the mean arrival (530 ps)
    u_input.g_entry[7].u_entry_gate.u_icg/ENA      arrival 1684.9
    clock at the gate 1519.2, setup 96.5          slack -298.3

A clock gate is clocked at about 270 ps (its root leaf) while the registers
behind it sit at about 530 ps, so a port path into a gate loses that
difference. Both inputs are static in functional use, so the functional SDC
of the slice now holds them at 0, as the top's already did, and
``flow/shift_hold.tcl`` repairs the chains' hold against the shift SDC.
Placement was run again with the new SDC (same figures as r03: WNS -1.7 ps,
utilization 53.6%).

Third run: hold repair without delay cells
------------------------------------------

After the tree, hold at FF read -167 ps on 11,698 endpoints. The tree
builder puts the 587 clock gates on one tree and the 1,113 ungated registers
on another, which it delays by ten BUFx12f to balance the two. Register clock
arrivals at SS spread from 480 to 640 ps around a mean of 552 ps, and at FF
from 260 to 360 ps around 303 ps. Port registers sit up to 68 ps after the
mean at FF, so inputs with a minimum delay of 0 miss hold by that much.

Repair with buffers only (the platform's ``*xp*`` pattern bars the kit's
HB delay cells) inserted 8,338 buffers (+4.7% area) and left -137 ps. With
HB1xp67 to HB4xp67 freed for hold repair only, the same repair left
-41.9 ps and TNS -4.9 ns (+6.0% area), and the shift step then inserted 172
buffers and met shift hold with 12 ps of margin.

========================================  ===============  ===============
After the tree and repair                 buffers only     delay cells
========================================  ===============  ===============
Setup WNS at SS, functional               +9.8 ps          +6.0 ps
Hold WNS at FF, functional                -130.8 ps        -43.1 ps
Hold TNS at FF, functional                -53.6 ns         -5.0 ns
Hold buffers                              8,338            61 and 172
========================================  ===============  ===============

The functional hold figures are those of the report written before the shift
step, which also mends the scan-input paths that lead that report. The input
port registers' lateness against the mean is a property of the tree, not of
the repair, and it stays open: it costs hold at the ports and the sign-off
limit on register skew at port paths.
