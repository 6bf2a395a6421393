# Halong-TCU

Halong-TCU is the translation control unit of a server SoC's I/O MMU, one
for each I/O cluster. It takes the translation requests that missed in the
cluster's TBUs, walks the stream table, the context descriptors and the
two-stage page tables in memory with twelve concurrent walkers, and returns
the physical address with its attributes. Three caches on ten SRAM macros
hold stream entries and descriptors, stage-1 table entries and stage-2
translations. Memory is read over an AXI4 manager, registers sit on
AHB-Lite, and a 1149.1 TAP with an IJTAG network gives access to the scan
configuration and the memory BIST. The block is built flat in ASAP7 for
900 MHz, with full scan, and in a second speed grade for 1 GHz on the same
outline, pins and power grid.

![Routed layout of release 1.0, run route-10](doc/layout_routed.png)

The picture is the routed design of release 1.0 (run route-10): the macro
band along the north edge, in lookup order from the configuration cache's
tags in the west to the stage-2 cache in the east, and the logic below it,
with the M5 to M7 wires. Release 1.1 differs from it in 60 nets on M2 to
M5, which the picture does not show. Release 2.0, the 1 GHz grade, is a
layout of its own with the same macro band, pins and grid.

The RTL is frozen at commit cb683f7. The outline is frozen with it, and
since then the die of 234.9 x 156.6 um (36,785.3 um2) and the core of
225.288 x 152.280 um (34,306.9 um2) are settings of the flow, which the
floorplan check holds (`runs/rtl_freeze.rst`).

## Targets and results

Three releases are signed off, and all three build from this repository.

| release | commit | layout | sign-off runs |
|---|---|---|---|
| 1.0 | 19ba745 | route-10, `make final` | signoff-6, `make release` in a fresh clone of 19ba745 (`runs/release.rst`) |
| 1.1 | 75f295a | eco1-1, ECO 1 on route-10 by spare cells and metal, `make eco1-layout` | signoff-7 on eco1-1 (`runs/eco1.rst`); signoff-8, `make release` of both levels in a fresh clone of 75f295a (`runs/release.rst`) |
| 2.0 | 67557a6 | g1-route-8, the 1 GHz grade of release 1.1's logic, `make g1ghz-final` | signoff-9 to signoff-11 on the grade's layouts (`runs/grade_1ghz.rst`); signoff-12, `make release` of all three levels in a fresh clone of 67557a6 (`runs/release.rst`) |

Release 1.1 carries ECO 1 (interface version 0x11: CR.WALK_CACHE_DIS, IDR
version 0x11, IDCODE version 2), made on route-10's routed database in 13
spare cells and on M1 to M5 only, so a respin of release 1.0 needs the
masks of M1 to M5 and V1 to V4 (`runs/eco1.rst`). Release 2.0 is the same
logic as release 1.1 with core_clk at 1.0 ns, synthesized and laid out
again as a new mask set, with the specification's limits for the grade
(`signoff/halong_tcu_1ghz.limits.toml`: 650 and 450 ps at the TBU and AXI4
ports, 1.0 ns for crossings). The runs are listed in
`runs/runs.rst`. "Estimate" marks a figure that rests on the kit's
typical-only SRAM views or on the specification's SRAM power.

