ECO 1 on route-10: walk cache disable
=====================================

ECO 1 makes interface version 0x11 (CR.WALK_CACHE_DIS, IDR version 0x11,
IDCODE version 2) on the routed database of release 1.0, route-10, as a
metal-only change. The netlist points and the reasons for them are in the
plan ("ECO 1: walk cache disable"). The stage is ``make eco1-layout``
(``flow/eco1_edit.tcl``, ``flow/eco1_route.tcl``, ``scripts/eco_splice.py``,
``flow/eco1_finish.tcl``), and it takes under a minute on 8 threads. Release
1.0's layout is only read, and ``make final`` still builds it byte for byte.

Run eco1-1 is the layout that ``make eco1-layout`` builds at the commit of
this record. Its sign-off runs are listed at the end.

Edit
----

The edit finds every point by query from named registers: the load AO32 of
cfg_enable and cmdq_en, the read AO32s of rdata_q[2] and rdata_q[8], the
AO332 in front of rsp_hit, the load gates of idcode_q[28] and idcode_q[29],
and the chain link on the new register's clock leaf. It checks each cell's
master and the registers in each decode's fan-in, and stops if the netlist
is not the one it was written for. It takes the free spare of each master
nearest to the cells it serves.

=============================  ============  =====================  ==========================
spare cell                     master        place (um)             function
=============================  ============  =====================  ==========================
spare_strip_0_1_sdfh_1         SDFHx1        (36.720, 10.800)       the WALK_CACHE_DIS register,
                                                                    renamed
                                                                    u_regs.cfg_walk_cache_dis
spare_strip_0_1_inv_5          INVx2         (35.694, 10.800)       the bit, from the register's QN
spare_strip_0_1_inv_2          INVx2         (35.910, 11.070)       not rst_n
spare_strip_0_1_nor2_2         NOR2x1        (37.152, 11.070)       rst_n and wdata_q[2]
spare_strip_0_1_ao22_0         AO22x1        (36.882, 10.530)       load or hold of the bit
spare_strip_0_1_ao22_3         AO22x1        (39.042, 11.070)       CR[2] into the read value
spare_strip_0_1_ao22_2         AO22x1        (38.124, 11.340)       IDR[8] into the read value
spare_strip_2_5_nand2_4        NAND2x1       (121.878, 50.490)      rsp_hit's D and the gate
spare_strip_2_5_nand2_6        NAND2x1       (122.202, 50.490)      NAND(key_valid_q, bit)
spare_strip_2_5_inv_2          INVx2         (121.662, 50.490)      rsp_hit's new D
spare_axi_4_nor2_2             NOR2x1        (216.486, 80.730)      IDCODE capture
spare_axi_4_nor2_1             NOR2x1        (216.810, 80.730)      IDCODE[28] captures 0
spare_axi_4_ao22_1             AO22x1        (218.700, 80.730)      IDCODE[29] captures 1
=============================  ============  =====================  ==========================

The register joins chain 2 between u_cmdq.burst_q[0] and
u_regs.cmdq_base[10], which share its clock leaf (clknet_leaf_19 of
core_clk group 0). Chain 2 holds 572 flops and the other 15 hold 571, a
spread of 0.18%.

Only the register is renamed, to the RTL's name. A first layout kept the
spare's name, and sign-off's equivalence check then failed on one register
of 9,233: ``fail registers: 1 of 9233 registers' next states differ from
the synthesised netlist: u_walk_cache.rsp_hit``, since the unnamed spare
could not be paired with the RTL's bit. With the RTL's name all 9,233
prove. The 12 spare gates keep their names and are listed as used in
``spares_used.txt``, which the spare check reads.

Routes
------

33 nets change their pins: 13 new nets, the three clusters' low ties, and
17 nets of route-10 that gain or lose a pin. Their wires are removed and
drawn again in a scratch session of the router, in which every other net's
wire is held as a fixed special wire, on M2 to M5. The routes are then put
into route-10's DEF, where every other line stays as it was.

The first four routing sessions held every other net and left three
end-of-line spacing markers on M2 each time, always between two adjacent
input pins of one new gate:

- the hit gate as an AO22 with B1 and B2 on the tie: ``Lef58EolKeepOut``
  between eco1_hit_allowed and spare_strip_2_5_low at (123.81, 50.29);
- the same with B2 on the gate's net: the same marker beside B1;
- the same with both terms alike: between _045532_ and eco1_hit_allowed;
- the AND as a NAND2 and an inverter: between eco1_hit_allowed and
  eco1_walk_cache_dis at (122.46, 50.56), and again at another cluster.

