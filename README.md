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
900 MHz, with full scan, in a second speed grade for 1 GHz on the same
outline, pins and power grid, and as a compact derivative of that grade in
an outline 15% smaller. Release 3.3 is the compact derivative with the
logic of interface version 0x12, release 3.1's five corrections, the AR
channel bounded under every arready pattern (release 3.2) and a request
accepted only for a walker that is free on its launch edge.

![Routed layout of release 3.3, run r33-route-8](doc/layout_routed_r33.png)

The picture is the routed design of release 3.3 (run r33-route-8, 199.9 x
156.6 um), in release 3.0's outline: the macro band along the north edge,
in lookup order from the configuration cache's tags in the west to the
stage-2 cache in the east, the macro pairs facing 8.1 um channels, and the
logic below it, with the M5 to M7 wires. Release 3.2's layout (r32-route-1)
is in `doc/layout_routed_r32.png`, release 3.1's (r31-route-3) in
`doc/layout_routed_r31.png`, release 3.0's (cp-route-3) in
`doc/layout_routed_compact.png`, release 1.0's (route-10) in
`doc/layout_routed.png` and release 2.0's in `doc/layout_routed_1ghz.png`,
with the same band on a 234.9 um die. Release 1.1 differs from release 1.0
in 60 nets on M2 to M5.

The RTL is frozen at commit cb683f7. The outline is frozen with it, and
since then the die of 234.9 x 156.6 um (36,785.3 um2) and the core of
225.288 x 152.280 um (34,306.9 um2) are settings of the flow, which the
floorplan check holds (`runs/rtl_freeze.rst`). The compact derivative has
its own, a die of 199.854 x 156.600 um (31,297.1 um2) and a core of
190.242 x 152.280 um, in `flow/compact.tcl`. Release 3.3's logic is the
frozen RTL with the patches of ECO 1, ECO 2 and releases 3.1, 3.2 and 3.3
in `eco/`, which make applies to a copy in `build/r33/src`.

## Targets and results

Seven releases are signed off, and all seven build from this repository.

| release | commit | layout | sign-off runs |
|---|---|---|---|
| 1.0 | 19ba745 | route-10, `make final` | signoff-6, `make release` in a fresh clone of 19ba745 (`runs/release.rst`) |
| 1.1 | 75f295a | eco1-1, ECO 1 on route-10 by spare cells and metal, `make eco1-layout` | signoff-7 on eco1-1 (`runs/eco1.rst`); signoff-8, `make release` of both levels in a fresh clone of 75f295a (`runs/release.rst`) |
| 2.0 | 67557a6 | g1-route-8, the 1 GHz grade of release 1.1's logic, `make g1ghz-final` | signoff-9 to signoff-11 on the grade's layouts (`runs/grade_1ghz.rst`); signoff-12, `make release` of all three levels in a fresh clone of 67557a6 (`runs/release.rst`) |
| 3.0 | 4bc10e1 | cp-route-3, the compact derivative of the 1 GHz grade, `make compact-final` | signoff-13 on cp-route-3 (`runs/compact.rst`); signoff-16, `make release` of all four levels in a fresh clone of 4bc10e1 (`runs/release.rst`) |
| 3.1 | b73c690 | r31-route-3, release 3.1's logic laid out by the derivative's flow, `make r31-final` | signoff-19 to signoff-21 on the level's layouts (`runs/r31.rst`); signoff-22, `make release SIGNOFF_LEVELS=r31` in a fresh clone of b73c690 (`runs/release.rst`) |
| 3.2 | f9dc3a1 | r32-route-1, release 3.2's logic laid out by release 3.1's flow, `make r32-final` | signoff-23 and signoff-24 on r32-route-1 (`runs/r32.rst`); signoff-25, `make release SIGNOFF_LEVELS=r32` in a fresh clone of f9dc3a1 (`runs/release.rst`) |
| 3.3 | a79928a | r33-route-8, release 3.3's logic laid out by release 3.2's flow, `make r33-final` | signoff-26 on r33-route-8 (`runs/r33.rst`); signoff-27, `make release SIGNOFF_LEVELS=r33` in a fresh clone of 798191e, before the BIST section of the bench; signoff-28, the same in a fresh clone of a79928a (`runs/release.rst`) |

Release 1.1 carries ECO 1 (interface version 0x11: CR.WALK_CACHE_DIS, IDR
version 0x11, IDCODE version 2), made on route-10's routed database in 13
spare cells and on M1 to M5 only, so a respin of release 1.0 needs the
masks of M1 to M5 and V1 to V4 (`runs/eco1.rst`). Release 2.0 is the same
logic as release 1.1 with core_clk at 1.0 ns, synthesized and laid out
again as a new mask set, with the specification's limits for the grade
(`signoff/halong_tcu_1ghz.limits.toml`: 650 and 450 ps at the TBU and AXI4
ports, 1.0 ns for crossings). Release 3.0 is release 2.0's logic, clocks
and limits laid out again in an outline of 31,297 um2, 15% under release
2.0's, with its own floorplan, pin positions, bump map and abstract
(Halong-TCU plan, "Compact derivative"). Release 3.1 is release 3.0's
outline, pins, bump map, grid, clocks and limits with new logic: interface
version 0x12 (ECO 2's two-slot response buffer, IDCODE 0x34A10001, the
exit rule of test mode) and five corrections, namely responses in finish
order with every arbiter between walkers bounded, walk-cache entries
tagged by stream, command fetches that stop at 4 KB lines, TAP updates on
the falling edge of tap_tck, and a finished BIST kept through a core reset
(`runs/r31.rst`). Release 3.2 is release 3.1 with the AR channel bounded
under every arready pattern: a grant to a read found on a stage-2 response
while registered reads or the command fetch wait is followed by a grant
from the round-robin, and a walker's such read gives way in the cycle
before a new request's stage-2 response, so the issue latency holds. It is
laid out again in the same outline (`runs/r32.rst`). Release 3.3 is release
3.2 with a request accepted only for a walker that is free on its launch
edge: the stage-2 lookup on a stage-1 table or page descriptor is made from
the AXI4 R pins in the cycle of the beat, so the hit is known one cycle
earlier, and a walker counts as free only when its last lookup's compare
hits and its response will leave at once. It is laid out again in the same
outline (`runs/r33.rst`). The runs are listed in `runs/runs.rst`. "Estimate" marks a figure that rests on the kit's
typical-only SRAM views or on the specification's SRAM power.

