Halong-TCU plan
===============

Halong-TCU is the translation control unit of the SoC's I/O MMU, one copy
for each I/O cluster. It takes the requests that missed in the TBUs of its
cluster, walks the stream table, the context descriptors and the two-stage
page tables in memory, and returns the physical address with its
attributes. Twelve walkers share three caches and one lookup pipeline. The
block is built flat in ASAP7 for 900 MHz at the slow corner. The formats,
registers and ordering seen at the ports are given in the Halong-TCU
interface specification, and this note does not repeat them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Unit
     - Function
     - Cells, planned
   * - tcu_walker (NUM_WALKERS)
     - One walk, from stream entry to stage-2 output, with its faults
     - 8 x 2,600
   * - tcu_lookup
     - Lookup pipeline of new requests, cache sweep, invalidation tracking,
       sync epoch
     - 4,000
   * - tcu_cfg_cache, tcu_walk_cache,
       tcu_s2_cache
     - Tag compare, way select, fill, scan and the port arbiter of each cache
     - 5,000
   * - tcu_cmdq
     - Command fetch and decode, scope, sync
     - 4,000
   * - tcu_axi_rd
     - AR arbiter, R return to walkers and commands
     - 1,500
   * - tcu_ingress, tcu_egress
     - Port registers, response queue
     - 3,000
   * - tcu_regs, tcu_ahb_bridge
     - Registers on core_clk, AHB-Lite on fab_clk
     - 3,500
   * - tcu_tap, tcu_sib, tcu_tdr,
       tcu_mbist
     - 1149.1 TAP, IJTAG network, March C- BIST
     - 4,500
   * - wrappers
     - SRAM, clock gate, synchronizer
     - 500

The planned sum is about 47,000 cells with eight walkers. NUM_WALKERS may
be set from 6 to 12, and the walkers are the only part that grows with it.
The run record "Walker sizing" gives about 2,400 to 2,650 logic cells and
476 flip-flops for each walker, and a block below the planned 50,000 cells
at every count. We therefore set NUM_WALKERS to 12, the accepted count
nearest the planned size: 45,090 logic cells as synthesized in run
place-2.

Walk and lookup pipeline
------------------------

A walk reads the stream entry, translates the descriptor's IPA by stage 2,
reads the descriptor, and then walks stage 1 over four levels with a 4 KB
granule. Every stage-1 table address and the final output IPA are
translated by stage 2 over up to four levels. The pipeline probes the
configuration cache, then the walk cache, then the stage-2 cache. Each
cache has its own port arbiter beside its macros, so a walker step, a fill
or a scan enters at the cache that it needs.

A request that hits every cache above the leaf follows a fixed schedule,
counted in core_clk edges from its port register:

====  ======================================================================
edge  action
====  ======================================================================
0     request captured in the TBU port register at the west edge
1     walker allocated, stream entry read
2     stream entry hit registered, descriptor read
3     descriptor hit registered, walk cache read for the level-2 entry
4     walk cache hit registered
5     stage-2 cache read for the leaf table's IPA
6     leaf table PA registered
7     AR register at the east edge, axi_arvalid high
====  ======================================================================

The schedule holds for every request, not only a lone one, because of two
rules:

- tbu_req_ready is high only when a walker is reserved for the next
  request and the configuration slots of its edges 1 and 2 are free. A
  walker is reserved when it is free, or when the compare of its last
  stage-2 lookup hits and its response will be granted on the next edge.
  A request captured one cycle earlier still needs edge 2, so at most one
  request is accepted every two cycles and none waits behind the port
  register.
- New requests have priority at every cache port. Walker steps, fills and
  scans take the slots that new requests leave. At the walk cache and the
  stage-2 cache, walker steps are taken round-robin among the walkers, and
  the stage-2 lookup made on stage-1 read data goes ahead unless the
  previous lookup was such a lookup and a registered one waits.

The issue latency is therefore 7 cycles against the required 8, a margin of
one cycle. The second rule lets new requests starve the configuration port,
so each cache counts the cycles in which a fill or a scan has waited. After
16 such cycles tbu_req_ready is held low until the waiting access has had
its slot. Requests already accepted keep their schedule.

Walker occupancy
~~~~~~~~~~~~~~~~

With 64 cycles of memory latency and one table read per walk, a walker is
busy as follows.

========================================================  ======
part of the walk                                          cycles
========================================================  ======
allocation (edge 1) to AR register (edge 7)               6
memory latency after the AR handshake                     64
stage-2 lookup of the output IPA from the R pins, hit     1
response, granted on the next edge                        1
busy in all                                               72
reallocation, two edges after the hit                     2
========================================================  ======

The hit raises tbu_req_ready, and the request that it lets in launches
two edges later, so a walker completes a walk every 74 cycles. Eight
walkers, the count that the limit was set for, give one walk every 74 /
8 = 9.25 cycles against the required 9.5, and the twelve that we build
give 74 / 12 = 6.2 cycles. With six walkers the figure would be 12.3
cycles. At twelve walkers the request port, which takes one request
every two cycles, is still not the bound. The configuration port carries
two new-request slots for each walk, about 32% of its slots in this
workload.

The figures are for a stage-1 leaf of a 4 KB page. A 2 MB block's output
address mixes the VA into its set, so its lookup waits for a registered
slot, and with the walk cache's extra step such walks take 82 cycles.

Caches and the read cycle
-------------------------

=============  ====  ====================  =====================  ==============================================
cache          ways  data macro per way    tag                    entry
=============  ====  ====================  =====================  ==============================================
configuration  2     fakeram_256x128       fakeram7_256x34 per    stream entry by stream ID, or context
                                           way                    descriptor by stream and substream ID
walk           4     fakeram_256x128       in the data word       stage-1 table entry of level 0, 1 or 2 with
                                                                  the next table's IPA, tagged by level, VA
                                                                  bits, ASID, stream ID and S1TTB
stage 2        2     fakeram_256x128       in the data word       stage-2 translation of a 4 KB IPA page, with
                                                                  its leaf level, tagged by IPA, VMID and S2TTB
=============  ====  ====================  =====================  ==============================================

Every macro is single-ported and does one access per cycle, and valid bits
live in the tag words. The walk cache's 128-bit word holds valid, level,
VA prefix, ASID, stream ID (bits 38 to 53), S1TTB and the next table's
IPA, which leaves no room for a 36-bit S2TTB. The stream ID stands for it,
because a stream reads all its stage-1 tables through its own stage-2
tables. The walk cache indexes each level by that level's own VA bits
(VA[47:39], VA[47:30] and VA[47:21]), so the entries of one VA lie in up
to three sets. Two walkers can fill one entry into two ways, so a
lookup takes the lowest hitting way and an invalidation clears every
matching way.

A read and its tag compare take one cycle. There is no address register in
front of a macro. The port arbiter drives the address and enable pins from
the previous stage's register through the index logic, the macro's own
input latch holds the address, and the hit, the way and the selected entry
are registered at the end of the cycle. The stage-2 lookup on a stage-1
table or page descriptor takes its set from the AXI4 R pins instead, so
the macros latch it on the edge that loads the R register, and the hit is
known while the walker decodes the registered beat. The read cycle at the slow corner
is budgeted as follows.

====================================================================  ======
item                                                                  ps
====================================================================  ======
core_clk period                                                       1,111
setup uncertainty                                                     -30
macro clock to output, 218 ps typical with a 10% derate               -240
setup of the capturing flop (DFFHQNx1, LVT, SS)                       -20
5% OCV on the rest of the path                                        -40
left for tag compare, way select and wires                            about 780
budgeted for logic, the rest kept for skew in the channel             700
====================================================================  ======

The derate covers the macro view, which exists only at the typical corner,
so every read-cycle figure is an estimate until the macros have slow-corner
views. The macros are clocked at least 35 ps ahead of the registers that
drive them at FF (about 60 ps at SS). That lead covers most of the
macro's 50 ps hold time without hold buffers, and it adds the same amount
to the read cycle. It is paid on the address side, where a path from the
previous register (about 70 ps clock to output) through the index logic
must meet the 50 ps setup 60 ps early, which still leaves about 850 ps.

Invalidation and sync
---------------------

Commands are fetched from the queue in memory and run one at a time.

- An invalidation first arms its scope. In the first cycle every walker,
  lookup in flight and pending fill that matches is marked, so that it
  fills nothing more. Its result is still returned.
- While the scope is armed, a cache hit that matches it counts as a miss,
  so no walk uses an entry that the scan has not reached yet.
- The scan reads each affected set and clears the matching ways. An
  address invalidation of a VA reads the three level sets of the walk
  cache. An invalidation by IPA scans all 256 stage-2 sets, because a
  stage-2 block of 2 MB or 1 GB is cached as 4 KB pages in many sets. The
  other kinds scan all 256 sets of their caches, and INV_STREAM those of
  the walk cache as well.
- Every comparison with the scope (armed hits, marks and the scan) is made
  at the size that the entry covers: its level for the walk cache and its
  leaf size for the stage-2 cache.
- A SYNC flips a one-bit epoch. It completes once every earlier command has
  completed and nothing of the old epoch remains in a walker, the ingress
  port register, the egress pipeline register, the response queue or the
  TBU response port register. The port register counts until
  tbu_rsp_valid and tbu_rsp_ready are both high on an edge.

Clocks and modes
----------------

=============  ========  ======================  ========================================
clock          period    uncertainty setup/hold  domain
=============  ========  ======================  ========================================
core_clk       1.111 ns  30 / 8 ps               walkers, pipeline, caches, AXI4,
                                                 registers
fab_clk        2.0 ns    60 / 8 ps               AHB-Lite, fabric half of the register
                                                 bridge, irq
tap_tck        20 ns     30 / 8 ps               TAP, IJTAG network, scan configuration
scan_clk_0..3  5.0 ns    30 / 8 ps               one stagger group each, rising edges at
                                                 0, 1.25, 2.5 and 3.75 ns
