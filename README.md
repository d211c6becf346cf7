# Jasper-ROP

Jasper-ROP is a GPU render output unit on ASAP7. It takes one 2x2 quad a
cycle from the L2 crossbar, tests depth and stencil for each of its 4x MSAA
samples, blends FP16 color into a compressed tile cache and moves tiles to and
from the L2. The top level `jasper_rop` holds four copies of the hardened
partition `rop_slice` and 18 SRAMs. Revision A0 targets 800 MHz; revision B0
is to reach 833 MHz by a timing ECO on the routed A0 database.

![jasper_rop after routing, the four slices dark, spine cells coloured by unit](runs/jasper_rop_route.png)

`jasper_rop` after routing (run r29): the four slices (dark), S1 and S3
mirrored so that every pin edge faces the 68 um spine. In the spine the quad
distributor (blue) sits at the south pins, the L2 arbiter (red) above it and
beside the north slices' evict pins, the tile-status cache (lilac) and the
register port (green) further north, and the two tile-status banks at the
north end.

**Status.** The slice `rop_slice` is signed off at 1.25 ns and, as
revision B0, at 1.20 ns (`SIGNOFF PASS`, run r29); the top is not. The RTL
is frozen apart from one change made for the spine's routing (the evict
data merged pair by pair, run r21).
The limits hold the die to the outline of RTL freeze, at most 181,500 um2;
the top routes only with a spine of 68 um (die 648.0 x 290.52 um,
188,257 um2, run r17), so that goal is open.

The slice is signed off: its sign-off at 110f0da on the databases of run
r29 reads `SIGNOFF PASS` with 28 checks, at 1.25 ns. Its flow builds clock
gate clones of at most 30 um, a buffer at the `clk_core` pin, clock nets
above the leaves with double spacing on M5 and M6, the scan chains stitched
again along the tree, each ungated register tree balanced against the gated
registers on the global routes, every repair at global route, one detailed
route, then Vt swaps for setup, hold and slew and delay cells routed
incrementally. Setup is +7.2 ps and hold +7.5 ps at SS (+7.9 ps at FF), the
port-register skew 40.1 ps at SS against 62.5 ps, the clock slew at TT
40.8 ps.