| target | required | release 1.0, signoff-6 | release 1.1, signoff-7 and signoff-8 | release 2.0, 1 GHz grade, signoff-12 | release 3.0, compact derivative, signoff-13 and signoff-16 | release 3.1, signoff-21 and signoff-22 | release 3.2, signoff-24 and signoff-25 | release 3.3, signoff-26 and signoff-28 |
|---|---|---|---| --- | --- | --- | --- | --- |
| core_clk setup at SS, 5% OCV | met, 1.111 ns; the plan keeps 20 ps | +35.1 ps | +35.7 ps | at 1.0 ns: +31.0 ps (the plan keeps 20) | at 1.0 ns: +26.1 ps (the plan keeps 20) | at 1.0 ns: +55.4 ps at tbu_rsp_ready to u_egress.any_valid_q; the outputs +116.5 ps | at 1.0 ns: +44.4 ps at tbu_rsp_ready to u_egress.read_q[3]; the outputs +99.0 ps | at 1.0 ns: +49.0 ps at axi_rid to the stage-2 macros' address pins; the outputs +112.3 ps |
| hold at SS and FF, func and shift | met; the plan keeps 10 ps at FF | +10.9 ps at FF in both modes, +24.4 ps at SS | the same | +12.3 ps at FF in both modes, +30.4 ps at SS | +10.7 ps at FF in func mode and +11.3 ps in shift, +20.8 ps at SS | +11.4 ps at FF in both modes, +26.7 ps at SS | +11.3 ps at FF in both modes, +29.8 ps at SS | +11.0 ps at FF in func mode and +10.3 ps in shift, +25.1 ps at SS |
| size | about 50,000 cells | 45,090 logic cells synthesized; 59,560 routed, with 1,682 spare cells besides | 45,273 synthesized from the patched RTL; the same 61,242 placed cells, 12 spare gates and one spare flop in use | 45,107 cells synthesized at 1.0 ns (45,019 logic cells); 60,783 placed on the flow's count, with 1,582 spare cells besides | the grade's netlist, 45,107 cells; 59,349 placed on the flow's count, 2,014 of them spare cells | 46,309 cells synthesized from the patched RTL (46,154 logic cells); 60,760 placed on the flow's count, 2,039 of them spare cells | 46,223 cells synthesized from the patched RTL; 60,693 placed on the flow's count, 2,039 of them spare cells | 45,260 cells synthesized from the patched RTL; 58,999 placed on the flow's count, 1,989 of them spare cells |
| metal-only change | no cell added, moved, removed or resized; base layers, M6 to M9, pins, outline and clock tree kept | -- | frozen check passes: 0 moved, 0 resized; the one spare flop renamed to the RTL's register counts as 1 removed and 1 added; 48 nets rerouted | a new layout; sign-off's frozen check holds the ports, pin shapes, pin order and outline to release 1.0's: 0 changes | a new layout and abstract; no frozen table | a new layout in release 3.0's outline; ECO 2's change on cp-route-3 (eco2-2, signoff-18) is not released | a new layout in release 3.0's outline | a new layout in release 3.0's outline |
| walk interval | 9.5 cycles at most | 6.15 cycles (12 walkers; 74/N = 6.17 specified) | 6.15 cycles | 6.15 cycles at 1.0 ns | 6.15 cycles at 1.0 ns | 6.15 cycles at 1.0 ns | 6.15 cycles at 1.0 ns | 6.15 cycles at 1.0 ns; 6.82 for a trial stream of 2 MB block leaves (6.66 in release 3.2) |
| issue latency | 8 cycles at most | 7 cycles | 7 cycles | 7 cycles | 7 cycles | 7 cycles; 8 at most in +test=burst with registered reads and reads on read data competing | 7 cycles; 7 at most in +test=burst with registered reads and reads on read data competing, with an 8-cycle and a 1-cycle memory | 7 cycles; 7 at most in +test=burst under warm and cold walks with 64-, 8- and 1-cycle memories; 13 for a 2 MB block leaf, as in release 3.2 |
| coverage | 90% of lines and branches | 99.0% of lines, 97.5% of branches | 99.0%, 97.5% | 99.0%, 97.5% (release 1.1's RTL) | 99.0%, 97.5% (release 1.1's RTL) | 99.2%, 97.8% (the patched RTL) | 99.2%, 97.8% (the patched RTL) | 99.2%, 97.7% (the patched RTL) |
| mutants | 85% over all modules, 70% in control | 100%, 95.0% | 100%, 95.0% | 100%, 95.0% | 100%, 95.0% | 100%, 95.0% | 100%, 95.0% | 100%, 90.0% |
| die area | 36,785.4 um2 at most, the frozen outline | 36,785.3 um2 | 36,785.3 um2 | 36,785.3 um2 | 31,300 um2 at most, its own goal: 31,297.1 um2, 199.854 x 156.600 um, 1.28:1 | 31,297.1 um2, release 3.0's outline | 31,297.1 um2, release 3.0's outline | 31,297.1 um2, release 3.0's outline |
| SLVT cells | 35% at most | 7.2% | 7.2% | 15.9% | 17.4% on the flow's count, 18.1% in the project's check | 10.3% in the project's check | 18.5% in the project's check | 16.0% in the project's check |
| hold buffers | under 8% of cell area | 6.10% | 6.10% | 6.15% | 3.42% (3.22% on the flow's count), with the chains linked by clock leaf after the tree | 2.69% | 3.16% | 2.87% |
| utilization as the plan counts it | 54% at the start | 54.01% | 54.03% against the patched synthesis | 54.07% against the grade's synthesis | 64.04% against the derivative's 64% | 64.64% against the patched synthesis | 64.63% against the patched synthesis | 64.29% against the patched synthesis |
| spare cells | 2% to 3% of cell area, inputs tied, flops clocked and off the chains | 1,682 in 51 clusters, 2.32% of cell area | 1,681, 2.32%, with the 12 in use listed | 1,582, 2.13% of cell area, none in use | 2,014, 2.73% of cell area, none in use | 2,039, 2.70% of cell area, none in use | 2,039, 2.71% of cell area, none in use | 1,989, 2.66% of cell area, none in use |
| macro clock ahead of its registers | 35 ps at FF | 41.0 ps least, macro by macro | 41.0 ps | 41.4 ps least, macro by macro | 38.7 ps least at FF, macro by macro | 44.2 ps least at FF, macro by macro | 43.1 ps least at FF, macro by macro | 42.7 ps least at FF, macro by macro |
| port registers of one interface | within 30 ps of their mean | 24.2 ps at SS (TBU), 8.9 ps at FF (AXI4); sign-off's port skew 28.4 ps | the same | 22.5 ps at SS (TBU), 11.0 ps (AXI4); sign-off's port skew 46.9 ps against its 50 ps, with tbu_rsp_ready's registers clocked about 40 ps later on purpose | 10.9 ps at SS (TBU), 12.3 ps (AXI4); sign-off's port skew 24.3 ps, with no register clocked late on purpose | 16.6 ps at SS (TBU, 270 registers), 7.1 ps (AXI4); sign-off's port skew 20.1 ps | 17.8 ps at SS (TBU, 270 registers), 9.3 ps (AXI4); sign-off's port skew 17.4 ps | 11.7 ps at SS (TBU, 270 registers), 17.2 ps (AXI4); sign-off's port skew 15.0 ps over the core_clk port registers |
| static IR drop, workload | 2.4% at workload power (3% at 1.25 times) | 1.39% VDD, 0.93% VSS at 76.2 mW, fed at the bumps (estimate) | the same (estimate) | 1.54% VDD, 1.12% VSS at 84.4 mW, fed at the same bumps (estimate) | 1.43% VDD, 1.50% VSS at 84.7 mW, fed at its own 12 bumps (estimate) | 1.44% VDD, 1.50% VSS at 85.0 mW (estimate) | 1.29% VDD, 1.45% VSS at 85.3 mW (estimate) | 1.47% VDD, 1.47% VSS at 84.8 mW (estimate) |
| static IR drop, shift | 3% at 1.25 times shift power | 0.48% VDD, 0.50% VSS at 1.25 times 12.3 mW (estimate) | the same (estimate) | 0.52% VDD, 0.53% VSS at 1.25 times 12.4 mW (estimate) | 0.62% VDD, 0.63% VSS at 1.25 times 12.3 mW (estimate) | 0.64% VDD, 0.71% VSS at 1.25 times shift power (estimate) | 0.58% VDD, 0.63% VSS at 1.25 times shift power (estimate) | 0.57% VDD, 0.61% VSS at 1.25 times shift power (estimate) |
| workload power at TT | reported | 76.2 mW, of it 1.42 mW leakage (estimate) | the same (estimate) | 84.4 mW, of it 1.49 mW leakage (estimate) | 84.7 mW, of it 1.47 mW leakage (estimate) | 85.0 mW (estimate) | 85.3 mW (estimate) | 84.8 mW (estimate) |
| scan | 16 chains within 1%, one scan clock each | 16 chains of 571 flops; the shift simulation passes on all 16 | chain 2 of 572 flops, no longer inverting, the others 571; passes on all 16 | 16 new chains: chain 0 of 572 flops, not inverting, the others 571; passes on all 16 | the grade's 16 chains linked again by clock leaf: chain 0 of 572 flops, the others 571; 1,225 of 9,121 links between leaves, against 5,109 before; passes on all 16 | 16 new chains of 585 or 586 flops (0.17%), linked by clock leaf, 1,279 of 9,358 links between leaves; passes on all 16 | 16 new chains of 585 or 586 flops, linked by clock leaf, 1,293 of 9,358 links between leaves; passes on all 16 | 16 new chains of 587 or 588 flops, linked by clock leaf, 1,253 of 9,383 links between leaves; passes on all 16 |
| BIST and IJTAG | every segment, BIST on each macro | 4 segments, 10 macros pass, an injected stuck cell caught | the same, IDCODE 0x24A10001 | the same, IDCODE 0x24A10001 as release 1.1 | the same, IDCODE 0x24A10001 | the same, a stuck cell in each of the ten macros caught alone, IDCODE 0x34A10001; the network updates on the falling edge of tap_tck | the same as release 3.1, IDCODE 0x34A10001 | the same as release 3.1, IDCODE 0x34A10001 |
| control outputs after reset, tap_tck still | known | known, on the RTL and the routed netlist | the same | known, on the RTL and the routed netlist | known, on the RTL and the routed netlist | known, on the RTL and the routed netlist | known, on the RTL and the routed netlist | known, on the RTL and the routed netlist |
| pin sides, macro band, taps, outline | as planned | floorplan check, 70 of 70 items, and a moved outline fails it | the same | floorplan check, 70 of 70 items, on the grade's layout | floorplan check, 70 of 70 items, against its own outline; a moved outline fails it | floorplan check against release 3.0's outline | floorplan check against release 3.0's outline | floorplan check against release 3.0's outline |
| abstract | unchanged by the ECO | -- | the same LEF as 1.0, pin by pin (`make lef-compare`) | the same LEF as 1.0, pin by pin (`make lef-compare`), and 0 changes of ports, pin shapes, pin order and outline in sign-off's frozen check | new: the same ports, sides and order at new positions | the same LEF as release 3.0, pin by pin (`make r31-lef-compare`), and the same 69,057 special shapes (`make r31-grid-compare`) | the same LEF as release 3.0, pin by pin (`make r32-lef-compare`), and the same 69,057 special shapes (`make r32-grid-compare`) | the same LEF as release 3.0, pin by pin (`make r33-lef-compare`), and the same 69,057 special shapes (`make r33-grid-compare`) |
| routing layers | signals to M7 | M2 to M7, no overflow, 0 router violations, DRC and LVS pass | the same; the ECO's routes on M2 to M5 | M2 to M7, no overflow, 0 router violations, DRC and LVS pass | M2 to M7, 0 router violations, DRC and LVS pass | M2 to M7, 0 router violations, DRC and LVS pass | M2 to M7, 0 router violations, DRC and LVS pass | M2 to M7, 0 router violations, DRC and LVS pass |
| hand-off timing models | within 3 ps better and 10 ps worse than the flat netlist | the set of signoff-6 records a MISS, 21 of 2,060 port checks 3.0 to 4.0 ps better than OpenSTA's flat timing, which was the flat run's error; built again from signoff-12 with the corrected flat run: PASS, 0 of 2,060 (`make handoff`) | the set of signoff-8 records a MISS as on 1.0 (20 of 2,060); built again from signoff-12 with the corrected flat run: PASS, 0 of 2,060 (`make eco1-handoff`) | PASS: 0 of 2,060 port checks missed (`make handoff-1ghz`, signoff-12) | PASS: 0 of 2,060 port checks missed (`make handoff-compact`, signoff-16) | PASS: 0 of 2,060 port checks missed (`make handoff-r31`, signoff-22), 88 files with the chain description | PASS: 0 of 2,060 port checks missed (`make handoff-r32`, signoff-25), 88 files with the chain description | PASS: 0 of 2,060 port checks missed (`make handoff-r33`, signoff-28), 88 files with the chain description |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 29 checks, and the 21 project checks pass | SIGNOFF PASS with the release bars, 30 checks (the recorded figures among them), and the 24 project checks of the ECO layout pass; release 1.0's level passes again beside it (signoff-8) | SIGNOFF PASS with the release bars, 30 checks (the recorded figures among them), and the 23 project checks of the grade's layout pass | SIGNOFF PASS, 28 checks (the recorded figures written), and the 23 project checks of its layout pass (signoff-13); SIGNOFF PASS with the release bars, 29 checks (the recorded figures among them), and the 23 project checks pass (signoff-16) | SIGNOFF PASS, 28 checks, with the recorded figures written (signoff-21); SIGNOFF PASS with the release bars, 29 checks, and the 27 project checks pass (signoff-22) | SIGNOFF PASS, 28 checks, with the recorded figures written (signoff-24); SIGNOFF PASS with the release bars, 29 checks, and the 27 project checks pass (signoff-25) | SIGNOFF PASS, 28 checks, with the recorded figures written (signoff-26); SIGNOFF PASS with the release bars, 29 checks, and the 27 project checks pass (signoff-28) |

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
of signoff-12, and its model check passes. Release 3.0 (4bc10e1), the
compact derivative, is signed off on cp-route-3: signoff-16, `make release` in
a fresh clone of 4bc10e1, gave SIGNOFF PASS under the release bars for all four
configurations (29, 30, 30 and 29 checks), with the 21, 24, 23 and 23
project checks passing beside them, and rebuilt route-10, eco1-1,
g1-route-8 and cp-route-3 byte for byte. The derivative's hand-off set,
built in that clone with `make handoff-compact HANDOFF_RUN=signoff-16`,
holds 87 files of signoff-16, and its model check passes. The hand-off sets of releases
1.0 and 1.1, built again in release 2.0's clone with the corrected model
check, pass it with 0 of 2,060 port checks missed. Release 3.1 (b73c690), ECO 2's
logic with five corrections on a new layout, is signed off on
r31-route-3: signoff-22, `make release SIGNOFF_LEVELS=r31` in a fresh
clone of b73c690, gave SIGNOFF PASS under the release bars (29 checks,
the recorded figures of signoff-21 among them), with its 27 project checks
passing beside them, in 49 min 50 s on 15 cores, and rebuilt cp-route-3
and r31-route-3 byte for byte. Its hand-off set, built in that clone with
`make handoff-r31 HANDOFF_RUN=signoff-22` at 69034cd, which adds the chain
description to the target, holds 88 files of signoff-22, and its model
check passes. Release 3.2 (f9dc3a1), release 3.1's logic with the AR
channel bounded under every arready pattern on a new layout, is signed off
on r32-route-1: signoff-25, `make release SIGNOFF_LEVELS=r32` in a fresh
clone of f9dc3a1, gave SIGNOFF PASS under the release bars (29 checks,
the recorded figures of signoff-24 among them), with its 27 project checks
passing beside them, in 46 min 27 s on 15 cores, and rebuilt cp-route-3
and r32-route-1 byte for byte. Its hand-off set, built in that clone with
`make handoff-r32 HANDOFF_RUN=signoff-25`, holds 88 files of signoff-25
with the chain description, and its model check passes. The commits after
f9dc3a1 add the records and documents and fold the Makefile's rules of
releases 3.1 and 3.2 into one template, with which a clean clone of
4522fe4 rebuilt r32-route-1 byte for byte. Release 3.3 (a79928a), release
3.2's logic with a request accepted only for a walker that is free on its
launch edge, on a new layout, is signed off on r33-route-8: signoff-28,
`make release SIGNOFF_LEVELS=r33` in a fresh clone of a79928a, gave
SIGNOFF PASS under the release bars (29 checks, the recorded figures of
signoff-26 among them), with its 27 project checks passing beside them,
in 52 min 2 s on 15 cores, and rebuilt cp-route-3 and r33-route-8 byte for
byte. signoff-27, the same at 798191e before the bench's BIST section,
passed as well. Its hand-off set, built in that clone with `make
handoff-r33 HANDOFF_RUN=signoff-28`, holds 88 files of signoff-28 with the
chain description, and its model check passes. The commits after a79928a
change documents and records only.
ECO 2's own layout, eco2-2 on cp-route-3, signed off by signoff-18 at
commit 1245b97, is not released, since releases 3.1 to 3.3 are new
layouts. What
rests on estimates is the macros'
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
- The cause of the model check's miss on releases 1.0 and 1.1, its fix in
  the check's flat run, and the two hand-off sets built again with it,
  which pass (`runs/model_check.rst`).
- The compact derivative (release 3.0): its section of the plan with the
  outline derived, three outlines compared at global route from release
  2.0's wire demand, the bump placement chosen by the floorplan's drop, and
  its review (rows C1 to C9); the outline, aspect range, utilization
  target, channel minimum and spare grid as settings that the floorplan
  check holds, with the moved outline as its bad case; the chains linked
  again by clock leaf after the tree (5,109 links between leaves before,
  1,225 after, hold buffers from 6.6% to 3.4%); the routed wires
  extracted as sign-off extracts them, which brought tap_tdi's hold within
  0.4 ps of sign-off and hold repair back to 12 ps; no late clock on
  tbu_rsp_ready's registers (sign-off's port skew 24.3 ps, was 46.9); its
  sign-off configuration with the 31,300 um2 goal, project checks, hand-off
  set, routed picture and CI; and the integration notes of what the SoC
  changes to take it (`runs/compact.rst`).