| target | required | release 1.0, signoff-6 | release 1.1, signoff-7 and signoff-8 | release 2.0, 1 GHz grade, signoff-12 |
|---|---|---|---| --- |
| core_clk setup at SS, 5% OCV | met, 1.111 ns; the plan keeps 20 ps | +35.1 ps | +35.7 ps | at 1.0 ns: +31.0 ps (the plan keeps 20) |
| hold at SS and FF, func and shift | met; the plan keeps 10 ps at FF | +10.9 ps at FF in both modes, +24.4 ps at SS | the same | +12.3 ps at FF in both modes, +30.4 ps at SS |
| size | about 50,000 cells | 45,090 logic cells synthesized; 59,560 routed, with 1,682 spare cells besides | 45,273 synthesized from the patched RTL; the same 61,242 placed cells, 12 spare gates and one spare flop in use | 45,107 cells synthesized at 1.0 ns (45,019 logic cells); 60,783 placed on the flow's count, with 1,582 spare cells besides |
| metal-only change | no cell added, moved, removed or resized; base layers, M6 to M9, pins, outline and clock tree kept | -- | frozen check passes: 0 moved, 0 resized; the one spare flop renamed to the RTL's register counts as 1 removed and 1 added; 48 nets rerouted | a new layout; sign-off's frozen check holds the ports, pin shapes, pin order and outline to release 1.0's: 0 changes |
| walk interval | 9.5 cycles at most | 6.15 cycles (12 walkers; 74/N = 6.17 specified) | 6.15 cycles | 6.15 cycles at 1.0 ns |
| issue latency | 8 cycles at most | 7 cycles | 7 cycles | 7 cycles |
| coverage | 90% of lines and branches | 99.0% of lines, 97.5% of branches | 99.0%, 97.5% | 99.0%, 97.5% (release 1.1's RTL) |
| mutants | 85% over all modules, 70% in control | 100%, 95.0% | 100%, 95.0% | 100%, 95.0% |
| die area | 36,785.4 um2 at most, the frozen outline | 36,785.3 um2 | 36,785.3 um2 | 36,785.3 um2 |
| SLVT cells | 35% at most | 7.2% | 7.2% | 15.9% |
| hold buffers | under 8% of cell area | 6.10% | 6.10% | 6.15% |
| utilization as the plan counts it | 54% at the start | 54.01% | 54.03% against the patched synthesis | 54.07% against the grade's synthesis |
| spare cells | 2% to 3% of cell area, inputs tied, flops clocked and off the chains | 1,682 in 51 clusters, 2.32% of cell area | 1,681, 2.32%, with the 12 in use listed | 1,582, 2.13% of cell area, none in use |
| macro clock ahead of its registers | 35 ps at FF | 41.0 ps least, macro by macro | 41.0 ps | 41.4 ps least, macro by macro |
| port registers of one interface | within 30 ps of their mean | 24.2 ps at SS (TBU), 8.9 ps at FF (AXI4); sign-off's port skew 28.4 ps | the same | 22.5 ps at SS (TBU), 11.0 ps (AXI4); sign-off's port skew 46.9 ps against its 50 ps, with tbu_rsp_ready's registers clocked about 40 ps later on purpose |
| static IR drop, workload | 2.4% at workload power (3% at 1.25 times) | 1.39% VDD, 0.93% VSS at 76.2 mW, fed at the bumps (estimate) | the same (estimate) | 1.54% VDD, 1.12% VSS at 84.4 mW, fed at the same bumps (estimate) |
| static IR drop, shift | 3% at 1.25 times shift power | 0.48% VDD, 0.50% VSS at 1.25 times 12.3 mW (estimate) | the same (estimate) | 0.52% VDD, 0.53% VSS at 1.25 times 12.4 mW (estimate) |
| workload power at TT | reported | 76.2 mW, of it 1.42 mW leakage (estimate) | the same (estimate) | 84.4 mW, of it 1.49 mW leakage (estimate) |
| scan | 16 chains within 1%, one scan clock each | 16 chains of 571 flops; the shift simulation passes on all 16 | chain 2 of 572 flops, no longer inverting, the others 571; passes on all 16 | 16 new chains: chain 0 of 572 flops, not inverting, the others 571; passes on all 16 |
| BIST and IJTAG | every segment, BIST on each macro | 4 segments, 10 macros pass, an injected stuck cell caught | the same, IDCODE 0x24A10001 | the same, IDCODE 0x24A10001 as release 1.1 |
| control outputs after reset, tap_tck still | known | known, on the RTL and the routed netlist | the same | known, on the RTL and the routed netlist |
| pin sides, macro band, taps, outline | as planned | floorplan check, 70 of 70 items, and a moved outline fails it | the same | floorplan check, 70 of 70 items, on the grade's layout |
| abstract | unchanged by the ECO | -- | the same LEF as 1.0, pin by pin (`make lef-compare`) | the same LEF as 1.0, pin by pin (`make lef-compare`), and 0 changes of ports, pin shapes, pin order and outline in sign-off's frozen check |
| routing layers | signals to M7 | M2 to M7, no overflow, 0 router violations, DRC and LVS pass | the same; the ECO's routes on M2 to M5 | M2 to M7, no overflow, 0 router violations, DRC and LVS pass |
| hand-off timing models | within 3 ps better and 10 ps worse than the flat netlist | MISS: 21 of 2,060 port checks read 3.0 to 4.0 ps better than OpenSTA's flat timing; against the router's own flat timing all lie within +2.1 and -0.6 ps | MISS as on 1.0: 20 of 2,060 port checks read 3.0 to 4.0 ps better than OpenSTA's flat timing, at the same AXI4 read-channel and scan_in holds (`make eco1-handoff`, signoff-8) | PASS: 0 of 2,060 port checks missed (`make handoff-1ghz`, signoff-12) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks, and the 21 project checks pass | SIGNOFF PASS with the release bars, 30 checks (the recorded figures among them), and the 24 project checks of the ECO layout pass; release 1.0's level passes again beside it (signoff-8) | SIGNOFF PASS with the release bars, 30 checks (the recorded figures among them), and the 23 project checks of the grade's layout pass |

## Status

Release 1.0 (19ba745) is signed off: signoff-6 gave SIGNOFF PASS under the
release bars in a fresh clone, and the project's checks passed beside it.
Release 1.1 (75f295a) is signed off on eco1-1: signoff-8, `make release`
in a fresh clone of 75f295a, gave SIGNOFF PASS under the release bars for
release 1.0's configuration and for the ECO's, with the 21 and the 24
project checks passing beside them, in 96 min 50 s on 15 cores. It rebuilt
route-10 and eco1-1 byte for byte. Release 2.0 (67557a6), the 1 GHz grade,
is signed off on g1-route-8: signoff-12, `make release` in a fresh clone of
67557a6, gave SIGNOFF PASS under the release bars for all three
configurations (29, 30 and 30 checks), with the 21, 24 and 23 project checks
passing beside them, in 177 min 56 s on 15 cores, and rebuilt route-10,
eco1-1 and g1-route-8 byte for byte. The grade's hand-off set, built in
that clone with `make handoff-1ghz HANDOFF_RUN=signoff-12`, holds 87 files
of signoff-12, and its model check passes. What rests on estimates is the macros'
timing (typical-only views with a 10% derate) and power (the specification's
figures), and with them the paths through the macros, the power and the IR
drop. The items below stay open, each with its reason, and none is on
sign-off's pending list.

Closed:

- The specification (`doc/interface.rst`), the plan with its floorplan,
  clocking and integration margins (`doc/plan.rst`), the review table
  (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`).
- Murphi models of the ordering rules (`make model`, outside CI).
- The Python reference model (`model/`) and the self-checking bench
  (`tb/`), with twelve runs, among them BIST with a stuck macro cell, BIST
  requested in mid-traffic (review row D2) and a fill waiting on a scan
  within its bound (D1).
- The RTL at full size, NUM_WALKERS = 12, chosen from the walker sizing
  runs (`runs/walker_sizing.rst`), frozen at cb683f7 with its outline.
- Constraints by mode (`constraints/`), synthesis, and equivalence of the
  synthesized and placed netlists with the RTL.
- The flow from floorplan to GDS: the frozen outline, pins, taps, power
  grid, scan swap, global placement, stagger groups, group clock
  multiplexers, chain stitching, spare cells for metal-only fixes
  (Halong-TCU plan, "Spare cells"), clock tree with the macros clocked
  ahead, routing with repair to the integration margins, the ECO stage,
  fill and the GDS merge (`make final`).
- Sign-off configuration: crossing entries, the scan and clock multiplexer
  holds for the netlist comparisons, structure allowances, the bump feed
  points, the macros' simulation models, and the recorded figures
  (`runs/signoff.csv`).
- The project's own checks of the routed design, each with a bad case that
  must fail: floorplan and outline, scan shift, IJTAG and BIST, four-state
  reset, SLVT share, hold buffers, utilization, spare cells, port skew and
  macro advance, shift-mode IR. Instances named `spare_*` are spare cells,
  and the figures count them apart.
- The hand-off set (`make handoff`): GDS, abstract LEF, Liberty for func
  and shift at SS and FF, netlist, SPEF, SDC by mode, the routed database
  and its DEF, the results of sign-off and of the project checks, and a
  manifest, with the model check of the Liberty against the flat netlist
  (`runs/model_check.rst`).
- Coverage and mutants in CI.
- ECO 1 (release 1.1): the specification of interface version 0x11, the
  plan of its netlist points and its review (rows E1 to E9), the RTL and
  bench patches in `eco/`, the ECO stage on route-10's routed database
  (`make eco1-layout`), its own sign-off configuration with the frozen
  table, the project checks on its layout, the LEF comparison with
  release 1.0 and its hand-off set (`make eco1-handoff`).
- The 1 GHz grade (release 2.0): its section of the plan with the budgets
  derived by class and its review (rows G1 to G9); each grade's period and
  budgets set in one constraint file, which release 1.0's mode files read
  too, so that release 1.0 and ECO 1 still build byte for byte; the grade's
  design list, mode files, flow settings and sign-off configuration, with
  the integration margins as goals and release 1.0's ports, pins, pin order
  and outline frozen; the closure steps of its flow (copies of the gate
  behind tbu_rsp_ready, a setup margin for placement repair, delay buffers
  on that input's registers, port buffers kept by placement repair, hold
  repair to 14 ps), recorded run by run in `runs/grade_1ghz.rst`; the
  project checks on its layout with the LEF comparison; its hand-off set
  with a passing model check (`make handoff-1ghz`); and CI of its bench at
  1.0 ns, its flow through placement with equivalence, and its early
  sign-off.
- The cause of the model check's miss on releases 1.0 and 1.1, and its fix
  in the check's flat run (below, and `runs/model_check.rst`).

Open, each with its reason:

- ECO 1 routed again 27 nets that it does not reconnect, the nets on the
  other pins of the changed cells and beside them in their rows. With
  their wires held, the router left three end-of-line spacing markers
  between adjacent pins of a new gate in every trial (`runs/eco1.rst`).
  They stay within M1 to M5, which the ECO changes anyway.
- Chain 2 of release 1.1 holds 572 flops and no longer inverts, so the
  test patterns of release 1.0 do not serve 1.1. The project makes no
  patterns.
- Leaving test mode has no minimum reset length in the specification
  (review row E5), an open point of all three releases.
- The 1 GHz grade answers the same IDCODE and IDR as release 1.1, as its
  requirement keeps the logic, so the die cannot tell the grades apart and
  the test program must take the grade from the lot (review row G4).
- The grade's budgets of 650 and 450 ps hold only if the SoC's TBU and AXI4
  wiring fits them at 1 GHz (review row G3), and fab_clk must stay
  asynchronous to core_clk. The synchronizers' MTBF at 1 GHz is not
  computed (review row G5).
- The grade's scan chains are stitched in placement order before the tree
  exists. 5,100 of g1-route-4's 9,121 chain links join flops on different
  leaf nets (5,200 in route-10), and the hold repair pads them. Stitching
  neighbours on one leaf after the tree, the step that the closure record
  names, was not done for release 2.0.
- Sign-off read the grade's input hold at tap_tdi 2.2 ps under the flow's
  own timing (signoff-10), so the grade's hold repair works to 14 ps where
  releases 1.0 and 1.1 use 12. The cause of that difference was not
  traced.
- g1-route-1 ran its tree and routing stages on four threads and is not
  reproducible at the flow's eight.

- One mutant survives in sign-off's draw. Mutant 101 (control) inverts the
  next value of a walker's walk-cache hit flag, and is equivalent while the
  hit lands in phase 4 of the lookup and is read in phase 6: the inverted
  sequence gives the same value at the only read, and a copy of the RTL
  with the inversion passed the nine runs that the bench then had, with the
  flag equal at all 964 decisions of that walker.
- +test=bist_stuck sticks a cell in walk cache way 2 only, because the
  bench is at sign-off's limit of twelve runs. A compare stuck at no-fail
  in another macro would pass the bench. `make ijtag-sim` injects a fault
  in macro 6 only.
- tap_trst_n is taken by the crossing check on its written reason, and the
  crossing check does not search shift mode. +test=resets stands in for the
  crossing check of tap_trst_n here: tap_trst_n falls with tap_tck still,
  once in Shift-DR and once in Update-DR, with test_mode set, both SIBs
  open and a vector shifted in that would set test_mode and every run bit.
  Translations then run with tap_trst_n still low, and after its release
  with tap_tms high the first scan reads IDCODE, SCAN_CFG and the BIST
  registers read 0 and no BIST starts. The SIBs' own clear cannot be told
  at the ports from the close that Test-Logic-Reset makes on the first
  tap_tck edge.
- The bound of +test=scan_wait (18 cycles a slot) is the plan's, and the
  specification gives none. The fault flood holds the configuration port
  for about 87% of the cycles, so serving fills ahead of the scan (the
  order that review row D1 found) costs little, and a copy of the RTL with
  that order failed the bound by 3% only.
- The macros' power and timing are the specification's figures and the
  kit's typical-only views, so power, IR drop and paths through the macros
  are estimates. The DRC deck runs on a sample of the die's windows, and
  ASAP7's LVS traces metal only.
- The netlist simulations run without delays. The scan shift run starts
  from random values rather than X, and the IJTAG and reset runs take the
  kit's RVT models for the LVT and SLVT cells.
- The flat-timing figure behind the 10 ps hold margin (4 to 6 ps worse at
  a top) is integration's expectation and was not measured on this block.
- The hand-off timing models keep arcs from core_rst_n to the four
  handshake outputs that the constraints make false, and they hold the
  bounds of `set_max_delay -ignore_clock_latency` (tap_trst_n, the scan
  ports in func mode and the functional ports in shift mode) only with the
  clock latency inside, so the top must bound those ports itself
  (`runs/model_check.rst`, `doc/integration.rst`).
- No spares stand in the macro channels.
- The hand-off sets of releases 1.0 and 1.1, as signoff-6 and signoff-8
  wrote them, record a miss of the model check (21 and 20 of 2,060 port
  checks 3.0 to 4.0 ps better with the model than with OpenSTA's flat
  timing). The cause is OpenSTA's flat run, which merged the slew of the
  held select pin of group 1's clock multiplexer (285 ps) into the
  multiplexer's output and so delayed the whole group-1 clock by 3 to 4 ps.
  The flat run now disables the arcs of pins held by a case value, and
  release 1.1's views, checked again outside the hand-off target, pass with
  0 misses (`runs/model_check.rst`, "Cause of the hold miss at SS"). The
  sets of 1.0 and 1.1 were not rebuilt, so their manifests still carry the
  miss. A top timed in OpenSTA sees the same 3 to 4 ps on the group-1
  clock unless it drives the multiplexer's select with a sharp edge or
  disables those arcs as the check does.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement, the equivalence proof of the
placed netlist, the early sign-off of the placed DEF, the floorplan check
with its bad case, and the lock, design and bench checks of ECO 1 on its
patched sources. For the 1 GHz grade it runs the lock, design and bench
checks with the bench at 1.0 ns, the grade's flow through detailed
placement, the equivalence proof of its placed netlist, and its early
sign-off.

`make signoff` rebuilds what changed and signs off three levels, one after
the other: release 1.0 (`signoff/halong_tcu.toml`, into
`build/signoff/full`), ECO 1 on release 1.0's layout
(`signoff/halong_tcu_eco1.toml`, into `build/signoff/eco1`), and the 1 GHz
grade (`signoff/halong_tcu_1ghz.toml`, into `build/signoff/g1ghz`). Each
level is built first, from synthesis to GDS and the hand-off views, and the
project's own checks of its layout run with their bad cases beside its
sign-off (`build/signoff/project_checks.log`, `project_checks_eco1.log` and
`project_checks_1ghz.log`). The target fails if any sign-off or any project
check fails. `make release` does the same with the release bars,
under which nothing may stand open. Both write their wall time, result and
commit to `build/signoff/wall_time.txt`. `make release` of the three levels
from a clean checkout took 177 min 56 s on 15 cores (signoff-12): synthesis to GDS
and the views of release 1.0, its sign-off with its project checks beside
it, then the ECO, its synthesis and views, and its sign-off with its
project checks, then the grade's synthesis, layout and views and its
sign-off with its project checks. CI, `make ci` in a clean clone of
653ecbd with an empty HOME, took 18 min 24 s while that release run was
going on. The layout is built at eight threads (THREADS), the count that
made the recorded layout, and pinned runs take their cores from what the
machine has. Other targets: `make bench` (the bench's twelve runs), `make
model` (the Murphi models), `make synth`, `make floorplan`, `make ir`, `make
place`, `make final` (clock tree, routing, ECO, fill and GDS), `make
handoff-views`, `make layout-picture`, `make routed-picture`, `make
signoff-full`, `make signoff-eco1` and `make signoff-1ghz` (one level each), and each project
check by name (`scan-shift`, `ijtag-sim`, `reset-x`, `slvt-share`,
`hold-buffers`, `utilization`, `spare-cells`, `port-skew`, `ir-shift`,
`model-check`, each with a `-bad` twin).

### 1 GHz grade

The grade is release 1.1's logic with core_clk at 1.0 ns. Its design list
(`build/eco1/src/design_1ghz.json`) is written from release 1.1's patched
sources by `scripts/grade_design.py`, with core_clk's period and target at
1.0 ns, so sign-off's bench runs all twelve runs at `+period_ns=1.0`. Its
constraints are `constraints/halong_tcu_1ghz_func.sdc` and `_shift.sdc`,
which read the same constraint sources with the grade's period and budgets
from `constraints/halong_tcu_budgets.sdc`, the one place where each grade's
period and budgets are set. Its flow settings are `flow/grade_1ghz.tcl`.

| target | result |
|---|---|
| `make g1ghz-TARGET` | any target of this Makefile on the grade, in `build/g1ghz`, as `make g1ghz-synth`, `g1ghz-place` or `g1ghz-final` |
| `make project-checks-1ghz` | the project checks on the grade's layout, with release 1.1's bench, cases and expected values, and the LEF comparison with release 1.0 |
| `make signoff-1ghz` | the grade built and signed off, with its project checks beside it |
| `make handoff-1ghz HANDOFF_RUN=name` | the grade's hand-off set in `build/g1ghz/handoff`, with its sign-off and project-check results and its model check |

The grade's sign-off compares its ports, pin shapes, pin order and outline
with release 1.0's layout (`[frozen]`), and the LEF comparison holds its
abstract to release 1.0's pin by pin.

### ECO 1

ECO 1 is a functional change made on release 1.0's routed database in its
spare cells, so release 1.0's layout, its scripts and
`signoff/halong_tcu.toml` stay as they are. The RTL change is
`eco/eco1_rtl.patch`, and the bench, model and test-case changes are the
other `eco/eco1_*.patch` files, applied after it in name order.

| target | result |
|---|---|
| `make eco1-src` | the RTL, bench, model, test cases and `design.json`, copied to `build/eco1/src` and patched; the copy's `design.json` and bench name the copy's own files |
| `make eco1-synth` | the copy synthesized as `make synth` does it, into `build/eco1/synth/halong_tcu.v`, the reference of the ECO's equivalence check |
| `make eco1-layout` | the layout ECO of `tools/eco.mk` on `build/layout/final.odb`, into `build/eco1/layout` (`final.*`, `scan_chains.json`, `spares_used.txt`) |
| `make eco1-handoff-views` | the hand-off views of the ECO's layout, into `build/eco1/handoff` |
| `make project-checks-eco1` | the project checks on the ECO's layout, with the copy's RTL, bench, cases and expected values, in folders under `build/eco1`, and the LEF comparison with release 1.0 (`make lef-compare`, with its bad case) |
| `make eco1-handoff HANDOFF_RUN=name` | the hand-off set of the ECO's layout, with the ECO's sign-off and project-check results and its model check |

The ECO's sign-off compares its layout with release 1.0's (`[frozen]`): the
ports, pins and their order, the outline, the clock tree and the base layers
must stay. The spare-cell check takes the cells in `spares_used.txt` as in
use, and a bad case of its own (`spare-cells-used-bad`) must fail.

The hand-off set for chip integration is built once the layout has passed
sign-off and the project checks:

    make handoff HANDOFF_RUN=signoff-6

It fills `build/handoff/` with the GDS, the abstract LEF, the netlist, the
SPEF, the SDC of each mode, a Liberty model for each mode at SS and FF, and
the routed database with its DEF. The sign-off reports of timing and IR drop
are copied into `results/` from `HANDOFF_SIGNOFF` (`build/signoff/full` by
default), with the shift-mode IR, IJTAG and scan shift reports from the
project checks' folders under `HANDOFF_CHECKS` (`build` by default). The
step stops if a report is missing or failed, or if the sign-off run judged
another DEF or GDS. `make model-check` then compares the models with the
routed netlist. Its report goes into the set whatever its result, and the
target fails after writing the manifest if the check missed. `MANIFEST.csv`
names each file with its size, sha256,
contents, the run and the commit, and whether the tree was clean. The
manifest gives the commit at the time it is written, and it refuses a file
that it cannot describe, so a `build/handoff/` that still holds the models
under their former names (`halong_tcu_ss.lib`, `halong_tcu_ff.lib`) must be
emptied first. The tools and the cores of these steps are in
`tools/README.rst`.

Build results go to `build/`, which may be a link to a cache folder. Each
stage saves its database and is redone when the content of its inputs
changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
Verilator; Python 3; OpenROAD for pictures, the layout metrics and the
shift-mode IR check; OpenSTA for the model check; rumur for `make model`;
and the synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench, and simulation models of the macros and the clock-gate cell |
| `model/` | the reference model and the generator of `tests/cases/` |
| `murphi/` | the ordering-rule models |
| `constraints/` | SDC for the func and shift modes, with each grade's period and budgets in one file |
| `flow/` | the stage scripts of the layout flow |
| `scripts/` | Python analysis and checks |
| `signoff/` | the sign-off configurations of release 1.0, ECO 1 and the 1 GHz grade, and the specification's limits for each clock |
| `tools/` | tool-specific make includes, scripts and notes |
| `eco/` | the patches of ECO 1 on release 1.0's sources |
| `doc/` | specification, plan, review, integration notes, layout picture |
| `runs/` | the table of runs and their records |