The top was routed again on that slice (run r29), with far registers hung
on a near leaf of their own tree instead of behind a buffer, its registers
balanced 25 ps ahead of the slices' on placement estimates, and the slice
view's early arcs derated by a further 5%, since the view gives each output
only its late arrival. Its sign-off at 110f0da passes slack at every corner
and mode, clocks (port-register skew and clock slew at TT), levels, DRC and
LVS, and reads `SIGNOFF OPEN`, open on the die goal and on the static drop,
2.42% against the top's 2.0%
at the four slices' supply terminals. The command takes each slice's current
in at the middle of each of its 13 M6 supply straps, and most of that drop
lies on the slice's own straps; the project's own check
(`scripts/slice_supply_drop.tcl`), with the current drawn along the straps,
gives the top 0.054% there, and the top's own cells read 1.34% at most. The
item stands as a `tool:` row in `signoff/pending`.
The die goal stays open. Flat timing across the hierarchy now passes in both
modes at SS and FF, once each net that crosses a slice's edge is timed whole
(run r29; the r28 figure of -63.2 ps was mostly the project's script
dropping the slice's part of those nets). The B0 top round touched 42 cells
(0.14%) and its sign-off at 1.20 ns reads `SIGNOFF OPEN` with 29 checks, open
on the same drop item and the die goal.

These are staged runs in clones (run r29): the slice from the r28
databases through its tree, the top from the r27 placement. `make signoff`
from an empty folder has not been run with this flow.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and 36 ps setup uncertainty at
1.25 ns; hold at SS and FF. Each names the commit and run it comes from (runs
are described in `runs/runs.rst`). Sign-off figures are from the `signoff`
command; flow figures are the flow's own reports.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Slice sign-off verdict | SIGNOFF PASS | **PASS**: 28 checks pass (slack, clocks, electrical, DRC, LVS, drop, power, benches, coverage, mutants, equivalence) | 110f0da, r29 |
| Top sign-off verdict | SIGNOFF PASS | OPEN: 28 checks pass (slack, clocks, levels, electrical, DRC, LVS, power, benches, mutants, equivalence); open on the drop (2.42% at the slices' supply terminals, `tool:` row) and the die goal | 110f0da, r29 |
| Slice setup / hold, routed, sign-off | no negative slack | met in both modes: setup +7.2 ps at SS, +187.0 ps at TT, +280.1 ps at FF; hold +7.5 ps at SS, +12.1 ps at TT, +7.9 ps at FF | 110f0da, r29 |
| Top setup / hold, routed, sign-off | no negative slack | met in both modes: setup +20.0 ps at SS, +267.7 ps at TT, +372.0 ps at FF; hold +7.8 ps at SS, +7.6 ps at TT, +2.4 ps at FF | 110f0da, r29 |
| Flat timing, register to register | no negative slack | passes: func SS setup +7.2 ps, hold +11.0 ps; func FF hold +7.4 ps; shift SS hold +32.1 ps; shift FF hold +13.2 ps (crossing nets stitched whole; r28's -63.2 ps was mostly the script dropping the slice's part of them) | 110f0da, r29 |
| Slice data slew | 320 ps | passes at SS, TT and FF (312.3 ps at worst) | 110f0da, r29 |
| Top data slew | 320 ps | passes at every corner (317.9 ps at worst) | 110f0da, r29 |
| Clock slew at TT | 60 ps | slice 40.8 ps, top 54.0 ps, both pass | 110f0da, r29 |
| Port-register skew | 5% of the period (62.5 ps) | slice 40.1 ps at SS, 26.0 ps at TT, 21.1 ps at FF; top 51.6 ps at SS, 36.4 ps at TT, 28.0 ps at FF (r28: 96.5 ps on `l2_wr_last` behind a far-register buffer) | 110f0da, r29 |
| Clock insertion delay and skew (`scripts/clock_report.tcl`) | reported | slice at SS 481.6 to 629.4 ps (mean 573.0 ps, spread 147.8 ps), at FF 296.4 to 368.9 ps; top at SS 677.3 to 803.7 ps (mean 743.5 ps, the slices' registers 724.5 to 726.7 ps), at FF 367.5 to 441.9 ps (mean 404.5 ps, slices 426.0 to 432.3 ps) | 110f0da, r29 |
| Static IR drop | 3% summed (2.0% top, 1.0% slice) | slice 0.57% VDD, 0.51% VSS; top in sign-off 2.42% VDD, 1.41% VSS at the slices' supply terminals, where the command takes each slice's current in at 13 points (`tool:` row); the project's own check gives the top 0.054% there with the current drawn along the slice's straps, and sign-off gives the top's own cells 1.34% | 110f0da, r29 |
| DRC, LVS | clean | slice and top pass | 110f0da, r29 |
| Utilization | slice 53%, top logic 55% | slice 52.4% (sign-off); top 34.1% (72 um spine, widened for routing); top 32.4% placed at 68 um | 110f0da, r29; 7c5f51f, r15; 421ab12, r17 |
| Channels | at most 12 um | 5.52 um between slices, 2.09 to 2.16 um at the edges | 7c5f51f, r15 |
| SLVT share | at most 25% per level | A0: 0% at both levels; B0: 0% at both levels (RVT-to-LVT swaps met 1.20 ns) | 110f0da, r29 |
| Die | at most 181,500 um2 (about 624.6 x 290.5 um, 2.15:1), fixed at RTL freeze | misses: routed at 651.996 x 290.520 um (189,418 um2); the flow now builds 648.0 x 290.52 um (188,257 um2, 68 um spine), which routes; at 44.712 um (181,480 um2) three global-route rounds still overflow by 9,124 | 7c5f51f, r15; 421ab12, r17; 9eba732, r21 |
| Slice cells | about 27,000 (sign-off bar 1.5 x 54,000) | 73,851 at synthesis, 69,018 logic cells and 84,267 placed cells in sign-off, cell area 14,625.2 um2 | 110f0da, r29 |
| Top cells (own logic) | about 13,000 (sign-off bar 1.5 x 26,000) | 25,415 at synthesis, 23,763 logic cells and 30,296 placed kit cells in sign-off, cell area 5,319.1 um2 | 110f0da, r29 |
| Throughput | 1 quad/cycle, 1 fragment and 4 depth samples/cycle per slice | 1.0, 1.0, 4.0 (`workload`, both levels' benches) | b94c31c and 5959172, r27 |
| Bench on RTL and netlists | every run passes | slice 7 of 7 on the RTL and 8 of 8 at gate level; top 16 of 16 on the RTL and 24 of 24 at gate level (sign-off) | 110f0da, r29 |
| Coverage, lines and branches | 90% at each level | slice 99.8% / 99.7%, top 99.9% / 99.9% | 110f0da, r29 |
| Mutants | as the limits require | slice 90% and 80% of control mutants, top 90% and 90%, both pass | 110f0da, r29 |
| Scan shift through every chain | every chain | routed slice: four chains of 4,727 and 4,728 flops pass; routed top: three chains of 4,010, 4,010 and 86 flops pass | 110f0da, r29 |
| Four-state reset simulation | no control output unknown | pass | b94c31c, r27 |
| Power on the workload at TT | estimate | slice 33.2 mW; top 151.5 mW with the four slices | 110f0da, r29 |
| 833 MHz ECO (B0), top | sign-off at 1.20 ns, within 4% of instances | OPEN, 29 checks pass (frozen, slack, clocks, levels, DRC, LVS, power): 42 cells (0.14%), no SLVT, setup +5.3 ps at SS, hold +7.8 ps at SS and +2.4 ps at FF; open on the drop (2.47% in sign-off, `tool:` row, 0.055% by the project's own check) and the die goal | 110f0da, r29 |
| 833 MHz ECO (B0), slice | as above | **PASS**, 29 checks: 238 RVT-to-LVT swaps (0.28% of cells), no SLVT, setup +5.0 ps at SS, hold +7.5 ps at SS | 110f0da, r29 |

## Layout of the repository

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | Top-level testbench, L2 model, cases generated by `model/make_cases.py` |
| `model/` | Python reference model, Murphi models (`model/murphi/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | Synthesis, floorplan, pins, grid, scan and placement stages |
| `signoff/` | Sign-off configurations and the specification's limits |
| `designs/` | Design descriptions for sign-off, written by `scripts/write_designs.py` |
| `doc/` | Specification, interface, floorplan, flow, verification, review |
| `runs/` | Table of runs, run records, layout pictures |

## Tools

The project needs the machine's OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off. `make model` also needs Debian's `rumur`.

## Running

    bash .ci/run                 # the checks run on every landing (make ci)
    make bench                   # every bench run against the RTL
    make model                   # the Murphi models (about eight minutes)
    make place-slice             # rop_slice through placement
    make place-top               # jasper_rop through placement
    make final-slice             # rop_slice through routing to GDS
    make final-top               # jasper_rop through routing to GDS
    make b0                      # revision B0 from the routed A0 levels
    make handoff                 # hand-off views of both revisions in build/handoff
    make signoff                 # both revisions to GDS, sign-off and own checks (hours)
    make -f flow/slice.mk ir     # static drop estimate of the placed slice
    make -f flow/top.mk route-check-top   # three global-route rounds of the placed top
    tests/reset/run.sh           # four-state reset simulation in Icarus
    tests/scan/run.sh DB.odb     # scan shift through every chain of a database

`bash .ci/run` runs its ten steps in three lanes side by side: the top's
bench, mutants and coverage on every core of `CI_CORES` (8 by default) but
two, the slice's placement and the checks on it on two threads, and the
short checks (the slice's bench and coverage, the reset simulation and the
top's synthesis) on one. The top's function step sets the run's length.
The continuous integration run on the landing of 05585e2 passed in 1,192 s.

Build outputs go to `build/`. A slice stage runs again only when the content
of its inputs changes; the top's stages follow file dates, so a fresh
checkout rebuilds the top.

## Open items

* The top is not signed off. Its sign-off reads `SIGNOFF OPEN` on two items,
  both in `signoff/pending`: the die goal, which three recorded attempts
  missed (runs r17 and r21; the spine routes at 68 um, 188,257 um2 against
  181,500 um2), and the static drop at the slices' supply terminals, a
  `tool:` row (the command takes each slice's current in at one node a
  strap; tried again with `signoff` 1.6d on the r29 top, same 2.42%).
* `make signoff` has not yet finished from an empty folder with this flow.
  The r29 figures come from staged runs in clones (the slice from the r28
  databases through its tree, the top from the r27 placement), and no hand-off
  was built from them.
* The top's logic fills 32.4% of the 68 um spine against the 55% target, for
  the same reason as the die goal (`utilization` in `signoff/pending`).
* The `expand_margin` bench run, which drives four expanding tiles in
  flight with every color slot in use (run r16), runs in `make bench` but not
  in sign-off's bench, which takes twelve runs.
* Tile-status bank 1 is clocked about 200 ps after the top's registers
  beside it at SS, because the SRAM clock buffer stage adds a buffer even
  where the leaf is already late. Every path through it meets timing in
  sign-off, and the tree is left as it is.
* The top's input-port hold at FF is thin: +2.4 ps in sign-off on the r29
  databases (the flow's own final report read -5.8 ps on `quad_data[420]`).
* The top's worst setup path in r12 starts at the evict queue's read
  pointer, which selects each of the 256 data bits of a write beat. A trial
  that split the quad distributor's read pointer into eight copies did not
  survive synthesis, since Yosys merged the copies. The select stays one
  register, and the repair stage buffers it.
* The slice is 2.7 times and the top 1.9 times the planned cell count, mostly
  storage that the function needs (the 20-quad slice FIFO, the pointer array,
  registers on both sides of every slice port).
* Full throughput in tile order holds for a surface pitch of 2 mod 4. At other
  pitches two tiles near a row end go to one slice, and the bench measured
  0.84 quads a cycle at pitch 4.
* Mutants survive at both levels with the reasons given in
  doc/verification.rst.
* The L2 crossbar pin order is written by `scripts/pin_order.py` from the port
  list and is not yet confirmed by the crossbar.