- An estimate of the synchronizers' MTBF at both grades from ngspice runs
  of the kit's flop netlists at SS (`make mtbf`, integration notes
  "Synchronizer MTBF").
- ECO 2: the specification of interface
  version 0x12 (a two-slot response buffer, so tbu_rsp_ready reaches seven
  flops and no payload enable, and each payload bit leaves through one
  AND-OR cell; IDCODE 0x34A10001 and IDR 0x12; the resets' lengths for
  leaving test mode and for core_rst_n alone, review rows E5 and H1), the
  plan's section "ECO 2" and its review (rows H1 to H18), the RTL and bench
  patches in `eco/` with each new check seen failing on a cut copy, the
  ECO stage on cp-route-3's routed database that takes its edit from the
  patched synthesis (`make eco2-layout`), its sign-off configuration with
  the frozen table and bounds, the project checks on its layout with the
  LEF and grid comparisons, its hand-off set with the chain description,
  the pictures of the change's region, the integration notes' table of
  every release's IDCODE, IDR and chain description (rows G4 and C6) and
  what the SoC changes (`runs/eco2.rst`).
- `make ijtag-sim` sticks a cell in each of the ten macros in turn, and each
  run must report that macro alone.
- Release 3.1: five corrections of ECO 2's logic, each with bench checks
  seen failing on that logic (`eco/r31_*.patch`): responses in finish
  order, AR reads and the command fetch in one round-robin with the new
  request's leaf read first, round-robin walker lookups at the walk and
  stage-2 caches, walk-cache entries tagged by stream with INV_STREAM,
  INV_VMID and INV_VA scopes to match, command fetches that stop at 4 KB
  lines, TAP updates on the falling edge of tap_tck, and a finished BIST
  kept through a core reset; the reference model with the new tags; the
  specification, plan and integration notes, with eleven points made
  explicit; the review of the change (rows J1 to J12); a new layout in
  release 3.0's outline with an INVx6 on test_mode's complement; its
  sign-off configuration, project checks with the LEF and grid comparisons
  against release 3.0, hand-off set and CI (`runs/r31.rst`).
