# Jasper-ROP

Jasper-ROP is a GPU render output unit on ASAP7. It takes one 2x2 quad a
cycle from the L2 crossbar, tests depth and stencil for each of its 4x MSAA
samples, blends FP16 color into a compressed tile cache and moves tiles to and
from the L2. The top level `jasper_rop` holds four copies of the hardened
partition `rop_slice` and 18 SRAMs. Revision A0 runs at 800 MHz (1.25 ns);
revision B0 reaches 833 MHz (1.20 ns) by a timing ECO on the routed A0
databases.

![jasper_rop after routing, the four slices dark, spine cells coloured by unit](runs/jasper_rop_route.png)

`jasper_rop` after routing (run r30): the four slices (dark), S1 and S3
mirrored so that every pin edge faces the 68 um spine. In the spine the quad
distributor (blue) sits at the south pins, the L2 arbiter (red) and the
tile-status cache's logic (lilac) above it, the register port (green)
further north, and the two tile-status banks at the north end, with the
north slices' evict merge (red) beside their pin fields.

**Release 1.0.** Both revisions were built from an empty folder by one
`make signoff` at 05585e2 (run r30), ECO rounds included, and signed off by
the `signoff` command at every level. Later commits change documents, the
hand-off script, the order and arguments of the last steps of `make
signoff`, `scripts/targets.py` and the B0 top's frozen table, and no flow
stage: the hand-off views were written again at 7ad0f6e, and the B0 top's
frozen check with M8 and M9 added passes on the r30 databases.

| Level | Revision | Period | Verdict | Open items |
|---|---|---|---|---|
| `rop_slice` | A0 | 1.25 ns | **SIGNOFF PASS**, 27 checks | none |
| `jasper_rop` | A0 | 1.25 ns | SIGNOFF OPEN, 27 checks pass | die goal, static drop (`tool:` row) |
| `rop_slice` | B0 | 1.20 ns | **SIGNOFF PASS**, 28 checks | none |
| `jasper_rop` | B0 | 1.20 ns | SIGNOFF OPEN, 28 checks pass | as A0 (die goal, static drop `tool:` row) |

