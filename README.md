# Jasper-ROP

Jasper-ROP is a GPU render output unit on ASAP7. It takes one 2x2 quad a
cycle from the L2 crossbar, tests depth and stencil for each of its 4x MSAA
samples, blends FP16 color into a compressed tile cache and moves tiles to and
from the L2. The top level `jasper_rop` holds four copies of the hardened
partition `rop_slice` and 18 SRAMs. Revision A0 targets 800 MHz; revision B0
is to reach 833 MHz by a timing ECO on the routed A0 database.

![jasper_rop after routing, the four slices dark, spine cells coloured by unit](runs/jasper_rop_route.png)

`jasper_rop` after routing (run r15): the four slices (dark), S1 and S3
mirrored so that every pin edge faces the 72 um spine. In the spine the quad
distributor (blue) sits at the south pins, the L2 arbiter (red) and the
tile-status cache (lilac) above it, the register port (green) further north,
and the two tile-status banks at the north end.

**Status.** The RTL is frozen, with the die outline 651.996 x 290.520 um
(189,418 um2, 2.24:1) for both revisions. `make signoff` builds both
revisions: A0 at 1.25 ns through routing, repair and Vt swaps to GDS, and B0
at 1.20 ns by a round of Vt swaps on the routed A0 levels (`eco/`). In its
run r15 (85f6914 to 7c5f51f) the top met setup and hold at every corner,
passed every slew limit, DRC and LVS, and read SIGNOFF FAIL only because
three pending rows from r12 were still listed for checks that now pass; its
clock slew at TT stays open. The slice read SIGNOFF OPEN with 24 checks
passing: setup is met and DRC and LVS pass, while hold (-114.6 ps at FF),
the clock slew at TT and data slews stay open, all set by two long clock
nets that the reroute after repair gave 100 and 175 ps of delay. The B0
round met 1.20 ns at the top with 99 swaps and left the slice at -11.8 ps;
its sign-off is in `runs/r15_make_signoff_both_revisions.rst`. The round
now goes on from LVT to SLVT, which took the r15 slice to +5.1 ps at SS with
11 SLVT cells, in the flow and in sign-off's slack check (run r20). Nothing is signed off
yet, and the top's logic utilization (34.1%) misses the 55%
target.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and 36 ps setup uncertainty at
1.25 ns; hold at SS and FF. Each names the commit and run it comes from (runs
are described in `runs/runs.rst`). Sign-off figures are from the `signoff`
command; flow figures are the flow's own reports.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Slice sign-off verdict | SIGNOFF PASS | OPEN: 24 checks pass; slack (hold), clocks and electrical open | 7c5f51f, r15 |
| Top sign-off verdict | SIGNOFF PASS | FAIL: slack, electrical and lvs pass but their pending rows from r12 were still listed; clocks (slew at TT) and levels (the slice) open; 24 checks pass | 7c5f51f, r15 |
| Slice setup / hold, routed, sign-off | no negative slack | setup met (+4.8 ps at SS); hold -114.6 ps at FF (262 endpoints), -83.2 ps at TT, -17.8 ps at SS | 7c5f51f, r15 |
| Top setup / hold, routed, sign-off | no negative slack | met: setup +6.2 ps at SS, hold +4.9 ps at FF and +13.7 ps at SS, both modes | 7c5f51f, r15 |
| Flat timing, register to register | no negative slack | func SS setup +4.8 ps, hold -17.8 ps; func FF hold -114.6 ps (both the slice's own hold); shift SS passes; shift FF hold -18.8 ps (top `fill_rsp_valid` register into a slice) | 7c5f51f databases, r15 |
| Slice data slew | 320 ps | 55 pins over at SS (worst 481 ps), 17 at TT, 12 at FF | 7c5f51f, r15 |
| Top data slew | 320 ps | passes at every corner | 7c5f51f, r15 |
| Clock slew at TT | 60 ps | slice 168.2 ps (50 of 18,910 pins over); top 79.9 ps (36 of 8,106) | 7c5f51f, r15 |
| Port-register skew | 5% of the period (62.5 ps) | slice 38.6 ps, top 50.2 ps | 7c5f51f, r15 |
| Static IR drop | 3% summed (2.0% top, 1.0% slice) | VDD 0.82% + 1.45% = 2.27%, VSS 0.69% + 0.78% = 1.46% | 7c5f51f, r15 |
| DRC, LVS | clean | pass at both levels | 7c5f51f, r15 |
| Utilization | slice 53%, top logic 55% | slice 53.9%, top 34.1% (72 um spine, widened for routing) | 7c5f51f, r15 |
| Channels | at most 12 um | 5.52 um between slices, 2.09 to 2.16 um at the edges | 7c5f51f, r15 |
| SLVT share | at most 25% per level | A0: 0% at both levels (0 of 95,434 and 0 of 36,294 cells); B0 slice with the SLVT step: 0.012% (11 of 95,434); B0 top not rebuilt with it | 7c5f51f, r15; 2bc51a8, r20 |
| Die | at most 181,500 um2 (about 624.6 x 290.5 um, 2.15:1), fixed at RTL freeze | 651.996 x 290.520 um (189,418 um2, 2.24:1): misses, since the spine is 72 um where the outline gives it about 44.7 um | 7c5f51f, r15 |
| Slice cells | about 27,000 (sign-off bar 1.5 x 54,000) | 73,851 at synthesis, 95,434 kit cells routed (fill and decap excluded) | 7c5f51f, r15 |
| Top cells (own logic) | about 13,000 (sign-off bar 1.5 x 26,000) | 24,662 at synthesis, 36,294 kit cells routed (fill and decap excluded) | 7c5f51f, r15 |
| Throughput | 1 quad/cycle, 1 fragment and 4 depth samples/cycle per slice | 1.0, 1.0, 4.0 (`workload`) | 7c5f51f, r15 |
| Bench on RTL and netlists | every run passes | 16 of 16 at the top, gate-level runs pass at both levels | 7c5f51f, r15 |
| Coverage, lines and branches | 90% at each level | passes at both levels | 7c5f51f, r15 |
| Mutants | as the limits require | slice 27 of 30 and 16 of 20, top 27 of 30 and 18 of 20 | 7c5f51f, r15 |
| Scan shift through every chain | every chain | pass on the routed slice and the routed top | 7c5f51f, r15 |
| Four-state reset simulation | no control output unknown | pass | 7c5f51f, r15 |
| Power on the workload at TT | estimate | slice 32.8 mW, top 149.7 mW | 7c5f51f, r15 |
| 833 MHz ECO (B0) | sign-off at 1.20 ns, within 4% of instances | round of Vt swaps on the routed A0 levels: top meets setup and hold at 1.20 ns in sign-off with 99 cells touched (0.31%); slice setup -11.8 ps at SS (2 endpoints) with 946 cells (1.04%), hold and slews as A0; power and drop not measured (workload period, fixed since) | 7c5f51f, r15 |
| 833 MHz ECO (B0), slice with the SLVT step | as above | on the r15 slice, sign-off's slack check: setup met at every corner (+5.1 ps at SS, from -11.8 ps), hold as A0 (-17.8 ps SS, -83.2 ps TT, -114.6 ps FF); 953 cells touched (1.05%), 11 of them SLVT; frozen, equiv and goals pass; the rest of its sign-off not run | 2bc51a8, r20 |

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
    tests/reset/run.sh           # four-state reset simulation in Icarus
    tests/scan/run.sh DB.odb     # scan shift through every chain of a database

`bash .ci/run` runs its ten steps in three lanes side by side: the top's
bench, mutants and coverage on every core of `CI_CORES` (8 by default) but
two, the slice's placement and the checks on it on two threads, and the
short checks (the slice's bench and coverage, the reset simulation and the
top's synthesis) on one. Timed lane by lane from a fresh clone with an empty
HOME, the slice lane took 877 s (placement 729 s, then the early sign-off in
148 s beside the other checks on the placed slice) and the short lane 353 s.
The top's function step took 2,684 s at two jobs there and 1,522 s at four
in an earlier CI run. From those two, the six jobs that it gets at eight
cores should take about 19 minutes, which then sets the run's length. A
whole run at eight cores has not been timed yet.

The last whole run before the lanes, all ten steps from a fresh clone of
5c07341 with an empty HOME and `CI_CORES=4` beside other flow runs, passed in
42 minutes (2,495 s).

Build outputs go to `build/`. A slice stage runs again only when the content
of its inputs changes; the top's stages follow file dates, so a fresh
checkout rebuilds the top.

## Open items

* No level has passed sign-off. `signoff/pending` lists every miss with its
  figure and the run that found it.
* The routed repair now ends with Vt swaps for setup and hold, judged against
  a fresh extraction in a session of its own (run r14). Earlier flows saved
  the routed levels after an in-session extraction, which rewrote their wires
  and cost M2 shapes in the GDS, and the last setup pass of r13 left 247
  slice nets (65 at the top) without wires; the r13 figures rest on those
  databases.
* The slice's clock nets route from M2 up while the tree is built on M5
  estimates. In run r15 two clock nets of one gated branch, 46 and 47 fF,
  took 100 and 175 ps at FF after the reroute of the routed repair, so the
  registers of `pixel_5` were clocked 236 ps after those of `pixel_4`; hold
  swaps cannot close that (hold -114.6 ps at FF). The same long leaf nets set
  the clock slew at TT (171 ps in r12). Routing the slice's clocks on the
  upper layers that the tree was estimated on, with wider spacing, and a
  smaller sink cluster are the next changes; they need the tree and the
  routes built again.
* Data slews over 320 ps remain on nets that the routed repair fixed with its
  margin and the reroute lengthened (slice up to 434 ps at SS), and on the
  slice's scan enable tree at TT and FF (346 ps). Vt swaps of their drivers are
  the only move that keeps the routes, and they do not reach the worst.
* Flat timing finds hold misses at FF between the top's `slice_bus` registers
  and the slices' input registers (-44.1 ps in r12). The cause is traced
  (run r14): the net from the top's last clock buffer to the slice's root
  buffer carries about 70 fF and takes about 95 ps, which the slice's views,
  written without a port driver, do not show as the top sees it. A clock
  buffer at the slice's `clk_core` pin is the fix; it is not built yet.
* The top's spine is 72 um wide so that it routes (r09), which leaves the
  spine's logic at 34.9% against the 55% target. With the die frozen, the
  spine keeps its width; narrowing it needs the broadcasts to the slices
  (read data, quad bus, mode registers) to reach the pin fields on more layers
  or in fewer bits.
* The top's worst setup path in r12 starts at the evict queue's read
  pointer, which selects each of the 256 data bits of a write beat. A trial
  that split the quad distributor's read pointer into eight copies (53 bits
  each) did not survive synthesis: Yosys merged the copies, which share their
  next state, even with the keep attribute on them. The select stays one
  register, and the repair stage buffers it.
* The slice's power grid is the platform's M1-M2-M5-M6 recipe, not a grid of
  the project's own.
* The slice is 2.7 times and the top 1.9 times the planned cell count, mostly
  storage that the function needs (the 20-quad slice FIFO, the pointer array,
  registers on both sides of every slice port). The die grew to match.
* Full throughput in tile order holds for a surface pitch of 2 mod 4. At other
  pitches two tiles near a row end go to one slice, and the bench measured
  0.84 quads a cycle at pitch 4.
* The reserved color slot alone does not prevent an expansion deadlock in the
  pipeline model (doc/models.rst, finding 6); the slice relies on eight slots
  and at most three other tiles in flight, which is argued, not model-checked.
* Mutants survive at both levels with the reasons given in
  doc/verification.rst. The top's survivor 8 of r12 (a stuck bit in the
  one-minus of a blend source factor) is answered by a fourth factor pass of
  `random_modes`, which fails on a copy of the RTL with that mutation; the
  mutation check itself has not drawn again since.
* The B0 round's SLVT step has run on the r15 slice only (run r20). The
  top's round, the rest of the B0 slice's sign-off (clocks, slews, power,
  drop, DRC, LVS) and the B0 top's drop with that slice's power have not run
  with it.
* The L2 crossbar pin order is written by `scripts/pin_order.py` from the port
  list and is not yet confirmed by the crossbar.