- Release 3.2: the AR channel bounded under every arready pattern, with a
  walker's read found on a stage-2 response giving way before a new
  request's stage-2 response and the ingress's early ready counting the
  stage-2 cache's alternation (`eco/r32_rtl.patch`); bench checks with
  arready high on every second cycle at memories of 1 to 8 cycles and leaf
  reads under load with a 1-cycle memory, each seen failing on release
  3.1's logic but the fetch's, seen failing on a cut copy
  (`eco/r32_bench*.patch`); the specification, plan, review row J1 and
  integration notes; a new layout with release 3.1's scripts, its sign-off
  configuration, project checks, hand-off set and CI (`runs/r32.rst`).
- Release 3.3: a request accepted only for a walker that is free on its
  launch edge. The stage-2 cache looks up a stage-1 table or page
  descriptor from the AXI4 R pins in the cycle of the beat, and a walker
  counts as free two edges ahead only when the compare of its last lookup
  hits and its response will leave at once (`eco/r33_rtl.patch`). Bench
  sections of warm and cold walks at memories of 64, 8 and 1 cycles, seen
  failing on release 3.2's logic with leaf reads up to 69 edges after
  acceptance (`eco/r33_bench.patch`); the specification, the plan's
  "Release 3.3" and the integration notes; a new layout with release 3.2's
  scripts, closed in eight layout trials, its sign-off configuration,
  project checks, hand-off set and CI; and a BIST section of
  +test=bist_traffic that catches the mutant that survived release 3.3's
  first sign-off (`eco/r33_bench_bist.patch`, `runs/r33.rst`).