=============  ========  ======================  ========================================

The three functional clocks are asynchronous to each other. Crossings use
two-flop synchronizers or a request and acknowledge handshake with data
held stable, and each is bounded by a maximum delay of 1.1 ns.

In func mode test_mode and scan_en are 0. In shift mode both are 1, each
scanned flop runs on the scan clock of its group through a clock
multiplexer, and the macros are held idle with chip enable low. tap_tck is
defined in both modes, because the TAP, its network and test_mode are off
the chains and must hold the configuration while the chains shift. While
test_mode is 1 the functional outputs tbu_req_ready, tbu_rsp_valid,
axi_arvalid, axi_rready and irq are held at 0, each gated after its port
register. To leave test mode, core_rst_n and fab_rst_n are asserted before
test_mode is cleared, so that the clock multiplexers switch while both
domains are in reset.

Resets
------

core_rst_n is also the AXI4 ARESETn and the reset of the TBU channels.
fab_rst_n is HRESETn. The SoC asserts both asynchronously and releases them
on an edge of their own clock, so we time them as synchronous inputs and
their logic uses synchronous resets. ASAP7's scan flops have no
asynchronous reset, so the clocks must run during reset. The core retimes
core_rst_n through two register stages for fan-out. tap_trst_n is
asynchronous, as 1149.1 requires, and clears the TAP-domain flops, which
are asynchronous-reset cells off the scan chains, with no tap_tck edge.
Its release is timed as recovery and removal against tap_tck.

A reset of one domain alone does this:

===========  =====================================================================
reset        effect
===========  =====================================================================
core_rst_n   Walkers, pipeline, command queue and registers return to their reset
             values. axi_arvalid, axi_rready, tbu_rsp_valid and tbu_req_ready are
             low in reset. After the release the caches are swept invalid in 256
             cycles and tbu_req_ready stays low until the sweep ends. AHB accesses
             whose address phase comes while the core is in reset end with ERROR.
             Reads outstanding at the reset are forgotten, so the interconnect
             port is reset with the block.
fab_rst_n    Only the AHB-Lite interface and the fabric half of the bridge are
             reset. Translation goes on. A transfer in flight across the bridge is
             dropped and the core half returns to idle. An address phase on the
             first fab_clk edge after the release is taken.
tap_trst_n   The TAP, the IJTAG network and the scan configuration are cleared, so
             test_mode is 0. A running BIST stops, the macros return to the
             functional path and the caches are swept.
===========  =====================================================================

Port budgets
------------

The external delays are set by the SoC. What is left inside is the clock
period less the external delay and the setup uncertainty.

============================  =========  ========  ===========  ================================
interface                     clock      external  left inside  use inside
============================  =========  ========  ===========  ================================
TBU request and response      core_clk   720 ps    361 ps       pin to port register and back
                                                                only, so both port registers sit
                                                                at the west edge
AXI4 read channels            core_clk   500 ps    581 ps       AR and R registers at the east
                                                                edge
AHB-Lite and irq              fab_clk    1.0 ns    940 ps       address phase registered, irq
                                                                from a register
TAP                           tap_tck    8 ns      2 ns         tap_tdo launched on the falling
                                                                edge, 10 ns less 8 ns
scan_in, scan_out, scan_en    scan_clk   2.0 ns    2.97 ns      chain ends and the scan_en tree
============================  =========  ========  ===========  ================================

The TBU budget is tight because the TBUs sit across the die behind
interconnect repeaters. Every port register of one interface is held
within 30 ps of the interface's mean clock arrival.

Margins for integration
-----------------------

The SoC times its four copies of the block flat, with the block's netlist
and parasitics inside its own. Integration expects flat timing to read hold
inside the block 4 to 6 ps worse than the block alone, because the top's
extraction and clock arrival at the block's clock ports differ from the
block's own. That figure was seen on other blocks in this kit and was not
measured on this one. We keep margins in the block for that, on top of the
specification's uncertainties, which the top applies again.

- Hold: 10 ps at FF in both modes, after extraction: the 6 ps of the worst
  flat reading, and 4 ps for the difference between the flow's extraction
  and the top's. The top's skew between the block's clock ports does not
  reach this margin. Each functional clock enters through one port, and the
  crossings between them are bounded by maximum delay with no hold check.
  In shift mode no chain spans two scan clocks, and the functional paths
  between stagger groups launch and capture a quarter period apart: their
  least hold slack at FF is 1,257 ps (scan_clk_1 to scan_clk_0, run
  route-8), so the skew between the scan clock ports that the tester and
  the top allow eats into that and not into the 10 ps.
- Setup: 20 ps at SS with 5% OCV: the same 6 ps, and 14 ps for the macros,
  whose clock-to-output comes from a typical-only view with a 10% derate.
