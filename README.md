# Jasper-ROP

Jasper-ROP is a GPU render output unit on ASAP7. It takes one 2x2 quad a
cycle from the L2 crossbar, tests depth and stencil for each of its 4x MSAA
samples, blends FP16 color into a compressed tile cache and moves tiles to and
from the L2. The top level `jasper_rop` holds four copies of the hardened
partition `rop_slice` and 18 SRAMs. Revision A0 targets 800 MHz; revision B0
is to reach 833 MHz by a timing ECO on the routed A0 database.

![rop_slice after detailed routing, cells coloured by unit, SRAMs dark](runs/rop_slice_route.png)

`rop_slice` after detailed routing (run r08): both SRAM pairs at the far
(west) end, the depth pair outermost, the blend datapath (red) around them, and
the pointer array (lilac), hazard tracker (green) and input FIFO (light blue)
in the 121 um left free by the pin edge on the right.

**Status.** `make signoff` ran from a clean checkout for the first time (run
r10): it rebuilt the slice to GDS, reproducing the r08 slice exactly, and its
sign-off reads SIGNOFF OPEN with 24 checks passing and three open on the
pending list: setup -36.6 ps and hold -22.0 ps after repair, clock slew at TT
(143.8 ps on 62 pins) and 22 slews on the scan enable tree; equivalence,
crossings, mutants, port-register skew, IR drop, DRC and LVS pass. The same
run stopped at the top, which it did not synthesize (fixed). In run r09 the
clock tree splits wide clock gates into clones near their registers: after
the tree the slice reads setup +12.1 ps and hold +5.3 ps (r08: +7.0 and
-40.3 ps), but the gain is lost at routing, because clock leaf nets across the
SRAM field detour. The top was routed for the first time (r09): its first
global route overflowed by 185,647 where the broadcasts to the four slices
turn into their pin fields, so the spine is now 72 um wide, which misses the
top's 55% utilization target (30.3%). The routed top has 0 router violations
and a GDS, and reads setup -108.6 ps and hold -82.6 ps in the flow's report,
without the repair stage. Nothing is signed off. The RTL is not frozen and the
die outline is not fixed.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and 36 ps setup uncertainty, before
clock tree synthesis (ideal clocks), unless stated. Each names the commit and
run it comes from (runs are described in `runs/runs.rst`).

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Slice cells | about 27,000 (sign-off bar 1.5 x 54,000) | 73,851 at synthesis, 75,354 placed, 89,726 after the tree | 5dd2d90 r01, d197e69 r08 |
| Top cells (own logic) | about 13,000 (sign-off bar 1.5 x 26,000) | 24,619 at synthesis | 5dd2d90 r01 |
| Slice placed WNS / TNS, 1.25 ns | within 5% (-62 ps) | -0.4 ps / -0.4 ps (both bank pairs at the far end) | d197e69, r08 |
| Top placed WNS / TNS, 1.25 ns | within 5% (-62 ps) | 0.0 ps / 0.0 ps, hold -6.4 ps at FF (72 um spine, around the r08 slice) | this commit, r09 |
| Slice utilization | 53% | 47.9% placed, 52.7% after the tree, of 38,873 um2 (287.8 x 140.4 um) | d197e69, r08 |
| Top logic utilization | 55% | 30.3% of a 72.0 um spine, widened for routing (51.7% of 42.2 um overflowed by 185,647 at global route) | this commit, r09 |
| Die | about 2.2:1, fixed at RTL freeze | 652.0 x 290.5 um (2.24:1), not frozen | this commit, r09 |
| South pin fit | about 1,050 pins on the spine's south edge | 1,048 pins on 2,200 slots of M3, M5, M7 | this commit, r09 |
| SLVT share | at most 25% per level | 0% at both levels | d3d2a52, r03 and r04 |
| Throughput | 1 quad/cycle, 1 fragment and 4 depth samples/cycle per slice | 1.0, 1.0, 4.0 (`workload`) | f9b7341, r02 |
| Bench on RTL | every run passes | 12 of 12 | dc2a291 |
| Mutants, top | 26 of 30 and 14 of 20 | passed, 10 survivors, 3 answered since | 5dd2d90, r02 |
| Early sign-off (constraints, taps) | passes at each level | every judged check passes on both placed databases | d3d2a52, r03, r04 |
| Channels | at most 12 um | 5.5 um between slices, 2.2 um at the edges | 5e7621a, r08 |
| Slice after clock tree, 1.25 ns | no negative slack | setup +12.1 ps, hold +5.3 ps (func, FF), shift hold +10.1 ps, with 1,068 clock gates after cloning (r08: +7.0, -40.3, +11.4 ps) | b6b4df7, r09 |
| Top after clock tree, 1.25 ns | no negative slack | setup +13.0 ps, hold +7.7 ps, shift hold +4.9 ps, against the r08 slice's views | b6b4df7, r09 |
| Slice global route, 1.25 ns | within 5% | setup -79.4 ps, hold -77.5 ps (r09, gate clones); r08 -79.3 ps and -70.7 ps (-683.6 ps with a bank pair at each end) | b6b4df7 r09, d197e69 r08 |
| Slice port-register skew | at most 62.5 ps | 46.0 ps at SS, 0 of 1,159 over (r07: 321 ps, 295 over) | 32e7108, r10 |
| Slice clock slew at TT | at most 60 ps | 143.8 ps, 62 of 18,910 pins over (r09's 40 um leaf clusters not yet signed off) | 32e7108, r10 |
| Slice detailed route | no violation | 0 router violations after 7 iterations (41 min, 10 threads) | d197e69, r08 |
| Slice routed, sign-off, 1.25 ns (r10: after repair) | no negative slack | r10: setup -36.6 ps at SS (56 endpoints), hold -22.0 ps at FF (281), from a clean checkout | 32e7108, r10 |
| Slice routed, sign-off, 1.25 ns, before repair | no negative slack | r08: setup -81.1 ps at SS (26 endpoints), hold -79.5 ps at FF (723), before repair; r07: -1297.5 ps and -358.7 ps | 42d0374 r08, 32fde2b r07 |
| Slice sign-off verdict | SIGNOFF PASS | OPEN: 24 checks pass; slack, clocks (clock slew 143.8 ps at TT) and electrical (22 slews, 2 port buffers) open | 32e7108, r10 |
| Slice sign-off verdict, earlier | SIGNOFF PASS | FAIL: 24 checks pass, slack, electrical, clocks (clock slew) and structure fail; structure passes since | 42d0374, r08 |
| Slice mutants | 85% and 70% caught | 27 of 30 (90%) and 16 of 20 (80%); was 23 of 30 in r07 | 42d0374, r08 |
| Scan shift through every chain | every chain | slice: 4 chains of 4,727 or 4,728 flops pass (r05 database); top: 3 chains of 4,010, 4,011 and 86 pass on the routed top (r09) | 8442810, 2579f38 r09 (tests/scan) |
| Coverage, lines and branches | 90% at each level | slice 99.8% / 99.7%, top 99.9% / 99.9% | 8442810 (doc/verification.rst) |
| Slice routed, flow report, before repair | no negative slack | r09: setup -93.9 ps, hold -75.0 ps (r08: -81.1 ps, -79.5 ps); 0 router violations | 2579f38, r09 |
| Slice after repair and full reroute | no negative slack | setup -36.6 ps, hold -22.0 ps (flow's report, equal to sign-off in r10) | 32e7108, r10 |
| Top global route, 1.25 ns | within 5% | setup -56.4 ps, hold -53.3 ps, no overflow (72 um spine) | this commit, r09 |
| Top setup and hold, routed, both modes | no negative slack | flow report: setup -108.6 ps, hold -82.6 ps (routed, no repair, against the r08 slice's views); no sign-off run yet | 2579f38, r09 |
| Top sign-off verdict | SIGNOFF PASS | FAIL: slack, electrical (924 slews, 15 unbuffered ports), clocks (clock slew 85.5 ps at TT), rtl (52 u_tile_status registers differ from the RTL) and structure (reserved quad bits, listed since) fail; equiv, crossings, gatesim, bench, coverage, IR, LVS, routing, placement, grid and power pass; drc and mutants not finished (routed r09 top, r08 slice) | 2579f38, r09 |
| Top detailed route | no violation | 0 router violations after 7 iterations (48 min, 6 threads), GDS written | 2579f38, r09 |
| Static IR drop | 3% (2.0% top, 1.0% slice) | slice 0.60% VDD, 0.50% VSS (sign-off, fed over its M6 pins); top 1.21% VDD, 1.05% VSS (sign-off, over its M9 pins); 1.81% summed | 32e7108 r10, 2579f38 r09 |
| DRC, LVS | clean | slice: drc and lvs checks pass (87 of 435 windows drawn, LVS 0 shorts, 0 opens); top: lvs passes, drc not finished in r09 | 32e7108 r10, 2579f38 r09 |
| 833 MHz ECO (B0) | within 4% of instances | not started | |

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
    make model                   # the Murphi models (about six minutes)
    make place-slice             # rop_slice through placement
    make place-top               # jasper_rop through placement
    make final-slice             # rop_slice through routing to GDS
    make final-top               # jasper_rop through routing to GDS
    make signoff                 # every level to GDS, sign-off and own checks (hours)
    tests/reset/run.sh           # four-state reset simulation in Icarus
    tests/scan/run.sh DB.odb     # scan shift through every chain of a database

`bash .ci/run` passed all ten of its steps from a fresh clone with an empty
HOME at commit 8442810, in 76 minutes with `CI_CORES=4` on a machine loaded by
a routing run; the mutants took 32 minutes and the slice placement 28. An
earlier run on eight cores of an idle machine took 41 minutes (commit
ee42702).

Build outputs go to `build/`. Every stage runs again only when the content of
its inputs changes.

## Open items

* No level has passed sign-off. `signoff/pending` is written from the sign-off
  run of the r08 slice; the r09 slice has not had a sign-off run.
* The slice's clock tree meets setup and hold on placement estimates since
  r09, but about 80 ps of skew returns at global route: leaf nets whose sinks
  lie across the SRAM field (the blend datapath sits between the color banks)
  detour around the banks, which block M1 to M4, and the tree is built from
  straight-line distances. Routing clock nets on M4 and up did not help (r09).
* The slice's repair on the routed database meets setup and hold on the wires
  it was judged on, but the full reroute that follows costs that margin back
  (-36.6 ps and -22.0 ps, r08), and incremental rerouting broke nets. The
  margins are now 15 ps and 12 ps; no run has judged them yet.
* Repair during global routing either ran for over 30 minutes (r06) or stopped
  the router (GRT-0228, r08); repair runs on the routed database instead.
* The top's spine is 72 um wide so that it routes (r09), which leaves the
  spine's logic at 30.3% against the 55% target. Narrowing it again needs the
  broadcasts to the slices (read data, quad bus, mode registers) to reach the
  pin fields on more layers or in fewer bits.
* The top is routed and has a GDS (r09), built against the r08 slice's views
  and GDS, without the repair stage on the routed database. Its first sign-off
  run fails on slack (setup -108.6 ps, hold -82.6 ps), slews, clock slew and
  15 unbuffered ports, and the rtl check finds 52 registers of the tile-status
  cache whose next state differs from the RTL while equivalence with the
  synthesized netlist passes; that difference is not yet traced.
* `make signoff` (run r10) stopped at the top's build, since it did not
  synthesize the top; it now does, and has not run again. With the spine at
  72 um the top's flow is expected to route, but the repair stage's full
  reroute of the top has not been tried.
* The top's crossing entries pass on the placed top (7 of 7 items, run with
  the placed database in place of the final one); flat timing,
  `scripts/targets.py` on routed data and the static IR drop of both levels
  are not done. `make signoff` has run once from a
  clean checkout (r10, above).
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
  doc/verification.rst: seven at the top, three of the slice's 'all' draw and
  four of its control draw.
* The L2 crossbar pin order is written by `scripts/pin_order.py` from the port
  list and is not yet confirmed by the crossbar.