The slice is signed off in both revisions. The top is not: it passes
slack, clocks, levels, electrical, DRC and LVS, but misses two items, each
listed in `signoff/pending` with its figure. The top routes only with a
68 um spine, so the die is 188,257 um2 against the 181,500 um2 of RTL
freeze; three attempts at the locked outline overflowed at global route
(runs r17 and r21). The command reads the top's static drop at the slices'
supply terminals as 2.42% against the top's 2.0%, because it takes each
slice's current in at one node in the middle of each of the slice's 13 M6
straps, so that most of the figure lies on the slice's own strap; the
project's own check (`scripts/slice_supply_drop.tcl`), with the current
drawn along the straps, gives 0.054%, and the top's own cells read 1.22%.
That item stands as a `tool:` row. The project's own checks pass apart from
`scripts/targets.py`, which misses on the top's utilization (for the same
reason as the die) and on the summed drop, which takes the command's top
figure.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and 36 ps setup uncertainty at
1.25 ns; hold at SS and FF. Every figure comes from run r30, `make signoff`
at 05585e2, unless another run is named (runs are described in
`runs/runs.rst`, this one in `runs/r30_make_signoff_from_empty.rst`).
Sign-off figures are from the `signoff` command.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Slice sign-off, A0 | SIGNOFF PASS | **PASS**, 27 checks (slack, clocks, electrical, DRC, LVS, drop, power, benches, coverage, mutants, equivalence) | 05585e2, r30 |
| Top sign-off, A0 | SIGNOFF PASS | OPEN: 27 checks pass (slack, clocks, levels, electrical, DRC, LVS, power, benches, mutants, equivalence); open on the drop (`tool:` row) and the die goal | 05585e2, r30 |
| Slice setup / hold | no negative slack | met in both modes: setup +14.2 ps at SS, +178.3 ps at TT, +272.5 ps at FF; hold +7.4 ps at SS, +19.6 ps at TT, +11.4 ps at FF | 05585e2, r30 |
| Top setup / hold | no negative slack | met in both modes: setup +8.1 ps at SS, +240.3 ps at TT, +359.6 ps at FF; hold +10.4 ps at SS, +8.7 ps at TT, +2.4 ps at FF | 05585e2, r30 |
| Flat timing, register to register (`scripts/flat_timing.tcl`) | no negative slack | passes: func SS setup +8.1 ps, hold +22.2 ps; func FF hold +6.6 ps; shift SS hold +48.1 ps; shift FF hold +11.1 ps | 05585e2, r30 |
| Data slew | 320 ps | passes at every corner: slice 306.0 ps, top 319.6 ps at worst | 05585e2, r30 |
| Clock slew at TT | 60 ps | slice 40.9 ps, top 46.5 ps | 05585e2, r30 |
| Port-register skew | 5% of the period (62.5 ps) | slice 59.5 ps at SS, 40.3 ps at TT, 31.7 ps at FF; top 51.9 ps at SS, 37.6 ps at TT, 34.9 ps at FF | 05585e2, r30 |
| Clock insertion delay and skew (`scripts/clock_report.tcl`) | reported | slice at SS 483.1 to 634.0 ps (mean 572.3 ps), at FF 294.8 to 368.4 ps (mean 333.3 ps); top at SS 686.2 to 816.6 ps (mean 741.6 ps, the slices' registers 724.9 to 726.2 ps), at FF 371.9 to 448.3 ps (mean 403.6 ps, slices 423.4 to 430.2 ps) | 05585e2, r30 |
| Static IR drop | 3% summed (2.0% top, 1.0% slice) | slice 0.60% VDD, 0.52% VSS; top in sign-off 2.42% VDD, 1.41% VSS at the slices' supply terminals (`tool:` row); own check at the slices' supply 0.054% VDD, 0.051% VSS; top's own cells 1.22% VDD, 0.70% VSS | 05585e2, r30 |
| DRC, LVS | clean | slice and top pass, both revisions | 05585e2, r30 |
| Utilization (`scripts/targets.py`) | slice 53%, top logic 55% | slice 52.4%; top 35.2% of the 68 um spine (misses, widened for routing) | 05585e2, r30 |
| Channels | at most 12 um | 5.52 um between slices, 2.09 to 2.16 um at the edges | 05585e2, r30 |
| SLVT share | at most 25% per level | A0: 0% at both levels; B0: slice 2 of 88,588 cells (0.002%), top 0% | 05585e2, r30 |
| Die | at most 181,500 um2 (about 624.6 x 290.5 um, 2.15:1), fixed at RTL freeze | misses: 648.0 x 290.52 um (188,257 um2, 68 um spine), which routes clean; at 44.712 um (181,480 um2) three global-route attempts still overflow, by 9,124 at best | 05585e2, r30; 421ab12, r17; 9eba732, r21 |
| Slice cells | about 27,000 (sign-off bar 1.5 x 54,000) | 73,851 at synthesis, 69,018 logic cells and 84,315 placed cells in sign-off, cell area 14,631.3 um2 | 05585e2, r30 |
| Top cells (own logic) | about 13,000 (sign-off bar 1.5 x 26,000) | 25,415 at synthesis, 23,763 logic cells and 30,667 placed kit cells in sign-off, cell area 5,352.3 um2 | 05585e2, r30 |
| Throughput | 1 quad/cycle, 1 fragment and 4 depth samples/cycle per slice | 1.0, 1.0, 4.0 (`workload`, both levels' benches) | 05585e2, r30 |
| Bench on RTL and netlists | every run passes | slice: 4 runs pass on the RTL, the synthesized and the routed netlist; top: 12 runs pass on each | 05585e2, r30 |
| Coverage, lines and branches | 90% at each level | slice 99.8% / 99.7%, top 99.9% / 99.9% | 05585e2, r30 |
| Mutants | as the limits require | slice 90% and 80% of control mutants, top 90% and 90%, both pass | 05585e2, r30 |
| Scan shift through every chain | every chain | slice: four chains of 4,727 and 4,728 flops pass; top: three chains of 4,010, 4,010 and 86 flops pass | 05585e2, r30 |
| Four-state reset simulation | no control output unknown | pass | 05585e2, r30 |
| Power on the workload at TT | estimate (typical-only SRAM models) | slice 33.2 mW; top 151.4 mW with the four slices | 05585e2, r30 |
| B0 slice at 1.20 ns | sign-off, within 4% of instances | **PASS**, 28 checks (frozen, goals, slack, clocks among them): 242 RVT-to-LVT and 2 LVT-to-SLVT swaps (244 cells, 0.29% of placed cells); setup +5.0 ps at SS, +254.4 ps at FF; hold +7.4 ps at SS, +11.4 ps at FF; port-register skew 59.5 ps against 60.0 ps; drop 0.62% VDD, 0.54% VSS; power 34.0 mW on the workload at 1.20 ns | 05585e2, r30 |
| B0 top at 1.20 ns | as above | OPEN, 28 checks pass (frozen, period and 4% goals, slack, clocks, levels, DRC, LVS): 49 cells swapped to LVT (0.16%), no SLVT; setup +5.5 ps at SS, +318.3 ps at FF; hold +10.4 ps at SS, +2.4 ps at FF; flat func SS setup +5.0 ps, hold +22.2 ps, FF hold +6.6 ps; drop 2.47% VDD in sign-off (`tool:` row), 0.055% by the own check; power 155.0 mW; open on the drop and the die goal | 05585e2, r30 |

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

* The top is not signed off in either revision. Its sign-off reads
  `SIGNOFF OPEN` on two items, both in `signoff/pending`: the die goal, which
  three recorded attempts missed (runs r17 and r21; the spine routes at
  68 um, 188,257 um2 against 181,500 um2), and the static drop at the
  slices' supply terminals, a `tool:` row (the command takes each slice's
  current in at one node a strap; run r30 and a retry with `signoff` 1.6d
  on the r29 top both read 2.42%).
* `scripts/targets.py` fails in both revisions: the top's logic fills 35.2%
  of the 68 um spine against the 55% target, for the same reason as the die
  goal (`utilization` in `signoff/pending`), and the summed VDD drop of
  3.01% (3.09% in B0) takes the command's top figure (`summed_drop`).
* The thinnest passing margins of run r30: the B0 slice's port-register
  skew, 59.5 ps against 60.0 ps; the top's worst data slew, 319.6 ps against
  320 ps; the top's input-port hold at FF, +2.4 ps.
* The `expand_margin` bench run, which drives four expanding tiles in
  flight with every color slot in use (run r16), runs in `make bench` but not
  in sign-off's bench, which takes twelve runs.
* Tile-status bank 1 is clocked about 200 ps after the top's registers
  beside it at SS, because the SRAM clock buffer stage adds a buffer even
  where the leaf is already late. Every path through it meets timing in
  sign-off, and the tree is left as it is.
* The flow's own final report reads the top's input-port hold at FF on
  `quad_data[420]` as -0.5 ps, where sign-off, with its own extraction,
  reads +2.4 ps (run r30).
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