- The flow's repair stages, after the clock tree and at global routing,
  work to 12 ps of hold and 10 ps of setup on estimated wires. After
  detailed routing a few hold endpoints read up to 3 ps lower on extracted
  wires. The ECO stage then puts one buffer in front of each endpoint under
  11 ps (10 ps and 1 ps for the difference between the flow's extraction
  and sign-off's), and leaves setup alone unless it falls under 20 ps.
- Hold buffers stay under the specification's 8% of cell area.

Floorplan
---------

The outline is a 3:2 rectangle, fixed at RTL freeze. Its core is sized for
a starting utilization of 54%, counted as the cell area of the synthesized
netlist plus the macro area, over the core area.

- Macro area: eight 256x128 macros of 16.72 x 84.0 um (1,404.5 um2) and two
  256x34 macros of 8.93 x 42.0 um (375.1 um2) give 11,986.0 um2.
- Cell area: 6,541.6 um2 of standard cells in the synthesized netlist of
  run place-2 (NUM_WALKERS = 12, LVT).
- Core area: (6,541.6 + 11,986.0) / 0.54 = 34,310 um2. At 3:2 that is
  226.9 x 151.2 um. The stage rounds to rows and tracks and took
  225.288 x 152.280 um (34,306.9 um2, 54.01%).
- Die: the core plus margins of whole rows at the top and bottom (2.16 um)
  and 4.806 um at the sides, 234.9 x 156.6 um, exactly 3:2.
- The run "Floorplan and power grid sizing" made the first outline from an
  eight-walker netlist (5,021.1 um2 of cells, 225.18 x 150.12 um die).

The outline was frozen with the RTL. From then on the die and the core are
settings of the flow (``DIE_AREA`` and ``CORE_AREA``), which the floorplan
stage places as given, reporting the utilization that the netlist gives in
them. The floorplan check fails when the die or the core differ from the
frozen figures, so a later netlist change (spare cells, an ECO, a synthesis
setting) can no longer move the outline.

The ten macros stand in one band along the north edge, in lookup order from
west to east: the two tag macros stacked two high, the configuration data
pair, the two walk cache pairs and the stage-2 pair. In each pair the west
macro is mirrored, so that both pin edges face a shared channel. A channel
holds the pair's read registers, tag compares and way select, and it is
10.8 um wide (at least the 10 um that we set, rounded to the strap pitch).
With 1.0 um row halos its rows are 8.7 um wide and get well taps placed by
script. Below the band a strip about 60 um high holds the lookup stages
under their caches. The west margin holds the TBU port registers. The east
margin and the east end of the strip hold the walkers, the AXI4 port
registers, the AR arbiter and the command processor. The response crosses
back from east to west through one pipeline register in the strip, and read
data and the invalidation scope reach the fill paths through the channels.

=====  ==========================================================
edge   pins
=====  ==========================================================
west   tbu_req_*, tbu_rsp_*
east   axi_*
south  ahb_*, irq, tap_*, scan_*, and near the middle core_clk,
       core_rst_n, fab_clk, fab_rst_n
north  none, the macro band
=====  ==========================================================

Signals are routed on M2 to M7. M8 and M9 carry power only.

Power and IR drop
-----------------

The grid uses M1 and M2 rails, M5, M6 and M7 straps, and wide M8 and M9
straps fed from bumps on a 50 um array, VDD and VSS in a checkerboard. The
static drop must stay within 3% of the supply at 1.25 times the power of
two workloads, the peak walk workload and full-rate shift with random
fill. The drop is linear in the current, so the limit is 3% / 1.25 = 2.4%
at each workload's own power, 16.8 mV of the 0.70 V supply that the IR
runs use.

- Walk workload, first estimate 75 mW: 8 x 4.5 mW for the active 256x128
  macros, 2 x 1.5 mW for the 256x34 macros and 36 mW in the cells. That is
  about 2.4 W/mm2 over the core and 3.2 W/mm2 over the macros themselves.
- Shift: 0.1 mW for each idle macro, 1.0 mW in all, with the cells at
  full-rate shift.

The run "Floorplan and power grid sizing" set the strap widths and pitches
with these powers. It measured 0.98% (VDD) and 0.85% (VSS) on the
floorplan with the bump array centred, at most 2.01% with the array off
centre, and at most 1.74% after a global placement. These figures rest on the abstract SRAM views and are
estimates. The shift case is not run yet.

Scan and BIST
-------------

Scan is full, with clock gating, over 16 chains. The scan stage swaps the
flops after the floorplan, divides them after global placement into four
stagger groups of equal count, and stitches four chains of equal length in
each group in placement order. A group is a contiguous region about a
quarter of the die wide, whose boundaries follow the seams between macro
pairs, so a macro and the registers that drive it are in one group. A clock
gate and its flops belong to one group, and a gate whose fan-out crosses a
boundary is cloned. One clock multiplexer for each group and domain selects
scan_clk_g while test_mode is 1. Clock gates take scan_en as their test
enable. ASAP7's scan flop has only an inverted output, so the chains
invert.

With 7,124 flops at the first synthesis a chain holds about 445 flops, and
a load takes 2.2 us at 200 MHz. The four groups shift a quarter period
apart, so at most a quarter of the flops switch on any edge. The stagger
makes hold in shift mode at FF a closure item, and chains must balance
within 1%.

The TAP has IDCODE, IJTAG and BYPASS. IJTAG puts two SIBs between tap_tdi
and tap_tdo, one for the scan configuration (test_mode) and one for the
memory BIST with one data register for each cache. The BIST runs March C-
on core_clk over any chosen set of the ten macros in parallel. Its 10 x 256
= 2,560 accesses take 3,584 cycles, because each read of the four middle
elements is followed by a compare cycle. It then sweeps the caches in 256
cycles and reports done and a fail bit for each macro, 3,850 cycles from
start to done. It waits until the core and the command queue are
idle and holds tbu_req_ready low while it runs. Start and status cross
between tap_tck and core_clk by handshake. The status crossing relies on
the fail bits being stable while the synchronized done is 1, and a core
reset leaves done and the fail bits of a finished test as they are. The
register layouts are in the Halong-TCU interface specification, section
"Test access".

Spare cells
-----------

A fix after tape-out should cost metal masks only, so the base layers
carry spare cells in clusters. We put them where fixes are likely to land:
the lookup stages in the strip under the caches, the walkers, AR arbiter
and command processor in the east margin, and the port registers at the
west and east edges, where a late change of the SoC's interface timing
would be mended by a register or a gate beside the port.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Cell
     - Strip cluster
     - Port cluster
     - Use
   * - SDFHx1
     - 2
     - 8
     - A register or a retiming stage. The scan flop of the design, so a
       later test insertion can stitch it.
   * - NAND2x1, NOR2x1
     - 8 each
     - 4 each
     - Any small function, with the inverters
   * - INVx2
     - 8
     - 4
     - Polarity, the select of a multiplexer
   * - BUFx2
     - 4
     - 2
     - A hold or repeater fix
   * - AO22x1
     - 4
     - 2
     - A 2:1 multiplexer with a spare inverter on its select, because the
       kit has no multiplexer cell
   * - ICGx1
     - 1
     - 0
     - A clock gate for a register bank
   * - TIELOx1
     - 1
     - 1
     - Holds every input of the cluster low

A strip cluster is 36 cells and 3.72 um2, a port cluster 25 cells and
4.30 um2, ties included. The count follows from the floorplan:

- The strip below the band halo is 225.3 x 65.5 um. A grid of about 20 um
  pitch gives 11 x 3 = 33 clusters, so every cell of the strip is within
  about 20 um of one.
- The east margin above the strip is 25.4 x 86.8 um, which the same pitch
  divides into 4 clusters.
- The port registers of each interface (the registers that the TBU and
  AXI4 ports reach or are driven from) are counted in tiles of 25 um. A
  tile with 16 or more of them gets a port cluster, which gives 7 for the
  TBU and 7 for AXI4 in the current placement. Six TBU clusters lie along
  the west edge and six AXI4 clusters along the east edge. One of each
  lands in the strip, where registers that a port reaches through logic
  gather.

That is 51 clusters, 1,682 cells and 197.8 um2, or 2.3% of the routed cell
area without spares, fill and taps. We aim for 2% to 3% of that area, and
the spare check holds the layout to this range.

The stage after scan stitching makes the clusters. Each cluster goes to
the emptiest bin, 16 rows square, of the nine around its grid point or
around the median of its port registers. Detailed placement then legalizes
it with the rest. Bins that touch a macro or its halo take no cluster, so
the channels between macro pairs have no spares.

Inputs and clocks:

- Every input of a cluster is on the cluster's own low tie. The tie and its
  net are dont_touch, so the tie repair of detailed placement, which gives
  every other tie load a tie of its own, leaves them whole.
- The spare flops' D, SI and SE are on the tie, so they are on no scan
  chain and capture 0 in both modes.
- The spare flops' clock pin is on the functional group clock of the
  nearest scan flop, after the group clock multiplexer (core_clk_group0
  to 3). The tree builder then balances them like any register, so a fix
  that takes one gets a clock leaf within the tree's skew, which a
  metal-only change could not build. A clock pin tied low would also make
  an unclocked register, which the timer's setup check reports and
  sign-off's constrained check refuses. The cost is 186 more clock sinks,
  2% of the tree's 9,234.
- The spare gates, clock gates and ties are dont_touch, so repair and the
  tree builder leave them. The spare flops are not, because the tree
  builder must move their clock pins to its leaves and stops at a
  dont_touch flop. They lie on no timing path, since D is constant and QN
  is open, so repair has no reason to touch them.
- The spare clock gates have their clock pin tied low like their other
  inputs. A fix that uses one moves its clock pin to a leaf anyway.

Every spare is named ``spare_<cluster>_<cell>_<n>``, each tie
``spare_<cluster>_tie`` and its net ``spare_<cluster>_low``, because a
written netlist can't hold a cell and a net of one name. The clusters are ``strip_<row>_<column>``,
``east_<row>_0``, ``tbu_<n>`` and ``axi_<n>``. The layout figures count the
spares apart:

- The SLVT share counts the logic cells without spares and lists the
  spares on a line of their own.
- The hold-buffer share leaves the spares out of both the buffers and the
  cell area that it divides by, so a spare buffer is never a hold buffer.
- Utilization keeps its starting figure, the synthesized cells and macros
  over the core, which sized the outline at the freeze. The layout figure
  leaves the spares out, and they are shown as their own share of the core.
- The floorplan check counts the scan flops without the spares on the
  chains, and fails if a spare flop is on one.

A spare that a fix takes into use is listed as used for the spare check,
which otherwise fails on a spare whose output drives a net. A spare
register takes the name of the RTL's register, by which equivalence pairs
the registers.

ECO 1: walk cache disable
-------------------------

Interface version 0x11 (see the specification, "Interface versions") is
made on the routed layout of release 1.0 as a metal-only change. Every
cell keeps its master, place and orientation. The change takes 13 spare
cells from three clusters and reconnects nets on M1 to M5. The spare
register is renamed to the RTL's register, and the 12 spare gates keep
their names. The RTL change is a patch to release 1.0's
sources, and its synthesis is the reference for equivalence.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Function
     - Netlist point
     - Spares
   * - WALK_CACHE_DIS
     - A spare SDFHx1 in the strip cluster beside the register file,
       renamed to the RTL's register u_regs.cfg_walk_cache_dis. It is on
       group 0's clock leaf, as are the CR registers.
     - SDFHx1
   * - Load of the bit
     - D = AO22(CR enable, rst_n and wdata_q[2], bit, not CR enable). The
       enable and its complement are taken from the load AO32 of
       cfg_enable, and rst_n from the AND2 that gates cmdq_en's data.
     - AO22, NOR2, two INVx2
   * - CR[2] read-back
     - An AO22 ORs (CR decode and bit) into the read value at A1 of
       rdata_q[2]'s load AO32, behind the AO32's reset and enable terms.
     - AO22
   * - IDR[8]
     - An AO22 ORs the IDR decode into A1 of rdata_q[8]'s load AO32. The
       decode is the address-only term that the read value of rdata_q[2]
       already has, since IDR[2] is a constant 1.
     - AO22
   * - Walk cache
     - rsp_hit's D is ANDed with NAND(key_valid_q, bit). A lookup's hit is
       cleared, and a held value stays as it is.
     - two NAND2, INVx2
   * - IDCODE[31:28]
     - Capture is NOR(hold, shift) of the IDCODE register. Bit 28 captures
       NOR(its load term, capture) and bit 29 its D or capture.
     - two NOR2, AO22
   * - Scan
     - The register joins chain 2 of group 0 between u_cmdq.burst_q[0] and
       u_regs.cmdq_base[10], both on its clock leaf. Chain 2 holds 572
       flops and the others 571. SDFHx1 has only QN, so chain 2 now has an
       even number of inverting stages and no longer inverts, and its
       patterns are made again from the ECO netlist.
     - none

The points were chosen as follows:

- Each change sits on the D side of the register that the RTL changes, in
  the same cycle, so equivalence is proved register by register and no
  pipeline stage is added.
- The register sits beside the register file, where its load, read-back
  and hold loop lie, so a single net crosses the die: the bit to the walk
  cache gate, about 110 um.
- The walk cache gate acts at rsp_hit's D and not on the way-hit tree. The
  key_valid_q pins of rsp_hit's AO332 lie on a net routed up to M7, and
  changing them would have changed M6 and M7. The gate adds a NAND2, an
  inverter and about 45 um of wire to the hit path, which had 109 ps of
  setup slack at SS in route-10's sign-off extraction.
- Every net that the change reconnects was routed no higher than M5 in
  route-10, and the new routes are held to M2 to M5, so M6 to M9 and V5 to
  V8 keep every shape. The table below gives each tapped net's top layer.
  key_valid_q is taken from its buffered copy beside the other response
  registers, which lies on M1 to M3, and not from the AO332's own net.
- Synthesis folded the IDCODE constant into each bit's load gate, so there
  is no tie to move. Bits 28 and 29 are mended with gates on the capture
  term, and the inverter that fed bit 28 is left without a load.

The changed nets are routed in a scratch session of the router that holds
every other wire as a fixed shape, so nothing else moves. Nets on the
other pins of a changed cell, or of a cell beside it in its row, are routed
again as well, within M2 to M5. With their wires held, the router found no
way into two adjacent pins of a new gate without end-of-line spacing
markers. The routes are then spliced into the DEF of route-10.

The block's pins, abstract, clocks and port timing do not change. The top
takes the new GDS, netlist, parasitics and timing models, the new chain
description and the new IDCODE, and its LVS and flat timing are run again
on them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Tapped net in route-10
     - Top layer
     - Function
   * - enable and its complement of the CR bank
     - M4
     - load of the bit
   * - rst_n into cmdq_en's data gate
     - M5
     - load of the bit
   * - wdata_q[2] (QN)
     - M4
     - load of the bit
   * - CR and IDR address decodes
     - M4
     - read-back and IDR[8]
   * - read values of rdata_q[2] and rdata_q[8]
     - M5
     - read-back and IDR[8]
   * - buffered key_valid_q
     - M3
     - walk cache gate
   * - AO332 output at rsp_hit's D
     - M5
     - walk cache gate
   * - IDCODE hold, shift and load terms
     - M4
     - IDCODE[29:28]
   * - scan link and scan enable
     - M5
     - scan
   * - the three clusters' low ties
     - M4
     - spare inputs

1 GHz speed grade
-----------------

The 1 GHz grade is release 1.1 at a shorter clock. Release 1.1's RTL,
unchanged, is synthesized and laid out again in release 1.0's outline, and
core_clk runs at 1.0 ns instead of 1.111 ns. The specification's limits for
the grade change only what follows from the clock:

- core_clk at 1.0 ns, with the same uncertainty (30 ps setup, 8 ps hold)
  and 5% OCV;
- 650 ps of input and output delay at the TBU channels and 450 ps at AXI4,
  65% and 45% of the period as 720 and 500 ps are of 1.111 ns;
- 1.0 ns for crossings and asynchronous inputs;
- 5.0 mW for each active 256x128 macro and 1.67 mW for each active 256x34
  macro in the IR analysis, the 900 MHz figures scaled with the read rate.

These stay as in releases 1.0 and 1.1:

- The die, the core, the pins and their order, the well taps, the power
  grid and the bump feed points. The floorplan check holds the outline, and
  the grade's abstract must equal release 1.0's LEF pin by pin, as ECO 1's
  did.
- IDCODE 0x24A10001 and IDR version 0x11. Both grades are the same logic,
  so no register tells them apart. The tester knows the grade from the
  part's marking and runs that grade's test program.
- fab_clk, the TAP and scan clocks, the margins for integration, the macro
  clock advance, the port skew limit and the spare cells.

Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~

A path inside the block loses the whole 111 ps of the period. A port path
loses 111 ps less the cut in external delay, 111 - (720 - 650) = 41 ps at
the TBU channels and 111 - (500 - 450) = 61 ps at AXI4. A crossing loses
the 100 ps of its bound. core_rst_n keeps the TBU budget, 650 ps.

====================  ======================  ======================  ====
path                  900 MHz (ps)            1 GHz (ps)              loss
====================  ======================  ======================  ====
register to register  1,111 - 30 = 1,081      1,000 - 30 = 970        111
TBU, left inside      1,111 - 720 - 30 = 361  1,000 - 650 - 30 = 320  41
AXI4, left inside     1,111 - 500 - 30 = 581  1,000 - 450 - 30 = 520  61
crossing bound        1,100                   1,000                   100
====================  ======================  ======================  ====

Each class below is given at its worst path, in ps at SS with 5% OCV. The
900 MHz figures come from signoff-8's slack tables of release 1.1, func
mode, which hold the worst path of each endpoint. Release 1.0's level of
the same run, on route-10, reads within 0.7 ps of them (see "Closure for
hand-off", section "Worst paths"), apart from the walk cache hit. That path
read +122.0 ps on route-10 in signoff-8, before ECO 1's gate, against the
109 ps that "ECO 1: walk cache disable" took, and we count from the
smaller. The crossing is the worst of the path-delay
group in signoff-8's setup report (tap_tck to the BIST enables). No
endpoint has a read from a macro as its worst path, so that figure comes
from a timing query, run once for this note, on signoff-8's routed
database with its SS parasitics and constraints.

======================================================  ================  ====  ==============
class, worst path                                       900 MHz           loss  1 GHz, no fix
======================================================  ================  ====  ==============
tbu_rsp_ready to the 80 egress payload registers        +35.7             41    -5.3
TBU outputs, tbu_req_ready and tbu_rsp_payload          +83.6, +113.1     41    +42.6, +72.1
tbu_req_payload to the ingress port registers           +101.6            41    +60.6
axi_arready to the AR register                          +135.0            61    +74.0
AXI4 outputs (axi_arqos)                                +171.2            61    +110.2
walkers' stage-2 address register (s2_ipa_q)            +81.0             111   -30.0
stage-2 cache address pins (estimate)                   +107.9            111   -3.1
SRAM read and tag compare from the macros (estimate)    +268.4            111   +157.4
walk cache hit from its key, through ECO 1's gate       +70.7             111   -40.3
ingress ready register (ready_q)                        +91.8             111   -19.2
walk cache output, egress pipeline, AR address          +113.9 to +122.5  111   +2.9 to +11.5
crossings and asynchronous inputs                       +739.2            100   +639.2
hold at FF, func and shift                              +10.9             0     +10.9
======================================================  ================  ====  ==============

Taken on release 1.1's layout, 26 of signoff-8's 20,017 setup endpoints
would fail at 1.0 ns, 140 would be under the 20 ps goal and 373 under
40 ps. Hold does not depend on the period as such, but every cell that
repair swaps to SLVT or sizes up shortens the short paths through it too,
so hold is read again after each repair.

Winning it back
~~~~~~~~~~~~~~~

Synthesis runs the same script on the grade's func constraints (core_clk at
1,000 ps, the port delays above, 1,000 ps on every crossing bound). We count
no gain from it in the figures below, although the stage-2 address register
depends on it most. Its worst path is a ripple carry of twelve full adders
and seven OR stages, all SLVT already. Whether synthesis at 1.0 ns takes a
faster carry there is the first thing we read in its netlist.

The layout's timing repair swaps cells on setup-critical paths to SLVT,
which makes a typical gate about 17% faster at SS (INVx1 23.7 to 20.0 ps,
AO32x1 41.0 to 33.7 ps, at 20 ps slew and 2.9 fF). Much of that lever is
spent. The worst paths of the 373 endpoints under 40 ps hold 2,427 cells,
1,110 of them SLVT already and 915 LVT gates besides the flops. Swapping
all 915 would raise the share from release 1.1's 7.2% (4,286 of 59,561
logic cells, as in release 1.0) to 8.7%. Repair also works on paths that
are not the worst of their endpoint, and on a new netlist, so we expect 9%
to 12%. We plan for at most 15%, far under the specification's 35%, and
would read a higher share as repair doing the work of synthesis.