Open, each with its reason:

- ECO 1 routed again 27 nets that it does not reconnect, the nets on the
  other pins of the changed cells and beside them in their rows. With
  their wires held, the router left three end-of-line spacing markers
  between adjacent pins of a new gate in every trial (`runs/eco1.rst`).
  They stay within M1 to M5, which the ECO changes anyway.
- Chain 2 of release 1.1 holds 572 flops and no longer inverts, so the
  test patterns of release 1.0 do not serve 1.1. The project makes no
  patterns.
- Release 3.3 was released with its own level alone (`make release
  SIGNOFF_LEVELS=r33`). The four earlier levels were last signed off
  together by signoff-16 at 4bc10e1, release 3.1's level by signoff-22 at
  b73c690 and release 3.2's by signoff-25 at f9dc3a1; at 798191e their
  layouts were not rebuilt but for cp-route-3, which came out byte for
  byte.
- A walk whose stage-1 leaf is a 2 MB block raises its leaf read 13 edges
  after acceptance in releases 3.2 and 3.3, over the 8 that the
  requirements allow for a request that hits every cache above its leaf,
  because the pipeline's walk-cache lookup finds no level-2 table and the
  walk looks up level 1 before its read. A stream of such walks completes
  one every 6.82 cycles in release 3.3, against 6.66 in release 3.2, since
  a block's output address waits for a registered stage-2 lookup. This was
  found by a trial outside the bench and is not mended here; 1 GB blocks
  were not measured (`runs/r33.rst`).