Four calls of the detailed router on each left the same three markers. So
the nets on the other pins of the changed cells, and on the cells beside
them in their rows, are routed again as well, where their route-10 wires
lie within M1 to M5: 27 nets, after which the first call ends with no
marker. Sign-off counts 48 nets rerouted in all, since some of the 60 came
out as they were.

Layers and masks
----------------

The nets that change were routed no higher than M5 in route-10 (the plan
lists them), and the new routes stay on M2 to M5. So M1 to M5 and V1 to V4
change, and a respin of release 1.0 needs those nine masks. The base
layers, V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad are frozen in the ECO's
sign-off configuration, and its frozen check compares them with route-10.

ECO paths
---------

The router's own timing with its extraction, before (route-10) and after
(eco1-1), at the endpoints that the ECO touches:

=====================================  =====  ===========  =============
endpoint                               check  route-10     eco1-1
=====================================  =====  ===========  =============
u_walk_cache.rsp_hit D, func SS        setup  +92.2 ps     +40.5 ps
u_walk_cache.rsp_hit D, func FF        hold               +83.1 ps
u_regs.cfg_walk_cache_dis D, func SS   setup               +558.7 ps
u_regs.cfg_walk_cache_dis D, func FF   hold                +48.3 ps
u_regs.cfg_walk_cache_dis SI, FF       hold                +25.6 ps
u_regs.cmdq_base[10] SI, FF            hold   +24.3 ps     +19.5 ps
u_regs.rdata_q[2] D, func SS           setup  +535.4 ps    +494.2 ps
u_regs.rdata_q[8] D, func SS           setup  +569.0 ps    +552.0 ps
u_test_access.u_tap.idcode_q[29] D     hold                +41.0 ps
=====================================  =====  ===========  =============

The hit path keeps 40.5 ps against the plan's 20 ps of integration margin.
The gate costs it 52 ps: a NAND2 and an inverter, and the detour to the
cluster at (122, 50) and back to the register at (107, 64). The scan links
to and from the new register read 19.5 and 25.6 ps of hold at FF, above
the 10 ps margin, so no spare buffer was needed. No electrical limit is
broken. The worst setup and hold of the block are those of route-10,
+33.0 ps at SS and +11.1 ps at FF in the router's timing.

Before and after
----------------

Release 1.0's figures come from signoff-6 (``make release`` in a fresh
clone of 19ba745), the ECO's from signoff-7 (``signoff run
signoff/halong_tcu_eco1.toml --record`` on eco1-1, 38 minutes on 8 cores)
and its project checks.

=================================  ======================  ======================
figure                             route-10 (signoff-6)    eco1-1 (signoff-7)
=================================  ======================  ======================
setup at SS, func                  +35.1 ps                +35.7 ps
hold at FF, func and shift         +10.9 / +10.9 ps        +10.9 / +10.9 ps
hold at SS                         +24.4 ps                +24.4 ps
placed cells                       61,242                  61,242
cells added, removed, resized,     --                      1, 1, 0, 0 (the
moved (frozen check)                                       renamed register)
nets rerouted (frozen check)       --                      48
registers                          9,232                   9,233
synthesis cells                    45,146                  45,335 (patched RTL)
cell area                          8,713.3 um2             8,713.3 um2
hold buffers                       6.10%                   6.10%
SLVT share                         7.2%                    7.2%
spare cells                        1,682, 2.32%            1,681, 2.32% (12 of
                                                           them in use)
wire length                        758,792 um              759,083 um
vias                               768,593                 768,852
power, workload                    76.24 mW                76.24 mW (estimate)
IR drop, workload, VDD / VSS       1.39% / 0.93%           1.39% / 0.93%
                                                           (estimate)
IR drop, shift, VDD / VSS          0.48% / 0.50%           0.48% / 0.50%
                                                           (estimate)
port skew, sign-off                28.4 ps                 28.4 ps
macro clock advance at FF          41.0 ps least           41.0 ps least
DRC                                0 violations            0 violations
LVS                                pass                    pass
=================================  ======================  ======================

The ECO moves no figure of the block beyond its own paths. Setup at SS
reads 0.6 ps better in signoff-7 than in signoff-6, on the same TBU port
path: sign-off extracts the whole layout again, and the rerouted nets change
some coupling. The added wire is 291 um, of which the net of the bit from
the register file to the walk cache is about 110 um.

Sign-off
--------

Release 1.0, signoff-6, in a fresh clone of 19ba745::

  SIGNOFF PASS halong_tcu: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

