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
The limits hold the die to the outline of RTL freeze, at most 181,500 um2;
the top routes only with a spine of 68 um (die 648.0 x 290.52 um,
188,257 um2, run r17), so that goal is open.

The slice now closes with its new clock and repair flow (runs r25 and r27):
clock gate clones of at most 30 um, a buffer at the `clk_core` pin, clock
nets above the leaves with double spacing on M5 and M6, the scan chains
stitched again along the tree, every repair at global route, one detailed
route, then Vt swaps for setup, hold and slew and two hold delay cells
routed incrementally. Its sign-off (run r27) reads `SIGNOFF OPEN`: 26 checks
pass, setup and hold are met at SS, TT and FF in both modes, no slew is over
the limit and the clock slew at TT is 42.5 ps; the one open item is the
port-register skew, 76.4 ps at SS against 62.5 ps on 4 of 1,166 port
registers, which the new tree clocks early. The B0 round on that slice met
1.20 ns at SS (+5.1 ps) with 280 Vt swaps and no SLVT cell, and its
sign-off is `SIGNOFF OPEN` on the same skew alone.

The top of the new flow has not been routed: its global route with repair
leaves the quad ports' nets detoured at the south end of the spine (setup
-4,850 ps against the global routes), where 693 hold cells on the ports'
inputs crowd the pins (runs r26 and r27). The top's sign-off figures below
are therefore still those of run r15, against the r15 slice.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and 36 ps setup uncertainty at
1.25 ns; hold at SS and FF. Each names the commit and run it comes from (runs
are described in `runs/runs.rst`). Sign-off figures are from the `signoff`
command; flow figures are the flow's own reports.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Slice sign-off verdict | SIGNOFF PASS | OPEN: 26 checks pass; clocks open on the port-register skew | 5959172, r27 |
| Top sign-off verdict | SIGNOFF PASS | FAIL (r15, old flow): slack, electrical and lvs pass but their pending rows from r12 were still listed; clocks (slew at TT) and levels open. With the new flow no routed top exists (r27: global route detoured at the south pins) | 7c5f51f, r15; b94c31c, r27 |
| Slice setup / hold, routed, sign-off | no negative slack | met in both modes: setup +6.6 ps at SS, +177.3 ps at TT, +270.0 ps at FF; hold +31.4 ps at SS, +18.1 ps at TT, +8.8 ps at FF | 5959172, r27 |
| Top setup / hold, routed, sign-off | no negative slack | old flow: setup +6.2 ps at SS, hold +4.9 ps at FF and +13.7 ps at SS, both modes. New flow: -4,850.1 ps setup against its global routes, not routed | 7c5f51f, r15; b94c31c, r27 |
| Flat timing, register to register | no negative slack | not run with the new slice (no routed top). r15: func SS setup +4.8 ps, hold -17.8 ps; func FF hold -114.6 ps (both the slice's own hold, now met); shift FF hold -18.8 ps (top `fill_rsp_valid` register into a slice) | 7c5f51f databases, r15 |
| Slice data slew | 320 ps | passes at SS, TT and FF (one RVT-to-LVT swap took the last three pins under the limit) | 5959172, r27 |
| Top data slew | 320 ps | passes at every corner | 7c5f51f, r15 |
| Clock slew at TT | 60 ps | slice 42.5 ps, passes (r15: 168.2 ps on 50 pins); top 79.9 ps (36 of 8,106 pins over, r15, 60 um clusters; the flow now builds 30 um clusters with a clock rule, not yet routed) | 5959172, r27; 7c5f51f, r15 |
| Port-register skew | 5% of the period (62.5 ps) | slice 76.4 ps at SS, 71.6 ps at TT, 65.5 ps at FF (4 of 1,166 port registers early with the new tree; r15: 38.6 ps); top 50.2 ps (r15) | 5959172, r27; 7c5f51f, r15 |
| Clock insertion delay and skew (`scripts/clock_report.tcl`) | reported | slice at SS 515.7 to 662.1 ps (mean 602.4 ps with the port driver, spread 146.4 ps; r15 509.0 to 797.7 ps), at FF 284.6 to 399.4 ps; hold skew -218.7 ps at SS, -137.6 ps at FF; top at FF 311.4 to 379.0 ps (r15) | b94c31c, r27; r15 databases |
| Static IR drop | 3% summed (2.0% top, 1.0% slice) | slice 0.62% VDD, 0.58% VSS with its own grid (r27); top 1.45% VDD and 0.78% VSS (r15); summed 2.07% VDD | 5959172, r27; 7c5f51f, r15 |
| DRC, LVS | clean | slice pass (r27); top pass (r15) | 5959172, r27; 7c5f51f, r15 |
| Utilization | slice 53%, top logic 55% | slice 52.5% (sign-off); top 34.1% (72 um spine, widened for routing); top 32.4% placed at 68 um | 5959172, r27; 7c5f51f, r15; 421ab12, r17 |
| Channels | at most 12 um | 5.52 um between slices, 2.09 to 2.16 um at the edges | 7c5f51f, r15 |
| SLVT share | at most 25% per level | A0: 0% at both levels; B0 slice round of r27: 0% (280 RVT-to-LVT swaps met 1.20 ns); B0 top not rebuilt | b94c31c, r27; 7c5f51f, r15 |
| Die | at most 181,500 um2 (about 624.6 x 290.5 um, 2.15:1), fixed at RTL freeze | misses: routed at 651.996 x 290.520 um (189,418 um2); the flow now builds 648.0 x 290.52 um (188,257 um2, 68 um spine), which routes; at 44.712 um (181,480 um2) three global-route rounds still overflow by 9,124 | 7c5f51f, r15; 421ab12, r17; 9eba732, r21 |
| Slice cells | about 27,000 (sign-off bar 1.5 x 54,000) | 73,851 at synthesis, 84,501 placed cells in sign-off, cell area 14,646.4 um2 | 5959172, r27 |
| Top cells (own logic) | about 13,000 (sign-off bar 1.5 x 26,000) | 24,662 at synthesis, 36,294 kit cells routed (fill and decap excluded) | 7c5f51f, r15 |
| Throughput | 1 quad/cycle, 1 fragment and 4 depth samples/cycle per slice | 1.0, 1.0, 4.0 (`workload`, both levels' benches) | b94c31c and 5959172, r27 |
| Bench on RTL and netlists | every run passes | slice 7 of 7 and its gate-level runs pass (r27); top 16 of 16 on the RTL (r27), gate level r15 | 5959172 and b94c31c, r27 |
| Coverage, lines and branches | 90% at each level | slice 99.8% / 99.7%, top 99.9% / 99.9% | b94c31c and 5959172, r27 |
| Mutants | as the limits require | slice 90% and 80% of control mutants, top 90% and 90%, both pass | b94c31c and 5959172, r27 |
| Scan shift through every chain | every chain | routed slice: four chains of 4,793 and 4,794 bits pass (r27); routed top: pass (r15) | b94c31c, r27; 7c5f51f, r15 |
| Four-state reset simulation | no control output unknown | pass | b94c31c, r27 |
| Power on the workload at TT | estimate | slice 33.2 mW (r27), top 149.7 mW (r15) | 5959172, r27; 7c5f51f, r15 |
| 833 MHz ECO (B0), top | sign-off at 1.20 ns, within 4% of instances | r15 top: setup and hold met at 1.20 ns in sign-off with 99 cells touched (0.31%); the B0 top of the new flow waits for its A0 top | 7c5f51f, r15 |
| 833 MHz ECO (B0), slice | as above | round on the r27 slice: setup at SS from -43.4 to +5.1 ps with 280 RVT-to-LVT swaps (0.33% of cells), no SLVT needed; hold +8.8 ps at FF as A0; sign-off `SIGNOFF OPEN`, 27 checks pass (frozen, equivalence, goals, slack, slews, power, drop 0.65%), open on the port-register skew as A0 | b94c31c, r27 |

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
about 25 minutes; the top's function step took 1,466 s of it. From a fresh
clone of 6923aaf with `CI_CORES=5`, beside sign-off runs on eight to ten cores,
they passed in about 34 minutes (the top's function step 1,925 s). The last whole
run before the lanes (5c07341, `CI_CORES=4`) took 42 minutes.

Build outputs go to `build/`. A slice stage runs again only when the content
of its inputs changes; the top's stages follow file dates, so a fresh
checkout rebuilds the top.

## Open items

* No level has passed sign-off. `signoff/pending` lists every miss with its
  figure and the run that found it.
* Slice: the port-register skew, 76.4 ps at SS against 62.5 ps, on 4 of
  1,166 port registers that the new tree clocks early (run r27). It is set
  by the tree and is not mended after routing, where no clock net changes.
* Top: the new flow has no routed top. With the repair at global route the
  south end of the spine, where the broadcasts turn from the pins into the
  distributor, holds 693 hold cells on the ports' inputs, and the router
  detours the quad ports' nets (setup -4,850 ps against the global routes in
  r27; -264.5 ps with five rounds on the incremental routes and -3,905.6 ps
  with full routes after each repair, run r26). The hold cells come from the
  top's tree: it clocks the input port registers behind sixteen delay
  buffers, up to 153 ps after the input budget's reference register, so
  that 1,084 of its 2,998 hold endpoints after the tree are quad and
  L2 read-data inputs (run r27). Next: clock the input port registers at the
  reference or before it, then judge the spine's routing again. Until then the top's
  figures are those of the old flow (run r15), and flat timing, the top's
  clock slew with the 30 um clusters and clock rule, the B0 top and the
  hand-off views of the new flow are not measured.
* `make signoff` of run r27 reused the slice's stages through the detailed
  route from run r25 by their stamps; a build from an empty folder has not
  run with this flow.
* The top does not fit the locked outline. At a 44.712 um spine (181,480 um2)
  the chains along the spine's rows and the evict pairs took the overflow of
  three global-route rounds from 149,108 to 9,124, now mostly horizontal over
  the tile-status banks and beside the south pins at the quad distributor
  (run r21). Three attempts are recorded (r17, r21), so the goal stays
  pending; the spine stays at 68 um, where its logic is at 32.4% against the
  55% target.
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
  doc/verification.rst.
* The L2 crossbar pin order is written by `scripts/pin_order.py` from the port
  list and is not yet confirmed by the crossbar.