- The Python model fills the walk cache with stage-1 block descriptors,
  which the specification does not cache. The bench's cases use 4 KB
  leaves, where model and design agree.
- The rule that a walker counted as free is free on the launch edge is
  checked by the bench's timing of leaf reads and by a cut copy's count of
  requests held in the port register, none in any run, not by a proof.
- Releases 1.1, 2.0 and 3.0 answer the same IDCODE and IDR, which their
  masks keep, and so do releases 3.1 to 3.3, so for them the test program
  must take the release from the lot (review row G4).
- Leaving test mode needs the same reset lengths in every release, which
  the specification states from version 0x12 on; the block does not
  enforce them, and nothing bounds the delay from test_mode to the clock
  multiplexers that the spare edge covers (review rows H8 and H14).
- The Murphi models were not changed for the second slot (review row H7)
  or for the arbiters and scopes of releases 3.1 to 3.3 (J6), and no
  bench run holds core_rst_n for exactly its 3-edge minimum (H1).
- Release 3.1's checks of response order take a walk's leaf data as its
  end, which is exact only for leaf-only walks, and the update edges of
  the instruction register and the SIBs cannot be told apart at the pins
  (`runs/r31.rst`, "What was not checked here").
- With arready high on every second cycle, the bench's command fetch got a
  slot within one handshake on release 3.1's logic as well, and the case
  of an 8-cycle memory passed there, since every AHB write reaches the core
  at the same clock parity in the bench. The fetch's check was seen failing
  only on a copy of the RTL that holds the fetch back (`runs/r32.rst`).
  The 2(N + 1) bound itself follows from the arbiter's rule, and the bench
  bounds the waits of one walk and the fetch, not of every read.
- A walker step at the configuration cache behind a flood of faulting
  requests (review row J7) and the outcome of an AHB write begun before
  core_rst_n (J9) are not bounded or specified.
- The grade's budgets of 650 and 450 ps hold only if the SoC's TBU and AXI4
  wiring fits them at 1 GHz (review row G3), and fab_clk must stay
  asynchronous to core_clk. The synchronizers' MTBF is an estimate from SS
  simulations of the flop cells alone, 1.3e17 years for one block at 1 GHz
  (`make mtbf`, run record "Synchronizer MTBF"), and no document sets a
  target for it (review row G5).