ECO 1, signoff-7, on eco1-1::

  PASS  frozen       17 of 17 items passed, 396 s
  PASS  equiv        6 of 6 items passed, 273 s
  PASS  rtl          6 of 6 items passed, 628 s
  PASS  gatesim      24 of 24 items passed, 1252 s
  PASS  slack        42 of 42 items passed, 974 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS halong_tcu_eco1: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record

The frozen check compares eco1-1 with route-10's DEF: ports, base layers,
pins, pin order, outline and clock tree keep every item, with the renamed
register the one exception that the configuration lists, and the layers V5
to Pad show no change. Coverage is 99.0% of lines and 97.5% of branches,
mutants 100% and 95% with survivor 101 as in release 1.0. The bench's
figures are those of release 1.0 (walk interval 6.15 cycles, issue latency
7), since the bit is 0 in the workload run.

The project checks of the ECO layout (``make project-checks-eco1``) all
passed beside signoff-7, each with its bad case: the floorplan check and
the moved outline, the scan shift simulation (16 chains, chain 2 of 572
flops and no longer inverting, the rest of 571 and inverting), the IJTAG
and BIST simulation (125 checks, IDCODE 0x24A10001), the four-state reset
run, the SLVT share, hold buffers, utilization (54.03% against the patched
synthesis), the spare cells with the used ones listed, port skew and macro
advance, shift-mode IR, and the LEF comparison with release 1.0 (539 pins
and the obstruction block the same).

Run as a separate sign-off before signoff-7, a whole run of the ECO's
configuration failed rtl and gatesim on release 1.0's RTL: a LEF comparison
case had been added to tests/cases during the run, so the patched copy of
the sources was made again while the sign-off read it. The run was stopped
and signoff-7 started on an unchanged tree.

Tests
-----

The bench patch (``eco/eco1_bench.patch``) folds the new checks into four
of the twelve runs, since sign-off allows no more:

- every run: IDR reads version 0x11 at the start and after each core reset;
- +test=inval: the bit set and cleared in mid-traffic, with CR read back; a
  level-3 table moved without an invalidation while the bit is set, which
  the next walk must see; the stage-1 reads of each walk counted against
  the model's uncached count (4, 3 and 2 for a 4 KB page, a 2 MB block and
  a 1 GB block, each walk after a warm walk of its own, so the other caches
  hit); INV_VA and a SYNC while the bit is set, then the bit cleared and
  the walk checked against the latest table;
- +test=registers: CR[2] reads back as written;
- +test=resets: core_rst_n asserted in mid-traffic with the bit at 1, and a
  read of CR on the first cycle after the reset ends must give 0;
- +test=tap and +test=resets: IDCODE 0x24A10001.

Each check was seen to fail on a copy of the patched RTL without its part
of the change (release sources, the RTL patch so cut, and the bench patch):

===========================  ================  ==========================================================
RTL copy                     runs that failed  first failing line
===========================  ================  ==========================================================
no walk cache gate           inval             ``walk with the walk cache disabled made 1 reads,
                                               expected 4``
IDR version left at 0x10     all twelve        ``IDR 0000100c: expected version 0x11 and 1 to 15
                                               walkers``
IDCODE left at 0x14A10001    tap, resets       ``IDCODE 14a10001, expected 24a10001``
bit not cleared by reset     resets            ``CR read right after core reset gave 00000004``
no CR read-back              registers, inval  ``register 004 reads 0000f7f3, expected 0000f7f7``
every lookup a miss          workload, burst   ``walk interval 23.94 above 9.5 cycles``
===========================  ================  ==========================================================

On the patched RTL the twelve runs pass. Coverage is 99.0% of lines (1,603
of 1,619) and 97.5% of branches (809 of 830), and mutants 100% and 95%
with survivor 101 as in release 1.0; no mutant of sign-off's draw fell in
the new logic. The IJTAG check's expected values came from the patched
copy and failed on the netlist-free RTL copy without the IDCODE change
(``expected 24A10001, measured 14A10001``). The scan bench was run on the
ECO netlist only, in the project checks.

Not done or not checked
-----------------------

- 27 nets that the change does not reconnect were routed again, within M1
  to M5. Their new wires are in the ECO's masks, and sign-off's figures
  count them. A route that holds them too was not found.
- The inverter that fed idcode_q[28]'s D in route-10 is left with no load.
- Chain 2 no longer inverts. The scan shift simulation takes the polarity
  from the netlist, and release 1.0's test patterns do not serve release
  1.1.
- No mutant of sign-off's draw fell in the new logic, so the mutant score
  says nothing of it; the RTL copies above stand in.
- The variants of the RTL were run once, outside make, and are not kept.