Placement keeps the port logic at its edge. In release 1.1, 39 of the 80
egress payload registers lie 30 to 142 um in from the west edge, pulled
toward the queue that feeds them, and the worst one is at (132, 8) um. We
do not fence them into the west margin, because the queue side of each
register is a full-period path that would pay for the distance. The gate
copies below are placed by the timing-driven placer beside the registers
that each serves. The AXI4 registers stay in the east margin, which
holds 50 of the 71 AR registers and 105 of the 128 read-data registers now.

The clock tree keeps each macro at least 35 ps ahead of its registers at
FF (41.0 ps least in release 1.1) and the port registers of an interface
within 30 ps of their mean (24.2 ps for the TBU at SS). We keep the lead,
although the read has 157 ps to spare at 1.0 ns (estimate) and the address
pins none, because a smaller lead would call hold buffers onto the address
pins.

The port budgets count from the block's mean clock arrival, and the tree
clocks the registers at the west edge about 50 ps ahead of it. For
tbu_rsp_ready, the one input that is short, each leaf net's share of the
registers that it reaches gets a delay buffer of its own, about 40 ps at
SS. The other TBU port registers keep their clock. Their inputs have a
minimum delay of 0, so a later clock would call hold buffers onto them,
and those buffers would take the setup that the later clock gives. The
delayed registers must still lie within 30 ps of the interface's mean.

tbu_rsp_ready reaches the 80 payload enables through the egress selection
logic. Its first gate, an OA21 at the west edge, drives a chain of seven
inverters (112 ps) that crosses the die to the far registers and ends on 30
loads, ahead of each bit's OA332. The fix named in "Closure for hand-off"
is copies of that first gate, each for a share of the payload bits, placed
beside their registers. In the netlist from synthesis the gate behind
tbu_rsp_ready with the widest net is an inverter after the OA21, which
drives all 322 enable inputs of the payload bits. The flow copies it before
global placement, eight times, each copy for the loads of ten bits in
register order. The copies
are made on the netlist in the layout, with no RTL change, and equivalence,
which pairs the registers, accepts them because no next state changes.

The short classes and what we expect to close them, in ps at SS:

=========================  ======  ================================================  =========
class                      no fix  lever, estimate                                   expected
=========================  ======  ================================================  =========
tbu_rsp_ready              -5.3    eight copies of the enable's inverter save most   +20 or
                                   of the five crossing inverters (82 ps), and its   more
                                   registers' clock comes about 40 ps later, less
                                   the hold buffers that this calls onto the ready
                                   path
stage-2 address register   -30.0   synthesis at 1.0 ns and repair to a 30 ps         to watch
                                   margin, and the enable AO332 to SLVT (6 ps)
stage-2 address pins       -3.1    17% of 311 ps of LVT gates (53 ps)                up to +50
walk cache hit             -40.3   the gate synthesized into the hit logic instead   +16 to
                                   of ECO 1's spares and detour (18 ps, from the     +20, to
                                   109 ps of slack before the ECO), and 15% to 17%   watch
                                   of 244 ps of LVT gates (38 to 41 ps)
=========================  ======  ================================================  =========

The other classes under 20 ps need 9 to 17 ps each, and their worst paths
still carry 3 to 10 LVT gates. The ingress ready register loses the whole
111 ps only if its worst path is register to register, and its figure is
read from the grade's layout. The stage-2 address register and the walk
cache hit are the two to watch, since neither reaches the goal by swapping
alone.

The goals are those of the plan, setup +20 ps at SS with 5% OCV and hold
+10 ps at FF in both modes, with the repair and ECO margins of "Margins for
integration". Hold buffers stay under 8% of cell area (6.10% in release
1.1). A hold buffer on a setup-critical D net now costs a path that has
less to give. The grade therefore repairs setup to 40 ps on placed wires
with ideal clocks, and to 30 ps after the tree and at global route. Hold
repair after the tree and at global route works to 14 ps instead of 12,
because sign-off read the input hold of tap_tdi 2.2 ps under the flow's
own figure on the grade's first layouts.

