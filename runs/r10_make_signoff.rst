r10: make signoff from a clean checkout
=======================================

``SIGNOFF_CORES=8 make signoff`` ran on a fresh clone of commit 32e7108, with
an empty ``build`` folder, while the runs of r09 shared the machine. It is the
first run of ``scripts/signoff_all.sh`` end to end.

Slice
-----

``make final-slice views-slice`` rebuilt the slice from its RTL to GDS and
views in 13,580 s (3.8 hours). It reproduced r08 stage by stage: 461 setup
endpoints before repair after the tree and hold -40.291 ps after it, then
-81.1 ps setup and -79.5 ps hold on the routed database before repair, the
figures of the r08 database that was built by hand. The repair stage inserted
50 buffers on 45 nets, resized 109 cells (107 Vt swaps) and rerouted the whole
slice to 0 violations in 57 minutes. The flow's report of the result reads
setup -36.6 ps (TNS -553.0 ps) and hold -22.0 ps (TNS -2.03 ns), which the
sign-off run then read exactly.

``signoff run signoff/rop_slice.toml -j 8 --record`` took 4,240 s::

    SIGNOFF OPEN rop_slice (not signed off): 24 passed; open: slack, clocks, electrical

=============  ========  ======================================================
Check          Result    What it read
=============  ========  ======================================================
slack          open      setup -36.6 ps at SS, 56 of 38,959 endpoints (TNS
                         -0.553 ns); hold -22.0 ps at FF (281 endpoints, TNS
                         -2.03 ns), -12.2 ps at TT (15), -1.5 ps at SS (1);
                         both modes alike
clocks         open      clock slew at TT 143.8 ps at
                         ``u_loop.extra_valid_reg/CLK``, 62 of 18,910 pins over
                         60 ps; port-register skew 46.0 ps at SS, 0 of 1,159
                         over 62.5 ps
electrical     open      22 slew misses at SS, 3 at TT and FF, worst 480 ps at
                         ``scan_enable_buffer_1_5/A``; ``fill_rsp_valid`` and
                         ``quad_valid`` meet logic without a port buffer
equiv, rtl,    pass
gatesim,
crossings,
structure
mutants        pass      27 of 30 (90%) and 16 of 20 control (80%)
ir             pass      0.60% on VDD and 0.50% on VSS (limit 1.0%)
power          pass      30.7 mW on the workload run at TT
drc, lvs       pass      drc on 87 of 435 windows; LVS 0 shorts, 0 of 92,748
                         nets open
=============  ========  ======================================================

Every miss is on ``signoff/pending``, so the verdict is OPEN rather than FAIL.
``runs/signoff.csv`` holds the figures of this run.

Top and the project's own checks
--------------------------------

The top's build stopped in its third second::

    no top netlist at build/jasper_rop/synth/1_synth.v: run make synth-top, or give TOP_NETLIST

``scripts/signoff_all.sh`` built the top without synthesizing it first. It
now runs ``make synth-top final-top`` (commit 57f9be5). The top's sign-off run
then read only what needs no layout::

    SIGNOFF FAIL jasper_rop (not signed off): 6 passed; failed: gatesim, size, equiv, rtl, structure, ...

design, bench (16 of 16), coverage, mutants, goals and the reset fault passed;
every check that reads the top's netlist or database failed on the missing
file (``files.odb: there is no file build/jasper_rop/6_final.odb``). The
four-state reset simulation passed (442 s), and the scan shift of the
rebuilt slice passed every chain (2,060 s). The checks that read a routed top
failed on the missing database: the top's scan, flat timing in both modes at
SS and FF, and ``scripts/targets.py``, which crashed in ``read_db``. The
run's last line::

    signoff: 4 passed, 8 failed: build_top signoff_top scan_top flat_func_ss flat_func_ff flat_shift_ss flat_shift_ff targets

Its summary of the levels printed the slice's exit status and nothing for the
top, since it read the wrong log's last line; it now prints each level's
verdict line.
