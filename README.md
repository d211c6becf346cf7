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

**Status.** Nothing is signed off. The RTL is frozen apart from one change
made for the spine's routing (the evict data merged pair by pair, run r21).
The limits now hold the die to the outline of RTL freeze, at most
181,500 um2; the top routes only with a spine of 68 um (die 648.0 x 290.52 um,
188,257 um2, run r17), so that goal is open. `make signoff` builds both
revisions: A0 at 1.25 ns to GDS, and B0 at 1.20 ns by a round of Vt swaps on
the routed A0 levels (`eco/`). Its last full run, r15 (85f6914 to 7c5f51f),
is the source of the sign-off figures below: the top met setup and hold at
every corner, every slew limit, DRC and LVS; the slice met setup, DRC and
LVS, with hold (-114.6 ps at FF), clock slew and data slews open, all set by
the reroute of its routed repair.

Since r15 the slice's flow was rebuilt around its clock tree (runs r18 and
r22): clock gate clones of at most 30 um, a buffer at the `clk_core` pin,
clock nets above the leaves on M4 to M6 with double spacing, the scan chains
stitched again along the tree, and every repair at global route so that the
slice is detail-routed once. Against the global routes that flow gives setup
+20.1 ps, hold +12.8 ps with 2,130 hold cells (r15: 2,405 and 1,287 swaps),
no slew over the limit and clock slew at TT of 43.2 ps. Its detailed route
has not been finished yet: the first pass takes about three times the time
of r15's (runs r18 and r23). The B0 round now goes on from LVT to SLVT,
which took the r15 slice to +5.1 ps at SS with 11 SLVT cells (run r20).

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and 36 ps setup uncertainty at
1.25 ns; hold at SS and FF. Each names the commit and run it comes from (runs
are described in `runs/runs.rst`). Sign-off figures are from the `signoff`
command; flow figures are the flow's own reports.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Slice sign-off verdict | SIGNOFF PASS | OPEN: 24 checks pass; slack (hold), clocks and electrical open | 7c5f51f, r15 |
| Top sign-off verdict | SIGNOFF PASS | FAIL: slack, electrical and lvs pass but their pending rows from r12 were still listed; clocks (slew at TT) and levels (the slice) open; 24 checks pass | 7c5f51f, r15 |
| Slice setup / hold, routed, sign-off | no negative slack | setup met (+4.8 ps at SS); hold -114.6 ps at FF (262 endpoints), -83.2 ps at TT, -17.8 ps at SS. Flow figure of the new slice flow on its global routes: setup +20.1 ps, hold +12.8 ps, not yet routed | 7c5f51f, r15; 3ca0eb8, r22 |
| Top setup / hold, routed, sign-off | no negative slack | met: setup +6.2 ps at SS, hold +4.9 ps at FF and +13.7 ps at SS, both modes | 7c5f51f, r15 |
| Flat timing, register to register | no negative slack | func SS setup +4.8 ps, hold -17.8 ps; func FF hold -114.6 ps (both the slice's own hold); shift SS passes; shift FF hold -18.8 ps (top `fill_rsp_valid` register into a slice) | 7c5f51f databases, r15 |
| Slice data slew | 320 ps | 55 pins over at SS (worst 481 ps), 17 at TT, 12 at FF | 7c5f51f, r15 |
| Top data slew | 320 ps | passes at every corner | 7c5f51f, r15 |
| Clock slew at TT | 60 ps | slice 168.2 ps (50 of 18,910 pins over); top 79.9 ps (36 of 8,106). Flow figure of the new slice flow on its global routes: 43.2 ps, none over | 7c5f51f, r15; c157a68, r18 |
| Port-register skew | 5% of the period (62.5 ps) | slice 38.6 ps, top 50.2 ps | 7c5f51f, r15 |
| Clock insertion delay and skew (`scripts/clock_report.tcl`) | reported | slice at SS 509.0 to 797.7 ps (mean 570.1 with the port driver), hold skew -386.2 ps; top at FF 311.4 to 379.0 ps (mean 344.0), slices' registers at 323.4 to 328.3 ps | r15 databases, 24b0db3 |
| Static IR drop | 3% summed (2.0% top, 1.0% slice) | VDD 0.82% + 1.45% = 2.27%, VSS 0.69% + 0.78% = 1.46% | 7c5f51f, r15 |
| DRC, LVS | clean | pass at both levels | 7c5f51f, r15 |
| Utilization | slice 53%, top logic 55% | slice 53.9%, top 34.1% (72 um spine, widened for routing); top 32.4% placed at 68 um | 7c5f51f, r15; 421ab12, r17 |
| Channels | at most 12 um | 5.52 um between slices, 2.09 to 2.16 um at the edges | 7c5f51f, r15 |
| SLVT share | at most 25% per level | A0: 0% at both levels (0 of 95,434 and 0 of 36,294 cells); B0 slice with the SLVT step: 0.012% (11 of 95,434); B0 top not rebuilt with it | 7c5f51f, r15; 2bc51a8, r20 |
| Die | at most 181,500 um2 (about 624.6 x 290.5 um, 2.15:1), fixed at RTL freeze | misses: routed at 651.996 x 290.520 um (189,418 um2); the flow now builds 648.0 x 290.52 um (188,257 um2, 68 um spine), which routes; at 44.712 um (181,480 um2) three global-route rounds still overflow by 9,124 | 7c5f51f, r15; 421ab12, r17; 9eba732, r21 |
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
    make -f flow/slice.mk ir     # static drop estimate of the placed slice
    make -f flow/top.mk route-check-top   # three global-route rounds of the placed top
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

With the lanes, all ten steps passed from a fresh clone of c4d13f6 with an
empty HOME and `CI_CORES=6`, beside a detailed route on eight threads, in
about 25 minutes; the top's function step took 1,466 s of it. The last whole
run before the lanes (5c07341, `CI_CORES=4`) took 42 minutes.

Build outputs go to `build/`. A slice stage runs again only when the content
of its inputs changes; the top's stages follow file dates, so a fresh
checkout rebuilds the top.

## Open items

* No level has passed sign-off. `signoff/pending` lists every miss with its
  figure and the run that found it.
* The slice's new flow (runs r18 and r22) has not been detail-routed to the
  end. The first pass of the detailed router took 45 to 56 minutes on eight
  threads against under 7 on thirteen in r15, with most of the extra
  violations on M4 to M6. With the clock rule taken off, the same routes took
  13 minutes and left r15's count (31,212), so the double spacing on M4 to
  M6 is the cause and the rule must be narrowed to fewer nets or layers (run
  r23). Its routed timing, slews, clock slew, the views' insertion delay from
  the new entry buffer and its sign-off are therefore not measured.
* The top shares the new global-route repair and routed stages. Built with
  them at the 68 um spine (run r24), its repair against the global routes
  reached setup +21.2 ps and hold +15.0 ps, but the incremental route that
  ends the stage had not finished after 23 minutes, so the top has not been
  detail-routed with these stages. It has no clock rule of its own yet; its
  clock slew at TT was 79.9 ps in r15. The top's chains stay in bands at
  68 um, where chains along the rows overflowed by 1,552 against 45.
* The top does not fit the locked outline. At a 44.712 um spine (181,480 um2)
  the chains along the spine's rows and the evict pairs took the overflow of
  three global-route rounds from 149,108 to 9,124, now mostly horizontal over
  the tile-status banks and beside the south pins at the quad distributor
  (run r21). The banks' place and orientation and the distributor's spread
  are the next measures. Until then the spine stays at 68 um, where the
  spine's logic is at 32.4% against the 55% target.
* The slice's own power grid (run r19: 0.64% static drop on the r15 cells
  against 0.82% for the platform's recipe, with half the M5 and M6 tracks)
  has been measured at placement and global route only.
* The `expand_margin` bench run, which drives four expanding tiles in
  flight with every color slot in use (run r16), runs in `make bench` but not
  in sign-off's bench, which takes twelve runs.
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
  doc/verification.rst. The top's survivor 8 of r12 is answered by a fourth
  factor pass of `random_modes`; the mutation check has drawn again in CI
  since, and the RTL change of run r21 is in that draw.
* The B0 round's SLVT step has run on the r15 slice only (run r20). The
  top's round, the rest of the B0 slice's sign-off (clocks, slews, power,
  drop, DRC, LVS) and the B0 top's drop with that slice's power have not run
  with it.
* The L2 crossbar pin order is written by `scripts/pin_order.py` from the port
  list and is not yet confirmed by the crossbar.