Power and IR drop at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads power at TT on the workload run, and release 1.1 gave
76.24 mW (signoff-8). It adds the specification's macro power (8 x 4.5 mW
and 2 x 1.5 mW) to the macros' Liberty power, which makes the total an
estimate. Dynamic power scales with the clock by 1.111 / 1.0 = 1.111, and
leakage does not. The scaled macro power is the 43.34 mW of the grade's
limits.

=========================================  ========  ==========
part                                       900 MHz   1 GHz
=========================================  ========  ==========
cells, internal and switching              11.47 mW  12.74 mW
macros, internal and switching (Liberty)   24.35 mW  27.05 mW
macros, the specification's power          39.00 mW  43.33 mW
leakage, cells and macros                  1.42 mW   1.42 mW
leakage of added SLVT cells (15% share)    --        0.05 mW
total (estimate)                           76.24 mW  84.6 mW
=========================================  ========  ==========

The SLVT leakage is taken at TT, the corner of the power run, where typical
cells leak about ten times more as SLVT (INVx1 0.50 and 5.10 nW, AO32x1
1.12 and 11.34 nW, SDFHx1 2.61 and 26.41 nW). In release 1.1's power run
the 4,286 SLVT logic cells leak 12.0 nW each and the 55,275 LVT cells
1.45 nW, so a swap adds about 10.6 nW. A share of 15% (8,934 cells) adds
about 49 uW, and the specification's 35% would add 0.18 mW.

The static drop is linear in the current, so we scale release 1.1's drop
by the power, 84.6 / 76.24 = 1.11. That gives about 1.54% on VDD (10.8 mV)
and 1.03% on VSS at the workload's power, and 1.93% and 1.29% at 1.25
times, against 3%. The worst points lie at the configuration cache's tag
macros, where the macro power carries most of the current, so these figures
are estimates. Shift mode keeps its clocks, but the grade's tree, hold
buffers and SLVT share are new, so its shift drop is measured on its own
layout (release 1.0 read 0.48% and 0.50% at 1.25 times).

What the grade's layout gave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's layout is g1-route-8, and its figures come from the release
run, signoff-12, and the project checks beside it.

=================================  ====================  ====================
figure                             release 1.1           1 GHz grade
=================================  ====================  ====================
setup at SS, func                  +35.7 ps              +31.0 ps
hold at FF, func and shift         +10.9 ps              +12.3 ps
SLVT share of logic cells          7.2%                  15.9%
hold buffers, share of cell area   6.10%                 6.15%
least macro advance at FF          41.0 ps               41.4 ps
port skew (sign-off)               28.4 ps               46.9 ps
power, workload (estimate)         76.24 mW              84.36 mW
leakage                            1.42 mW               1.49 mW
IR drop, VDD / VSS (estimate)      1.39% / 0.93%         1.54% / 1.12%
LEF against release 1.0            the same, pin by pin  the same, pin by pin
=================================  ====================  ====================

The SLVT share came out at 15.9%, over the 9% to 12% that we expected and
just over the 15% that we planned for, because the grade's repair works to
30 and 40 ps where release 1.0's worked to 10. It stays under the
specification's 35%. Sign-off's port skew is larger than release 1.1's
because tbu_rsp_ready's registers are clocked later on purpose, and each
interface's registers stay within 30 ps of their own mean (22.5 ps for the
TBU at SS).

Compact derivative
------------------

The compact derivative is release 2.0's logic in a smaller outline, for an
SoC die that carries four of these blocks and wants the area back. It is
release 1.1's RTL at core_clk 1.0 ns, synthesized as the 1 GHz grade is,
with the grade's clocks, modes, budgets and limits unchanged. What is new
is the outline, the floorplan, the pin positions, the bump map and so the
abstract. The pins keep release 2.0's sides and order along shorter edges.
Releases 1.0, 1.1 and 2.0 stay as they are.

Outline
~~~~~~~

The die may cover at most 31,300 um2, 15% under release 2.0's 36,785 um2,
with a width to height ratio between 1:1 and 3:2. We count utilization as
release 1.0 did, synthesized cells and macros over the core. The grade's
synthesis gives 6,562 um2 of cells and the ten macros 11,990 um2, so 64%
asks for a core of 28,990 um2. The core keeps release 1.0's margins, 4.806
um at each side and 2.160 um at the bottom and top, so the die is 9.612 um
wider and 4.320 um taller than its core.

The band of macros sets the shape. It is 186.3 um wide with 10.8 um
channels and 85.3 um tall, and it fits in one row along the north edge
only where the core is about 196 um wide, a ratio of 1.36 or more. Two
rows of 84 um macros need a core at least 172 um tall, which at 31,300 um2
leaves a die 176 um wide with no strip between the rows, and macros along
the west or east edge would stand between the ports and the logic that
serves them. We therefore keep one band, in lookup order from west to east,
and let the outline trade the strip's height against the band's margins
and channels.

Routing estimate
~~~~~~~~~~~~~~~~

Release 2.0's global route (g1-route-8) is short of horizontal tracks only.
1,271 of its 1,283 congested gcells are horizontal, and all of them lie in
the strip under the walk and stage-2 caches, where the east-west traffic
between the TBU ports, the lookup stages, the walkers and AXI4 passes. We
counted the routed wires that cross cut lines of that layout with
``scripts/routing_demand.py`` (signoff-12's layout, the script's own run):

- At the worst vertical cut under the band, 2,268 wires cross the 67.0 um
  strip on M2, M4 and M6, 52.7% of its 4,301 tracks, with M4 at 71% and M6
  at 62%.
- The busiest channel carries 156 wires on M3 and 124 on M5 across the
  band's bottom edge, 52% and 55% of its tracks at 10.8 um.
- The margins beside the band use 13% (west) and 21% (east) of their
  vertical tracks.

With the same arrangement the same wires cross each cut, so a cut's use
scales with the inverse of its length. That gave three outlines to try,
all at about 31,300 um2 and 64%:

================================  ==================  ==================  ==================
outline                           A                   B                   C
================================  ==================  ==================  ==================
die (um)                          214.596 x 145.800   208.440 x 150.120   199.854 x 156.600
die area (um2), ratio             31,288, 1.47        31,291, 1.39        31,297, 1.28
core (um)                         204.984 x 141.480   198.828 x 145.800   190.242 x 152.280
channels                          10.8 um             10.8 um             8.1 um
margins beside the band, W / E    6.5 / 12.2 um       4.4 / 8.2 um        5.1 / 9.6 um
strip under the band              56.2 um             60.5 um             67.0 um
estimated strip use (M4)          62.8% (85%)         58.3% (79%)         52.7% (71%)
estimated worst channel           55%                 55%                 73% (M5)
================================  ==================  ==================  ==================

A keeps release 2.0's channels and gives up strip height, C keeps the
strip and narrows the channels to 8.1 um, and B lies between. Outlines
squarer than C leave margins too narrow for the TBU and AXI4 port
registers beside the band, and A is nearly the 3:2 limit.

Each was laid out from the same netlist up to detailed routing, and judged
at global route (runs/compact.rst):

=========================================  ==============  ==============  ==============
at global route and after                  A               B               C
=========================================  ==============  ==============  ==============
congested gcells before repair, overflow   2,379, 3,018    1,285, 1,549    1,704, 2,091
congested gcells after repair              1,090           744             452
setup at SS before repair                  -55.0 ps        -53.0 ps        -6.4 ps
routed: setup at SS, hold at FF            +23.2, +12.7    +20.1, +9.9     +26.5, +13.1
routed DRC markers                         0               0               0
TBU port registers, spread at SS           20.1 ps         29.8 ps         20.6 ps
hold buffers, share of cell area           5.75%           6.04%           6.84%
measured strip use (M4), worst channel     57.7% (72%),    53.7% (72%),    53.1% (63%),
                                           57%             65%             63%
=========================================  ==============  ==============  ==============

Release 2.0 had 1,283 congested gcells before repair and -12.4 ps at the
same point. The estimate ranked the strips rightly but not the whole
outline: C had more congestion than B before repair, in the channels of
the walk cache, which the cut model does not see. We chose C on the trial's
figures. Its strip is as tall as release 2.0's, so its lookup and walker
paths keep their lengths and it starts repair nearly met, and it leaves
the least congestion after repair. Its channels carry 63% of their M5
tracks at most, under the 73% estimated, because the wires leave them on
M7 as well. B put the TBU request registers into its 4.4 um west margin,
and their clock arrived up to 29.8 ps from the interface's mean, at the
edge of the 30 ps limit. C's cost was hold: hold buffers rose to 6.84%,
which the restitch below takes back.

Macro arrangement and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band keeps release 1.0's order and orientation, west to east: the
configuration tags stacked two high, the configuration data pair, the two
walk cache pairs and the stage-2 pair. Pairs face 8.1 um channels, whose
rows are 6.1 um wide between the 1.0 um halos and get their taps by
script. The band stands flush with the core's north edge, 175.5 um wide,
which leaves 5.1 um of core at the west and 9.6 um at the east. The strip
under it is 67.0 um high. Every macro pin still lands on an M4 track.

Pins
~~~~

The pins keep release 1.0's sides and order, on the new die's edges, so
the abstract is new. Each group is spread evenly over its stretch of the
edge, on M4 and M6 in turn at the west and east edges and on M5 at the
south. The south edge is cut in quarters of 49.96 um. Each scan group
takes 12 um at the centre of its quarter, the clocks 12 um at the die's
centre, AHB-Lite and irq the 37.96 um between the first two scan groups
(x = 30.98 to 68.94 um) and the TAP the same stretch between the third and
fourth (x = 130.91 to 168.87 um).