- Releases 1.0, 1.1 and 2.0 keep their chains as stitched before the tree
  (5,100 of g1-route-8's 9,121 links join flops on different leaf nets)
  and the router's own extraction, and release 2.0 its hold repair to
  14 ps, since their layouts must rebuild byte for byte. The derivative
  has the restitch and the sign-off extraction. The cause of the 2.2 to
  3.3 ps gap at tap_tdi was traced to the router's extraction of the
  tap_tck trunk and the port's reference register chosen before
  extraction (`runs/compact.rst`, the plan's "Routed timing and the hold
  target").
- The derivative's 12 bumps are placed on an array half a pitch off the
  die's centre, so the SoC's bump map must follow it, and a mirrored copy
  needs its own map and drop run.
- The derivative keeps 10.7 ps of hold at FF at sign-off, 0.7 ps over the
  plan's 10, where the flow read 11.1 ps on the sign-off extraction.
- 1,225 of the derivative's chain links still join two leaves, because a
  chain of 571 flops passes through 57 to 125 leaves; moving flops between
  the chains of a group was not tried.
- g1-route-1 ran its tree and routing stages on four threads and is not
  reproducible at the flow's eight.

- One mutant survives in sign-off's draw up to release 3.2, and two in
  release 3.3's. Mutant 101 (control; 103 in release 3.3's draw) inverts
  the next value of a walker's walk-cache hit flag, and is equivalent while
  the hit lands in phase 4 of the lookup and is read in phase 6: the
  inverted sequence gives the same value at the only read, and a copy of
  the RTL with the inversion passed the nine runs that the bench then had,
  with the flag equal at all 964 decisions of that walker. Mutant 93 of
  release 3.3's draw (control) makes the stage-2 cache's compare valid for
  a new request's lookup as well, and is equivalent by reasoning, not
  proved: that lookup's walker is in its pipeline phases, where neither the
  prediction of its end nor the grant of a lookup on read data reads the
  compare's walker. Mutant 16 of that draw, a BIST that may start while a
  walk is in progress, survived signoff-26 and is caught by the BIST
  section of +test=bist_traffic (`eco/r33_bench_bist.patch`).
- +test=bist_stuck sticks a cell in walk cache way 2 only, because the
  bench is at sign-off's limit of twelve runs. A compare stuck at no-fail
  in another macro would pass the bench; `make ijtag-sim` covers each of
  the ten macros on the routed netlist.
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
- The hand-off sets of releases 1.0 and 1.1 as signoff-6 and signoff-8
  wrote them record a miss of the model check (21 and 20 of 2,060 port
  checks 3.0 to 4.0 ps better with the model than with OpenSTA's flat
  timing). The cause was OpenSTA's flat run, which merged the slew of the
  held select pin of group 1's clock multiplexer (285 ps) into the
  multiplexer's output. Built again in release 2.0's clone with signoff-12's
  results and the corrected flat run, both sets pass, 0 of 2,060 missed,
  largest differences +2.2 and -7.6 ps (`runs/model_check.rst`). The sets
  as released with 1.0 and 1.1 were not replaced. A top timed in OpenSTA
  sees the same 3 to 4 ps on the group-1 clock unless it drives the
  multiplexer's select with a sharp edge or disables those arcs as the
  check does.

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
sign-off. For the compact derivative it runs the lock and design checks
(its bench is the grade's, on the same design list). For release 3.3 it runs the lock, design
and bench checks on its patched sources, its flow through detailed
placement, the equivalence proof of its placed netlist, the floorplan
check with its bad cases, and its early sign-off. CI runs in four lanes
side by side, each pinned to cores of its own on a machine of 15 cores or
more: release 1.0's placement, equivalence, floorplan check and early
sign-off with ECO 1's bench; the grade's placement and early sign-off with
its bench; release 3.3's placement, checks, early sign-off and bench with
the derivative's lock and design checks; and the function checks. CI leaves to
`make signoff` every level's clock tree, routing, ECO and GDS, the whole
sign-off of each level (timing on extracted wires, power, IR drop, DRC,
LVS, gatesim), and the project checks of the routed layouts.

`make signoff` rebuilds what changed and signs off five levels: release
1.0 (`signoff/halong_tcu.toml`, into `build/signoff/full`), ECO 1 on
release 1.0's layout (`signoff/halong_tcu_eco1.toml`, into
`build/signoff/eco1`), the 1 GHz grade (`signoff/halong_tcu_1ghz.toml`,
into `build/signoff/g1ghz`), the compact derivative
(`signoff/halong_tcu_compact.toml`, into `build/signoff/compact`) and
release 3.3 (`signoff/halong_tcu_r33.toml`, into `build/signoff/r33`). `SIGNOFF_LEVELS` names the levels of a run (all
five by default). Their layouts and views are built first, one after the
other at eight threads. The sign-off runs then go one at a time in the
waves of `SIGNOFF_WAVES` on the cores below two lanes of three cores, in
which the project checks of the levels run with their bad cases, level by
level. One level with its checks took up to 30 GB and the machine has 47,
and two levels side by side ran out of memory in the first attempt at
release 3.0 (`runs/release.rst`). Each level's log is
`build/signoff/level_NAME.log`, and its project checks go to
`build/signoff/project_checks.log`, `_eco1`, `_1ghz`, `_compact` and
`_r33`. The target fails if any sign-off or any project check fails.
`make release` does the same with the release bars, under which nothing
may stand open. Both write their wall time, result, commit, cores and
levels to `build/signoff/wall_time.txt`, or to `wall_time_LEVELS.txt` for a
part of the levels. `make release` of the four levels of release 3.0 from
a clean checkout took 374 min 22 s on 15 cores (signoff-16). Release 3.3
is made with `make release SIGNOFF_LEVELS=r33`, which builds release 3.0's
layout and views as well, for the LEF and grid comparisons. CI, `make ci` in a clean clone of
74439ca with an empty HOME, took 8 min 5 s on 15 cores (13 passed, 0
failed), beside the hand-off set's model check on one core. The layout is built at eight threads (THREADS), the count that
made the recorded layout, and pinned runs take their cores from what the
machine has. Other targets: `make bench` (the bench's twelve runs), `make
model` (the Murphi models), `make synth`, `make floorplan`, `make ir`, `make
place`, `make final` (clock tree, routing, ECO, fill and GDS), `make
handoff-views`, `make layout-picture`, `make routed-picture`, `make
signoff-full`, `make signoff-eco1`, `make signoff-1ghz`, `make signoff-compact` and `make signoff-r33` (one level each, with its project checks beside it), `make mtbf`
(the synchronizers' resolution time constant, window and MTBF at both
grades, with its `mtbf-bad` twin), and each project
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

### Compact derivative

The derivative is the 1 GHz grade's logic in its own outline. It takes the
grade's design list and mode files, and its flow settings are
`flow/compact.tcl`, read ahead of the grade's `flow/grade_1ghz.tcl`: the
outline, 8.1 um channels, the spare grid, the chains linked again by clock
leaf after the tree, the routed wires extracted as sign-off extracts them,
hold repair to 12 ps, and no delay on tbu_rsp_ready's registers.

| target | result |
|---|---|
| `make compact-TARGET` | any target of this Makefile on the derivative, in `build/compact`, as `make compact-place`, `compact-final`, `compact-ir` or `compact-bumps` |
| `make project-checks-compact` | the project checks on the derivative's layout against its own outline and 64% utilization, with the count of chain links between clock leaves (`scan-links`, with its bad case) |
| `make signoff-compact` | the derivative built and signed off, with its project checks beside it |
| `make handoff-compact HANDOFF_RUN=name` | the derivative's hand-off set in `build/compact/handoff`, with its sign-off and project-check results and its model check |
| `make routed-picture-compact` | `doc/layout_routed_compact.png` |

The derivative's sign-off (`signoff/halong_tcu_compact.toml`) includes the
grade's limits unchanged and adds the 31,300 um2 die-area goal and the
integration margins as goals. It has no frozen table, since its abstract is
new. Its power sources are the feed points of its own 12 bumps, written by
`make compact-bumps`.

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

### Releases 3.1 to 3.3

Release 3.3 is release 3.2's logic with a request accepted only for a
walker that is free on its launch edge, laid out again with release 3.2's
scripts in release 3.0's outline. Its patches, `eco/r33_rtl.patch` and then
the other `eco/r33_*.patch` files, apply on top of release 3.2's
(`eco/r32_*.patch`), which apply on top of release 3.1's
(`eco/r31_*.patch`) and ECO 2's, to a copy of the sources in
`build/r33/src`. Its flow settings are `flow/r31.tcl`, read ahead of the
derivative's.

| target | result |
|---|---|
| `make r33-src` | the patched copy in `build/r33/src`, with its `design_1ghz.json` |
| `make r33-TARGET` | any target of this Makefile on release 3.3, in `build/r33`, as `make r33-synth`, `r33-place` or `r33-final` |
| `make project-checks-r33` | the derivative's project checks on the layout with the copy's sources, the chain-link count, the LEF comparison with release 3.0 and the grid comparison with cp-route-3, each with its bad case |
| `make signoff-r33` | release 3.3 built and signed off, with its project checks beside it |
| `make handoff-r33 HANDOFF_RUN=name` | the hand-off set in `build/r33/handoff`, with its sign-off and project-check results and its model check |
| `make routed-picture-r33` | `doc/layout_routed_r33.png` |

Its sign-off (`signoff/halong_tcu_r33.toml`) includes the 1 GHz limits
unchanged, the derivative's 31,300 um2 goal and the integration margins as
goals, with the derivative's bump feed points.

The levels of releases 3.1 and 3.2 are outside `make signoff` and CI. The
same targets with `r31` or `r32` in place of `r33`, and
`signoff/halong_tcu_r31.toml` and `signoff/halong_tcu_r32.toml`, build and
sign off r31-route-3 in `build/r31` as they did at b73c690 (signoff-22),
and r32-route-1 in `build/r32` as they did at f9dc3a1 (signoff-25).
Release 3.1's level last ran at commit 1a3b0cc, and release 3.2's last ran
in CI, with a byte-for-byte rebuild of r32-route-1, at 4522fe4.

### ECO 2

ECO 2 is a functional change on the compact derivative's routed database,
on any layer below M8. Its logic is released in 3.1 to 3.3 on new layouts, so
its own stage (`make eco2-layout`, layout eco2-2) and
`signoff/halong_tcu_eco2.toml` are outside `make signoff` and CI. They last
ran at commit 1245b97 (signoff-18, `runs/eco2.rst`), and the targets below
are kept as they were then. Its patches,
`eco/eco2_rtl.patch` and then the other `eco/eco2_*.patch` files, apply on
top of ECO 1's to a copy of the sources, which is built at the 1 GHz
grade's period.

| target | result |
|---|---|
| `make eco2-src` | the copy in `build/eco2/src`, with ECO 1's and ECO 2's patches, and its `design_1ghz.json` |
| `make eco2-synth` | the copy synthesized at 1.0 ns into `build/eco2/synth/halong_tcu.v`, the source of the edit and the reference of the ECO's equivalence check |
| `make eco2-layout` | the ECO of `tools/eco.mk` on `build/compact/layout/9_eco.odb`, into `build/eco2/layout` (`final.*`, `scan_chains.json`, the edit and its summary) |
| `make eco2-handoff-views` | the hand-off views of the ECO's layout, with its chain description, into `build/eco2/handoff` |
| `make project-checks-eco2` | the derivative's project checks on the ECO's layout with the copy's sources, the LEF comparison with release 3.0 and the grid comparison with cp-route-3 (`grid-compare`, with its bad case) |
| `make eco2-TARGET` | a check on the ECO's layout with its settings, as `make eco2-clock-insertion` |
| `make signoff-eco2` | the ECO built and signed off, with its project checks beside it |
| `make handoff-eco2 HANDOFF_RUN=name` | the ECO's hand-off set, with its sign-off and project-check results and its model check |
| `make routed-picture-eco2` | `doc/layout_routed_eco2.png`, and the egress area before and after (`doc/eco2_region_before.png`, `doc/eco2_region_after.png`) |

The ECO's sign-off (`signoff/halong_tcu_eco2.toml`) includes the 1 GHz
limits unchanged, the derivative's 31,300 um2 goal, the integration
margins as goals, and a frozen table against cp-route-3: ports, pins, pin
order, outline and everything on M8 and M9, with goals on the cells moved
and the nets routed again at the plan's bounds.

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
| `signoff/` | the sign-off configurations of release 1.0, ECO 1, the 1 GHz grade, the compact derivative, ECO 2 and releases 3.1 to 3.3, and the specification's limits for each clock |
| `tools/` | tool-specific make includes, scripts and notes |
| `eco/` | the patches of ECO 1 on release 1.0's sources, of ECO 2 on top of them, of release 3.1 on top of those, of release 3.2 on top of release 3.1's and of release 3.3 on top of release 3.2's |
| `doc/` | specification, plan, review, integration notes, layout picture |
| `runs/` | the table of runs and their records |