=====  ====================================  ====  ==================
edge   group                                 pins  pitch
=====  ====================================  ====  ==================
west   TBU request, upper half               106   0.74 um
west   TBU response, lower half              82    0.95 um
east   AXI4 R channel, upper half            137   0.57 um
east   AXI4 AR channel, lower half           78    1.00 um
south  AHB-Lite and irq, second quarter      86    0.44 um
south  scan, per group under its quarter    9     1.33 um
south  clocks, resets and scan_en, centre   6     2.0 um
south  TAP, third quarter                    4     9.5 um
=====  ====================================  ====  ==================

The AHB-Lite pitch is nine M5 tracks, against 11 in release 2.0.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.0's straps and pitches. The bumps stay at 50 um
with VDD and VSS in a checkerboard, each bump fed at the nine crossings of
its rail's M8 and M9 straps under its 16 um pad. The die is 199.9 um wide
and 156.6 um tall, so the pads fit four columns and three rows at most,
and an array centred on the die fits only three columns. Four columns need
the array half a pitch off the centre, which leaves 12 bumps, six for each
rail, against release 2.0's seven and eight.

Bump count alone does not set the drop, since release 2.0's rails differ
by 1.38 times with counts 8/7 apart. We therefore ran the floorplan's own
drop analysis (``make compact-ir``, uniform cell power, 83.0 mW with the
macros at their 1 GHz power) for both checkerboard phases and three row
positions:

==============================  ====================  ==============  =========
VDD bump at (um)                rows at y (um)        VDD / VSS       worse
==============================  ====================  ==============  =========
(74.927, 78.3)                  28.3, 78.3, 128.3     1.17% / 1.27%   1.27%
(24.927, 78.3)                  28.3, 78.3, 128.3     1.32% / 1.16%   1.32%
(74.927, 90.3)                  40.3, 90.3, 140.3     1.28% / 1.22%   1.28%
(24.927, 90.3)                  40.3, 90.3, 140.3     1.27% / 1.24%   1.27%
(74.927, 66.3)                  16.3, 66.3, 116.3     1.44% / 1.52%   1.52%
(24.927, 66.3)                  16.3, 66.3, 116.3     1.61% / 1.41%   1.61%
==============================  ====================  ==============  =========

The same analysis gives release 2.0's floorplan 1.04% and 0.95%. We take
the first placement, with the rows of release 2.0 and a VDD bump at
(74.927, 78.3) um, because it has the lowest worse rail and keeps the rows
on the die's centre line. Scaled by the ratio of the two floorplan runs,
release 2.0's sign-off figures of 1.54% and 1.12% become about 1.7% on
VDD and 1.5% on VSS, against the 2.4% that leaves the specification's 3%
at 1.25 times. Sign-off's drop on the routed layout decides.

Spare cells
~~~~~~~~~~~

The spare clusters keep release 1.0's mixes and rules. With the grid at
20 um, the derivative's strip and east margin take 30 and 4 clusters and
the port tiles 10, 169 um2 in all, which the routed layout's 8,700 um2 of
cells would put at 1.98%, under the 2% floor. The grid pitch is therefore a
setting, and the derivative uses 18 um, which gives 49 grid clusters and
10 at the port tiles, 225 um2, 2.73% of cp-route-3's routed cells. Where
the narrow west margin leaves no open bin beside a port tile, the cluster
goes to the nearest open bin, in the strip below.

Clock tree and port skew
~~~~~~~~~~~~~~~~~~~~~~~~

The tree keeps the grade's structure: the four group multiplexers at the
centres of their quarters, the macros clocked ahead by their own buffers,
and the port registers balanced to their interface's mean. Release 2.0
clocked the registers that tbu_rsp_ready reaches about 40 ps late to close
that input's paths, which cost 46.9 ps of sign-off's 50 ps port skew. Here
the egress registers sit closer to the west pins and the strip is less
crowded, so the derivative leaves them on the tree's own arrival. The
trial without the delay closed that path at +25.4 ps on the flow's
extraction, over the 20 ps margin, with the TBU port registers within
10.5 ps of their mean (runs/compact.rst). The SoC sees the change only as
the block's own insertion delay, which the integration notes give.

Hold buffers and scan links
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows 8% of cell area for hold buffers. Release 2.0
used 6.15%, most of it on scan links between flops on different clock
leaves, because the chains are stitched before the tree is built. At 64%
that area is taken from the strip that routing needs, and outline C's
trial used 6.84%.

The derivative links the chains again once the tree is built. Each chain
keeps exactly its own flops, so its stagger group, its length and its
ends stay as stitched and the 1% balance holds. Spare flops were never on
a chain and stay off. Within each clock domain of a chain, the chain goes
on to the clock leaf that holds the flop nearest to where it stands, and
through that leaf's flops by nearest neighbour. The last flop stays last,
so no chain ends on a synchronizer stage. The step traces every chain in
the netlist again afterwards and stops on any difference from the new
order, and it writes the chain description again. We budget hold buffers
at 6% of cell area, which leaves two points of the limit for repair after
routing and for ECOs.

Routed timing and the hold target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 repaired hold to 14 ps because sign-off read tap_tdi's input
hold 2.2 ps worse than the flow. The difference is the extraction and the
port's reference register. The router's own extractor reads the tap_tck
trunk about 2 fF lighter than sign-off's, so the TAP registers' clock comes
early, and the port budget's reference register was chosen before the
wires were extracted. The derivative extracts the routed wires as sign-off
does and reads its constraints again on them, which brought the flow's
reading of that path within 0.4 ps of sign-off's on release 2.0's layout.
Hold repair then goes back to the plan's 12 ps, and the ECO stage keeps
11 ps on the routed wires.

ECO 2
-----

ECO 2 is a functional change on the compact derivative's routed database.
Its logic, with the corrections of "Release 3.1" below, is released as 3.1
on a new layout, and the ECO's own layout (eco2-2) is not released. It closes three findings that every release so far has
carried: tbu_rsp_ready reaches the load enables of the port register, the
releases since 1.1 answer one IDCODE, and nothing bounds the resets that
end test mode. The SoC keeps release 3.0's abstract, bump map and budgets,
and takes new timing models, a new IDCODE and a new chain description.

The change
~~~~~~~~~~

The RTL change is a patch on top of ECO 1's and touches four files.

- tcu_egress: the port register becomes a two-slot output buffer. The
  queue writes the empty slot that write_q names, so no enable of a payload
  register depends on tbu_rsp_ready. The read pointer is one-hot, with a
  copy for each half of the payload, so each payload bit leaves through one
  AND-OR gate whose selects and data come from registers. Each slot has its
  own epoch bit and valid flag, so the SYNC and the memory BIST, which wait
  through the egress's epoch and empty outputs, count both slots as they
  counted the port register. any_valid_q holds the OR of the two valid
  flags, and tbu_rsp_valid is that register gated by port_off (test_mode
  or the core_rst_n pin), as before. tbu_rsp_ready then reaches seven
  flops: the four read pointer bits, the two valid flags and any_valid_q.
- tcu_regs: IDR[15:8] becomes 0x12.
- halong_tcu and tcu_tap: IDCODE becomes 0x34A1_0001.

The queue keeps its four entries and a slot is loaded from the queue head
as the port register was, so a response takes as many cycles from its
walk's grant to the port as before, and the walk interval is the same. The slots hold one response more than the port register did,
which only lengthens the SYNC's wait for responses that the TBU holds back.

Leaving test mode is left to the SoC's test controller, which drives both
resets and test_mode and can count the edges. The functional resets are
synchronous, so once test_mode clears they must stay asserted for the
edges that carry them to the registers. The specification now asks for 4
core_clk edges, counted from the falling edge of tap_tck in the Update-DR
of SCAN_CFG that clears test_mode, or from the assertion of tap_trst_n.
They cover two retiming stages of core_rst_n, the edge that resets, and
one edge that the clock multiplexers may shorten as they switch. fab_rst_n
takes 4 fab_clk edges, the last 2 after the fourth core_clk edge, so that
the synchronizers from the core half are empty. Logic in the block would
need a counter off the chains on both functional clocks ahead of the
multiplexers, which the ECO's cone edit cannot place as cleanly, and would
not serve a controller that ignores the rule anyway. The specification
also gives core_rst_n alone a minimum of 3 core_clk edges, which every
release needed and none stated.

Netlist points
~~~~~~~~~~~~~~

The edit is taken from the synthesis of the patched RTL rather than drawn
by hand (``scripts/eco_netlist.py``). Every register and output that the
changed registers or tbu_rsp_ready reach, in the routed netlist or in the
new one, takes its whole fan-in cone from the new synthesis, down to
registers and input ports. These are 200 registers and 81 outputs: the 166
slot registers, the read and write pointers, any_valid_q, the queue's
count, head and entry flags, the lookup's sync_busy and the memory BIST's
state (which wait for an empty egress), IDR bits 8 and 9 and IDCODE bit 28.
The routed gates of those cones go where nothing else loads them. A gate
that also drives other logic, such as an inverter that carries a scan
link, stays.

===============================================  ==========
edit (eco2-2)                                    count
===============================================  ==========
gates taken from the new synthesis               869
registers added                                  88
registers renamed (slot 0)                       82
routed gates removed                             766
routed gates kept for other loads                260
===============================================  ==========

The 170 registers of the buffer are the 160 payload bits of both slots,
two valid flags, two epoch bits, four read pointer bits, write_q and
any_valid_q. Slot 0's 80 payload bits, valid flag and epoch bit are the
port register's cells, renamed. A net that synthesis kept by name and the
layout holds under the same name ends a cone, so test_mode keeps one net
and its case analysis reaches every load.

The removed gates include the AOI21 behind tbu_rsp_ready and the buffer
tree of 322 loads that release 3.0 built behind it. The slot 0 registers are the port registers renamed, so they
keep their cells, places, clocks and chain links.

Placement
~~~~~~~~~

A new cell goes to the mean place of the cells on its nets, found a few
times while the new cells pull towards the start cells they connect. Most
go to the egress area beside the west pins, and the rest by their
registers, mostly by the 33 slot 0 registers that the derivative placed
116 to 126 um from the west edge (bits 21 to 53), and by the BIST, IDR and
IDCODE registers whose cones change. Counted over the placement rows, the
start's cells fill 1,598 of the 2,753 um2 in the egress box (x 4.8 to 45
um, y 2.2 to 80 um, below and beside the macro band) and 1,348 of 2,629
um2 in the box around those registers (x 100 to 140 um, y 2.2 to 70 um),
so 1,155 and 1,281 um2 are free. The edit adds 85 um2 of cells net, 8,475
to 8,560 um2 over the whole block. The start's cells are held while the
new ones are legalized, so the legalization moves none of them.

Repair before routing works on the new cones only, with every start net
and cell held, and buffers their fan-out. After routing, the derivative's
own repair and fill stages run unchanged.

Bounds
~~~~~~

The edit moves no start cell, so cells move only when the derivative's
repair legalizes a buffer it adds, and nets are routed again only where the
edit or the repair changes them, or where the router moves them aside.

- Endpoints that the edit can leave under the repair's 11 ps of hold are
  the D inputs of the 170 slot, pointer and valid registers and the scan
  links into and out of the 88 new flops, 176, so 346 at most. The repair
  puts one buffer before each, and a buffer pushes aside at most the two
  cells beside it in its row. We bound moved cells at 700.
- The edit rewires 2,154 nets. The incremental global route may move at
  most as many again around the gcells that the edit overflows, and each
  repair buffer changes three nets. We bound rerouted nets at
  2 x 2,154 + 3 x 346, so 5,400.

Both bounds are goals in the ECO's sign-off configuration, which also
freezes the ports, pins, pin order, outline and everything on M8 and M9.
The power grid on M1 to M7 and the bump feeds are held by
``scripts/grid_compare.py``, which compares every special wire with the
start's (``make grid-compare``, with a bad case that moves one stripe).

Clock and scan
~~~~~~~~~~~~~~

A new flop takes a leaf of its group's ungated clock
(clknet_leaf_*_core_clk_group0 to 3) whose sinks are all flops, since the
leaves behind clock gates would stop it with the gate and the macros'
leaves run early on purpose. A new TBU port register takes only such a
leaf whose arrival lies within 10 ps of the start's TBU port registers'
mean at SS and at FF (316.3 and 187.4 ps), which 185 of the 196 flop
leaves do, so sign-off's port skew stays as it was. A leaf takes at most
four new sinks. Sign-off's equivalence, with the clock gates in the
netlist, shows that no new flop sits behind a gate.

Each new flop joins a chain of its clock's stagger group. The groups are
columns of the core, and the new flops cluster in the west column and by
bits 21 to 53, so the nearest leaf alone would put most of them in groups
0 and 2 and break the 1% balance of chains of 571 and 572. The additions of
each group go to its shortest chains, and while the chains differ by more
than 1%, the flop of the fullest group that lies nearest to a group with
shorter chains moves to that group and into that group's column. The
balance is worth more than the shorter wires, because the tester shifts
every chain for the longest one. In the ECO this moved 35 flops and left
27, 28, 25 and 8 in groups 0 to 3, with chains of 573 to 578 flops (0.87%).

==========  =====  ==============  ======================  ========================
group       flops  x (um)          to the leaf buffer      to slot 0's bit
                                   (median, most)          (median, most)
==========  =====  ==============  ======================  ========================
0           27     6 to 18         5.3, 13.8 um            13.2, 23.5 um
1           28     34 to 95        6.7, 12.0 um            39.1, 69.9 um
2           25     106 to 113      5.0, 11.8 um            15.3, 109.2 um
3           8      165 to 167      3.7, 6.0 um             104.8, 164.9 um
==========  =====  ==============  ======================  ========================

A leaf gains at most four sinks, which moves the arrival at its other
sinks by well under a picosecond. A flop goes into the link of its
group's chains that lengthens the chain least, with a 50 um penalty for a
neighbour on another leaf, and the chain description is written again from
the links. In the ECO the derivative's repair then added 23 hold buffers,
4 on scan links and 19 on D inputs of slot registers.

Expected timing
~~~~~~~~~~~~~~~

tbu_rsp_ready now passes its input buffer to three gates and reaches seven
flops through two to five cells, where release 3.0 drove a tree of 322
loads. The input arrives 650 ps after the reference register's clock, and
the input buffer, up to four gates and a flop's setup should take about
150 ps, so the path should keep well over the 26 ps that release 3.0 had
at SS. Its hold at FF has the input's minimum delay of 0 and a few gates,
like the other TBU inputs.

In the routed netlist each payload bit has one AND-OR cell between its
registers and its pin, and five to seven cells in series with the
registers' inverters, the select buffers, repeaters and the output buffer.
The output paths become the TBU port's tightest: a select register within
10 ps of the port mean (316 to 326 ps), 75 ps to its output, two buffers,
the AND-OR gate and the output buffer come to 560 to 610 ps against about
621 ps required at SS, about 10 to 60 ps. If a select path lands under the
20 ps margin, the derivative's repair buffers it and the output buffer can
be sized up. The slot registers that lie far from the pins reach the port
through the same gate, with their own data path and no select tree. Hold
on the outputs is the other side: the output buffers are the derivative's
hold cells, and the new gate only adds delay there.

eco2-2 gave +74.3 ps from tbu_rsp_ready and +22.2 ps at the outputs on the
flow's extraction, and sign-off read +55.9 ps at the outputs with its own
reference registers (run record "ECO 2 on cp-route-3").

Verification
~~~~~~~~~~~~

- Sign-off's equivalence proves every netlist of the ECO against the
  patched RTL's synthesis, register by register, and the RTL against the
  patched RTL.
- The bench patch covers the new response channel (tbu_rsp_ready toggling
  every cycle, held low for long stretches, released in the cycle after a
  load, full rate), the IDCODE and IDR, and the exit from test mode at
  exactly the specified length, each seen failing on a cut copy of the
  patched RTL. Coverage and mutants run on the patched RTL.
- The project checks run on the ECO layout: scan shift on all chains with
  the new chain description, the IJTAG and BIST simulation with a stuck
  cell in each of the ten macros, the reset check, the floorplan, spare,
  hold buffer, SLVT, utilization, port skew and IR checks, the abstract
  against release 3.0's pin by pin, and the grid against the start's.
- The Murphi models of the ordering rules are not changed. They hold the
  egress as a queue whose entries carry the epoch up to the TBU's
  handshake, and the second slot adds one such entry without changing a
  rule.

What the SoC takes
~~~~~~~~~~~~~~~~~~

The abstract, pins, bump map and budgets are release 3.0's. The SoC takes
a new netlist, SPEF, GDS and DEF for its flat timing and LVS, new timing
models, the new IDCODE, the new chain description and so new test
patterns, and the reset rule for leaving test mode. The integration notes
list them ("Release 3.1").

Release 3.1
-----------

Release 3.1 is ECO 2's logic with five corrections, which are too wide for
a change on the routed database: four arbiters, the walk-cache tag and
every update stage of the TAP. We lay it out again with the compact
derivative's outline, pins, bump map, grid, flow settings and limits, so
the SoC sees the same abstract and budgets as for release 3.0.

- Every arbiter between walkers is bounded. The egress grants the response
  that has waited longest, from a matrix of one flop for each pair of
  walkers (66 for twelve), so responses leave in finish order. The AR
  channel takes the walkers' registered reads and the command fetch in one
  round-robin. A read found on a stage-2 response goes first but not twice
  in a row while a registered one waits, except a new request's leaf read,
  which comes at most every second cycle and keeps the 7-cycle issue
  latency. The two caches take walker lookups round-robin, with the same
  alternation for the stage-2 lookup on read data.
- The walk-cache word has room for the stream ID but not for S2TTB, so
  entries are tagged by stream, which fixes the stage-2 tables that they
  were read through. INV_STREAM scans the walk cache, INV_VMID clears it,
  and INV_VA matches its ASID and VA in any stream, a safe superset.
- Command fetches stop at 4 KB lines, the TAP's update stages load on the
  falling edge of tap_tck, and a core reset leaves a finished BIST's done
  and fail flags while its request stands, so the status crossing's
  reason holds under every reset.

The Murphi models were not changed for the new arbiters or scopes. The
bench bounds each wait under the loads that broke the fixed priorities
(run record "Release 3.1: five corrections and a new layout").

Release 3.2
-----------

Release 3.2 is release 3.1's logic with the AR channel bounded under every
arready pattern. In release 3.1 a new request's leaf read went ahead of the
round-robin at every grant. With arready high on every second cycle, grants
can be made only on every second edge, and new requests' leaf reads can
fall on each of them, so registered reads and the command fetch wait
without bound.

- A grant to a read found on a stage-2 response while registered reads or
  the command fetch wait is followed by a grant from the round-robin, for a
  new request's leaf read too. A waiting read gets the channel within
  2(N + 1) handshakes under any arready pattern.
- To keep the issue latency, a walker's read found on a stage-2 response
  gives way to the round-robin in the cycle before a new request's stage-2
  response. The stage-2 cache tells the arbiter one edge ahead from its key
  register. With arready high the leaf read then never follows a granted
  read of that kind and goes in the cycle it is found.
- Ingress raises tbu_req_ready early for a walker whose leaf has just
  returned only if that walker's stage-2 lookup goes at once. The
  alternation of the stage-2 cache now counts here too, as scans and fills
  already did, so the launch edge still finds the walker free.

The change is a few gates and one output in three modules. We lay it out
again with release 3.1's scripts rather than patch the routed database, so
that the layout rebuilds from the tree like the others. It keeps release
3.0's outline, pins, bump map, grid and limits, and the SoC sees the same
abstract and budgets.

Release 3.3
-----------

Release 3.3 is release 3.2's logic with a request accepted only for a
walker that is free on its launch edge. Release 3.2 raised tbu_req_ready as
a walker's stage-1 leaf arrived, before the stage-2 lookup of its output
address had answered. On a miss the walk went on to read stage-2 tables,
and the accepted request waited in the port register until some other walk
ended, up to 69 edges in the bench.

The walker can be counted only once the compare of its last lookup hits.
With the lookup made from the R register, the hit is known 74 edges after
the acceptance of the walk's own request, and the next request would then
launch at edge 76, so a walker would complete a walk every 75 cycles
against the 74 of "Walker occupancy". The hit has to be known one cycle
earlier, so the lookup moves to the R pins.

- The stage-2 cache, which sits beside the R pins, looks up a stage-1
  table or page descriptor in the cycle the beat is at the pins. Such a
  descriptor's output is its own address, so the set is folded from the
  beat alone, and the beat's ID selects only the owning walker's half and
  whether it waits for the beat. The key is registered with the set, and
  the walker reads from the cache's compare register whether the lookup
  went.
- A beat with the table bit set in either half takes the walker lookups'
  slot, but not twice in a row while a registered lookup waits. The macros
  read in every such slot, so the beat's ID reaches neither the chip
  enables nor the registered lookups' grant, and its set enters the
  address at the last gate.
- The ingress counts a walker as free two edges ahead when the compare of
  its last lookup hits, from the pins or registered, and its response is
  sure to be granted on the next edge: no response waits, no other walk
  can begin to wait on this edge, and the queue keeps room for two.
- A 2 MB block's output address mixes the VA into its set, so its lookup
  waits for a registered slot. A walk to a block already took 13 edges to
  its leaf read in release 3.2, over the required 8, because the walk cache
  is looked up once more; a stream of them now takes 82 cycles a walk, 2
  more than in release 3.2.

The port budget of the R pins counts from the registers' mean clock, and
the stage-2 macros are clocked about 80 ps ahead of their registers at SS.
The path from axi_rid through the half select to the macros' address pins
is then the longest in the block, with 49.0 ps of setup slack at SS in
sign-off (signoff-26). We lay
the block out again with release 3.2's scripts in release 3.0's outline,
pins, bump map, grid and limits, so the SoC sees the same abstract and
budgets and new timing models.



Ordering rules
--------------

The ordering of walks, fills, invalidations and syncs is a main job of this
block, so we checked it in two Murphi models. ``make model`` runs them with rumur outside CI. It builds
each model as specified, which must find no error and reach every cover,
and then each model once more with one rule restored to its form before the
fix, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 12 64 12 12

   * - Model
     - Contents
     - States
     - Run time
   * - messages
     - Two walkers, one cache set with two ways, two table entries and two
       addresses, one fill register, an egress queue of one entry and the port
       register, one invalidation and one SYNC. Units exchange messages, and one
       that its receiver does not expect is an error. Traffic never stops.
     - 7,086,112
     - 110 s
   * - pipeline
     - Two walkers, cycle by cycle: the port register, the schedule of edges 0
       to 7, the configuration cache (one set, two ways, the stream entry and the
       descriptor) with its port arbiter, fill register and two-slot scan, the
       armed scope, walker marks, the epoch, the egress queue and the port
       register. A second stream's short faulting walks compete for the port.
     - 168,974
     - 10 s

Both run with four threads. The figures come from the ``make model`` run
on the tree that holds this note, which with the restored rules takes
about four minutes. Each model checks four kinds of property:

- Ownership. The configuration macros serve one access in a cycle, a
  walker has at most one reply and one read outstanding, and a marked walk
  fills nothing.
- Data. No response that the TBU takes after the SYNC has completed was
  built from an entry that the invalidation removed.
- Order. The SYNC completes after the invalidation, and once it has
  completed no response of an older walk remains in the block.
- Deadlock. From every state the queued SYNC can still complete, and in
  the pipeline model the scan gets a configuration slot within a bound.

What the models showed
~~~~~~~~~~~~~~~~~~~~~~

Each restored rule fails as expected. Every trace below is the shortest
that the checker found, and each one is a scenario that the testbench
drives at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Rule restored
     - Shortest failing trace
     - Bench scenario
   * - An armed hit counts as a hit
       (pipeline and messages)
     - A walk fills the stream entry. Software replaces the stream entry and
       descriptor and queues INV_STREAM and SYNC. A request of the stream
       arrives while the scope is armed, hits the old stream entry, misses the
       descriptor and reads it from the old table. Its fill lands after the
       scan, and after the SYNC a request hits the old descriptor. The message
       model finds the same with a walk-cache entry read through an old
       level-1 entry.
     - +test=inval, INV_STREAM: rewrite the stream entry of a cached stream to
       a new descriptor table, queue INV_STREAM and SYNC, and send requests of
       that stream during the scan. Every response after SYNC_DONE must come
       from the new descriptor.
   * - Walks and pending fills matched by
       their own address (messages)
     - A walk of B reads the entry that covers A and B. Software replaces the
       entries of A and queues INV_VA for A. The pending fill is not matched,
       lands after the scan, and after the SYNC a request of B uses it.
     - +test=inval, neighbour refill after INV_VA: the read of the shared
       level-1 entry is held back, INV_VA names the other address, and the
       walk after the SYNC must read the new table.
   * - Scope compared at the entry's own
       4 KB page (messages)
     - An entry tagged with A's page that covers B survives the invalidation
       of B, and after the SYNC a request hits it.
     - +test=inval, INV_IPA on a 2 MB stage-2 block: walk through two pages of
       the block, invalidate one page's IPA, SYNC, and both pages must miss.
   * - The scan clears only one matching
       way (messages)
     - Two ways match. One survives the scan and a request after the SYNC
       hits it.
     - Two walks of one VA at once fill one entry into two ways, then INV_VA
       and SYNC, and the next walk must read memory. +test=inval, twin
       walks with a new level-3 and level-2 table.
   * - The SYNC counts walkers only
       (messages and pipeline)
     - The response of an older walk waits in the egress queue behind the
       port register while tbu_rsp_ready is low, and the SYNC completes.
     - +test=inval, SYNC behind 6 held responses: with tbu_rsp_ready low,
       SYNC_DONE must stay 0 until every older response is taken.
   * - The SYNC ignores the port register
       (messages and pipeline)
     - One older response sits in the port register with tbu_rsp_ready low,
       and the SYNC completes.
     - +test=inval, SYNC behind 1 held response: SYNC_DONE stays 0 for 2,500
       cycles and is set only after the TBU takes the response.
   * - A marked walk restarts (messages)
     - The reply of the lookup that the walk abandoned arrives for its new
       lookup, an unexpected message.
     - An invalidation while walks wait for delayed AXI reads: one response
       for each request, and no ARID reused before its R beat. The testbench's
       AXI checks in +test=inval and +test=random.
   * - tbu_req_ready ignores the reserved
       configuration slots (pipeline)
     - Requests on two following edges put the first request's edge 2 and the
       second's edge 1 on the configuration macros in one cycle.
     - +test=burst: back-to-back hitting requests, no two accepted on
       following edges, and each sends its leaf read within 8 cycles.
   * - No bound on the wait for a slot
       (pipeline)
     - Short faulting walks of another stream are accepted every two cycles
       and take every configuration slot, so the scan of an INV_STREAM waits
       without end.
     - +test=inval, stream invalidation under a fault flood: out-of-range
       requests of one stream back to back while INV_STREAM and SYNC of
       another run, and the SYNC must complete within 30,000 cycles.

The first row is how the first case of review finding R1 shows up now that
commands run one at a time. The walk that hits an armed entry is older
than the SYNC, so the SYNC waits for its own response. The harm is in the
fills behind it, which are read through the old entry after the scan has
passed.

What we decided
~~~~~~~~~~~~~~~

Writing the models forced these decisions, and the RTL must keep to them:

- A marked walk runs to its end and returns its result. It is never
  restarted, because its outstanding read or lookup would then answer a
  later step.
- A walker or a pending fill matches a scope when any entry that it may
  still fill covers the scope's address, compared at the entry's level or
  leaf size. Comparing VA[47:39] for every walk of the ASID and VMID is a
  safe superset for an address invalidation of a VA, and comparing the
  VMID is one for an IPA.
- Each cache has one fill register. A fill that finds it taken is dropped,
  which costs a later miss but never a wrong result. The first cycle of a
  scope may drop the pending fill whatever it holds.
- Only walks that have read an entry before the scope was armed need a
  mark. A walk that starts later meets the armed scope on every lookup, so
  it reads memory, which software changed before it queued the command.
- Among the accesses that new requests leave, the scan goes first, then
  fills, then walker steps. The model shows that with a wait limit of L
  cycles the scan waits at most L + 2 cycles for each slot, because
  requests accepted before tbu_req_ready fell still own two edges. With
  the RTL's limit of 16 that is 18 cycles per slot. If a fill went ahead
  of the scan and served fills reset the count, fills from many missing
  walks could keep the scan waiting. The model has one source of fills and
  cannot show this, so the order is a rule and not a result.
- The epoch is carried from the ingress port register through the walker,
  the egress pipeline register and the queue to the TBU port register, so a
  request captured before the SYNC counts as older.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Sets and index functions. Each model has one set, so the three level sets
  of an address invalidation (review finding R2) are left to the testbench.
- The walk and stage-2 cache ports in the pipeline model. New requests use
  them on edges 3 and 5 and never meet, and the message model holds their
  data rules.
- More than one invalidation and one SYNC, command fetch, and fetch errors.
- Resets, BIST and test mode.
- Walker counts above two and queues deeper than one entry. The rules are
  per walker and per entry, so two walkers are the smallest size at which
  requests collide.
- Memory latency is free in the message model and a one-beat choice in each
  cycle of the pipeline model, so no figure of throughput or latency comes
  from them.
