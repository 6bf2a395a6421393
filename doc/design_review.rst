Halong-TCU design review
========================

The plan was reviewed by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it, and we
list here every fault that they could show. A second review later added
four cases, and the Murphi models of the ordering rules added the rest.
Each row gives the failing case, its severity, the fix, and the test or
run that covers it. Test names are the testbench runs (+test=...) and
the sections inside them. Severity is high where the block would return
a wrong result, hang, or miss a limit of the specification.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Invalidate VMID 5, then SYNC. A walk that starts during the 256-set
       scan hits an entry of VMID 5 in a set the scan has not reached yet, and
       only its fills are barred. Separately, a walker frees its slot while its
       response waits in the egress queue behind tbu_rsp_ready low, and the SYNC
       stops waiting for it.
     - high
     - While a scope is armed, a hit that matches it counts as a miss. The SYNC
       waits for every response of an older walk to be taken by the TBU, with
       the epoch carried to the port register.
     - +test=inval (INV_VMID under traffic, SYNC behind 6 held responses).
       ``make model``, both models with ``ARMED_HIT_IS_MISS`` and ``SYNC_COUNTS_QUEUE``
       restored.
   * - R2
     - VA 0x4060_0000 has its level-0, level-1 and level-2 entries in three
       sets. An address invalidation that clears one set leaves the level-1
       entry pointing at a freed table.
     - high
     - Each level is indexed by its own VA bits, and an address invalidation
       reads and clears all three level sets.
     - +test=inval (INV_VA, new level-2 table). The models have one set and
       leave this out.
   * - R3
     - An address register in front of each macro makes every lookup take
       register, read and hit on three edges, so the issue latency is 9 cycles
       and a walker is busy 76 cycles.
     - high
     - The port arbiter drives the macro pins from the previous stage's
       register through the index logic, and the macro's input latch holds the
       address.
     - issue_latency_cycles in +test=workload, placed timing of the
       arbiter-to-macro paths.
   * - R4
     - Three hitting requests back to back each need the configuration macros
       on two edges, so the third sends its read on edge 11. In a sustained run
       a request that waits for a walker sends its read after about 16 cycles.
     - high
     - tbu_req_ready rises only with a walker reserved and both configuration
       slots free, and new requests have priority at every cache. From
       release 3.3 a walker is reserved only when it is free or the compare of
       its last stage-2 lookup hits and its response leaves on the next edge.
     - issue_latency_cycles as the maximum over every request of +test=workload,
       +test=burst, whose sections of warm and cold walks time every
       leaf-only request (run record "Release 3.3: a walker free on the
       launch edge"). ``make model``, pipeline with ``READY_RESERVES_SLOTS``
       restored.
   * - R5
     - With one arbiter at the head of the pipeline a walker step from the east
       enters at the west and reaches the stage-2 stage five edges later, so a
       walker is busy 77 cycles, 9.6 cycles per walk.
     - medium
     - One port arbiter per cache beside its macros. Walker steps, fills and
       scans enter at the cache that they need.
     - walk_interval_cycles in +test=workload.
   * - R6
     - The board holds tap_trst_n low with tap_tck still. A TAP with a
       synchronous reset never resets, test_mode can power up as 1, and the
       group clock multiplexers take the core clock away.
     - high
     - The TAP, IJTAG and scan configuration flops, which are off the chains,
       use asynchronous-reset cells, and their release is timed as recovery and
       removal against tap_tck.
     - ``make reset-x``, the four-state reset run with tap_tck held, on the
       RTL and the routed netlist; +test=resets (test_mode after tap_trst_n
       alone, and tap_trst_n with tap_tck still in Shift-DR and Update-DR).
   * - R7
     - The manager drives NONSEQ on the first edge after HRESETn rises while a
       two-flop synchronizer still holds the AHB interface in reset. The
       transfer ends OKAY and is lost.
     - high
     - fab_rst_n is HRESETn, released synchronously by the SoC and timed as a
       synchronous input, so the interface takes the first address phase.
       core_rst_n is treated the same way.
     - +test=resets (a NONSEQ write and a read on the first fab_clk edge after
       fab_rst_n, and the first access after each reset).
   * - R8
     - Walker 2 reads with ARID 2, core_rst_n pulses, and a new walk reuses
       ARID 2 before the old beat returns, which it takes as its own.
     - high
     - core_rst_n is the AXI4 ARESETn, shared with the interconnect port, and
       axi_arvalid and axi_rready are low in reset. The specification states
       this integration rule.
     - +test=resets (core_rst_n alone with reads outstanding, the memory model
       reset with the port).
   * - R9
     - test_mode clears while the chains hold random state. The multiplexers
       switch within a cycle and tbu_rsp_valid or axi_arvalid rise with random
       contents.
     - high
     - Functional outputs are held at 0 while test_mode is 1, and both
       functional resets are asserted before test_mode clears.
     - ``make scan-shift`` on the routed netlist, which ends with the exit
       sequence and a first translation. +test=tap (outputs held while
       test_mode is 1).
   * - R10
     - The macro band carries 3.2 W/mm2 from the SRAM figures alone, 4 W/mm2
       at 1.25 times. Each rail's bumps are 71 um apart, and scaling the kit's
       1.3% at 1.6 W/mm2 gives 3% or more.
     - high
     - Strap widths and via arrays were sized from an IR run on the first
       floorplan for 2.4% at workload power. The 50 um bump pitch is required
       and stays.
     - Run record "Floorplan and power grid sizing" (0.98% on the floorplan,
       2.01% at the worst bump offset), the IR check of sign-off fed at the
       bumps (1.39% on route-7), ``make ir-shift`` (0.52% at 1.25 times).
   * - R11
     - Stagger groups cut by equal count split walkers and macro pairs. Flops
       of one clock gate then sit in two groups' chains on one scan clock, and
       a macro split from its driving registers loses its clock lead.
     - high
     - Group boundaries follow macro-pair seams, a gate whose fan-out crosses
       a boundary is cloned, and the macro lead of 35 ps or more at FF is
       checked macro by macro.
     - The chain check (one scan clock per chain, balance within 1%),
       ``make scan-shift`` (each scan clock alone shifts only its group's
       chains) and the macro lead at FF in ``make port-skew`` (41.0 ps least
       on route-10, release 1.0).
   * - R12
     - A 10 um channel with 2 um halos leaves 6 um rows, which the stock tap
       placement skips, so every channel cell breaks the tap distance rule.
     - medium
     - Channel taps are placed by script, and the channel width comes from a
       placed trial of one macro pair.
     - The early sign-off run on the placed database in CI, the floorplan check,
       run record "Floorplan and power grid sizing" (channel trial).

Second review
-------------

Each case held for the plan as it then stood, and each is fixed in the
Halong-TCU interface specification and in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A 2 MB stage-2 block is cached as the 4 KB pages 0x40000000 and
       0x40001000, in different sets. The block is removed and INV_IPA names
       0x40000000, which clears one set only. After the SYNC a walk through
       0x40001000 gets the freed page. Held for the plan.
     - high
     - Fixed. Stage-2 entries keep their leaf level, INV_IPA scans all 256 sets
       and compares at the leaf size, and armed hits, walkers and fills use the
       same compare.
     - +test=inval (INV_IPA on a 2 MB stage-2 block). ``make model``, messages with
       ``MATCH_BY_COVERAGE`` restored.
   * - S2
     - A walk older than an invalidation leaves the egress queue for the TBU
       port register and waits there with tbu_rsp_ready low. Nothing of the
       old epoch is left in the queue or the walkers, so the SYNC completes and
       the TBU takes the stale response afterwards. Held for the plan.
     - high
     - Fixed. The epoch travels to the port register, which counts as older
       until tbu_rsp_valid and tbu_rsp_ready are both high on an edge.
     - +test=inval (SYNC behind 1 held response). ``make model``, both models with
       ``SYNC_COUNTS_PORT`` restored.
   * - S3
     - A and B share VA[47:30]. A walk of A has the old level-1 entry in
       flight when software changes it and invalidates B. The walk is compared
       by its own VA, is not marked, and fills the old entry after the scan. A
       request for B after the SYNC walks a freed table. Held for the plan.
     - high
     - Fixed. A walk or pending fill matches when any entry that it may still
       fill covers the address. The RTL compares VA[47:39], ASID and VMID, which
       is a safe superset.
     - +test=inval (neighbour refill after INV_VA). ``make model``, messages with
       ``MARK_BY_REMAINING_FILLS`` restored.
   * - S4
     - A device sends VAs beyond its descriptor's range, so each walk faults
       after edge 3 and its walker is free again within a few cycles. New
       requests then take every configuration slot, and the scan of a stream
       invalidation never gets one, so the SYNC never completes. Held for the
       plan.
     - high
     - Fixed. After 16 cycles in which a fill or scan has waited,
       tbu_req_ready stays low until it has had its slot. Accepted requests
       keep their schedule.
     - +test=inval (stream invalidation under a fault flood). make model,
       pipeline with ``BOUNDED_WAIT`` restored.

Ordering models
---------------

These rows come from writing and running the two Murphi models of the
ordering rules (``make model``). Rows M2 and M3 confirm planned rules by
showing that their absence fails. The plan's section "Ordering rules"
gives the traces.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An invalidation restarts a marked walk. The reply to the lookup that it
       abandoned then arrives for its new lookup, a message that the walker
       does not expect. With a read outstanding the old R beat would arrive
       instead.
     - high
     - A marked walk runs to its end, fills nothing and returns its result.
     - ``make model``, messages with ``MARKED_WALK_CONTINUES`` restored. The
       testbench's AXI checks in +test=inval and +test=random.
   * - M2
     - With commands run one at a time, a walk that takes an armed entry is
       older than the SYNC, so its own response is waited for. The harm is in
       its fills. A descriptor read through the old stream entry lands after the
       scan, and a request after the SYNC hits it.
     - high
     - The armed-miss rule of R1 is kept for this reason. A walk that starts
       under the scope reads memory, which software changed before the command.
     - ``make model``, both models with ``ARMED_HIT_IS_MISS`` restored. +test=inval
       (INV_STREAM with requests of the stream during the scan).
   * - M3
     - Two walks fill one entry into both ways of a set. A scan that clears
       the first match only leaves the other, and a request after the SYNC hits
       it.
     - high
     - An invalidation clears every matching way, as planned.
     - ``make model``, messages with ``CLEAR_EVERY_WAY`` restored. +test=inval
       (twin walks, new level-3 and level-2 table).
   * - M4
     - A walker freed with its fill still waiting starts a new walk whose fill
       meets the first in the one fill register.
     - low
     - Each cache has one fill register, and a fill that finds it taken is
       dropped. A dropped fill costs a later miss and never a wrong result.
     - ``make model``, both models (the data check holds with fills dropped).
   * - M5
     - The bound on the wait of S4 holds for the scan only if the scan is
       served first among the accesses that new requests leave. The model finds
       the wait per slot at most the limit plus 2 cycles, 18 cycles for the
       limit of 16.
     - medium
     - The scan goes ahead of fills and walker steps. A fill served ahead of
       a waiting scan must not restart the scan's count.
     - ``make model``, pipeline invariant on the scan's wait. +test=inval (stream
       invalidation under a fault flood).

Found in the RTL
----------------

These rows come from reading the RTL against the plan and from the first
bench and placement runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The first RTL served a pending fill before a waiting scan at each
       cache and restarted the wait count whenever a fill was served, so a
       steady supply of fills with a flood of new requests could hold the scan
       back without bound (rule M5 broken). The pipeline model has one source
       of fills and cannot show it.
     - medium
     - Every cache port now serves the sweep, new requests, the scan, fills
       and walker steps in that order, and a fill is served only while no
       scan step waits.
     - +test=scan_wait. INV_STREAM scans the configuration cache under a
       fault flood, first with one descriptor fill pending and then with a
       fill every 16 cycles. Each SYNC must complete within 5,258 cycles of
       the write of CMDQ_PROD (256 sets at the plan's 18 cycles per slot, a
       compare cycle each, two write slots and 100 cycles around), and the
       pending fill must be found cached after it. The RTL takes 2,984
       cycles. A copy with fills served ahead of the scan takes 5,431 and
       fails, by a margin of 3% only.
   * - D2
     - A BIST request while traffic ran: the registered tbu_req_ready could
       accept a request in the first cycle of bist_active, and a command
       could start after the BIST had seen the queue idle, so either reached
       macros already switched to the BIST port.
     - high
     - The BIST holds requests and new commands from the moment it is
       requested until it is done, and waits for the core and the queue to
       drain before it switches the macros.
     - +test=bist_traffic. BIST of all ten macros is requested while twelve
       walks wait 4,000 cycles for memory and an INV_VMID and SYNC are in
       progress, then BIST of the stage-2 macros alone with a command
       submitted after the request. While SR.BIST_ACTIVE is 1 no read may be
       outstanding or start, no request may be accepted and CMDQ_CONS may not
       move, and done may come no sooner than 2,560 cycles after the last
       read. Tables changed before each test must show in the translations
       after it, so the sweep must clear the caches that the test left
       alone. +test=tap (BIST on all ten macros).
   * - D3
     - core_rst_n, used inside the TBU and AXI4 handshakes to force the
       ports low, reached the AR address registers through 13 to 16 levels
       behind its 720 ps budget (placed WNS -18.9 ps).
     - medium
     - The port gate acts on the outputs only. The retimed reset clears
       whatever the core counted in the two cycles before it acts.
     - Run place-2 (WNS +32.6 ps), +test=resets.

ECO 1 review
------------

The change of interface version 0x11 and its plan (Halong-TCU plan, "ECO
1: walk cache disable") went to one more reviewer with the requirements,
the specification and the plan only. The rows give the faults shown and
what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan named equivalence only. The hit path gains a NAND2, an
       inverter and about 45 um of wire from 109 ps of slack, the two new
       scan links are flop to flop on one leaf, the 110 um net of the bit
       is driven by an INVx2, and no test of the bit was named.
     - high
     - The ECO has its own sign-off configuration with the same limits, a
       frozen table and the integration margins as goals, and a bench patch
       with tests of every part of the change.
     - The ECO's sign-off run (slack, electrical, goals) and its bench; the
       hit path and the scan links are listed in the ECO's run record.
   * - E2
     - The claim that M6 to M9 keep every shape rested on a partial list of
       tapped nets, and key_valid_q reaches the hit AO332 on M7.
     - medium
     - The plan lists every tapped net with its top layer. key_valid_q is
       taken from its buffered copy on M1 to M3, and every ECO route is
       held to M2 to M5.
     - Sign-off's frozen check with V5 to M9, V9 and Pad as frozen layers.
   * - E3
     - Chain 2 grows to 572 flops, an even count of inverting stages, so
       it no longer inverts. Release 1.0's patterns fail on it.
     - medium
     - The plan states it, and the patterns are made again from the ECO
       netlist.
     - The scan shift simulation on the ECO netlist, all 16 chains.
   * - E4
     - "The top needs nothing new" was wrong: the top's LVS and flat timing
       use the block's GDS, netlist and parasitics, and the tester the
       IDCODE and chains.
     - medium
     - The plan and the integration notes say what the top takes again.
       The abstract and port timing stay as they were.
     - The ECO's hand-off set, with its LEF compared to release 1.0's.
   * - E5
     - Leaving test mode gives no minimum length of the resets after
       test_mode clears, so CR could keep scanned data. This predates the
       ECO.
     - medium
     - None in ECO 1. Closed in ECO 2: the specification's "Leaving test
       mode" gives the resets, their lengths in edges of each clock and
       what holds if they are shorter.
     - ECO 2's bench: +test=tap's exit at exactly the specified length
       after random register values, and the scan shift simulation's exit
       at that length after a random scan load on the ECO 2 layout.
   * - E6
     - Equivalence register by register holds only if the RTL gates
       rsp_hit alone and the IDCODE's capture term is the RTL's.
     - low
     - The RTL patch gates rsp_hit's load with the bit, and the IDCODE's
       default becomes 0x24A1_0001.
     - Sign-off's equiv against the patched RTL's synthesis, and rtl
       against the patched RTL.
   * - E7
     - "Fills are still written" had no condition, though a fill can be
       dropped under traffic.
     - low
     - The specification says that only an otherwise idle block fills
       every level that a walk read.
     - +test=inval, walks on an idle block with the bit set, then cleared.
   * - E8
     - "Every lookup that starts after the response" cannot be seen at the
       ports.
     - low
     - The specification gives the rule by the request's acceptance
       against the write's AHB response.
     - +test=inval, reads counted per walk with the bit set.
   * - E9
     - The plan gave 35 and 24 cells a cluster, its table 36 and 25.
     - low
     - The text says 36 and 25.
     - The spare check's counts.

1 GHz grade review
------------------

The plan's section "1 GHz speed grade" went to a reviewer with the
specification and the plan only. The rows give the faults shown and what
was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The levers for the stage-2 address register (+24 ps) and the ingress
       ready register (+39 ps) take hold buffers off D nets, but the repair
       and the ECO's hold rule put one back on any endpoint under 11 ps, and
       an SLVT swap also shortens the hold path. "Hold does not depend on
       the period" ignores that.
     - high
     - The plan no longer counts on moving hold buffers. The grade closes
       those classes by synthesis at 1.0 ns and repair to a 30 ps setup
       margin, and the plan's claim is corrected. Hold repair in the grade
       works to 14 ps, after sign-off read one input 2.2 ps under the
       flow's 12.
     - The grade's sign-off slack check at SS and FF in both modes, and
       the grade's run record.
   * - G2
     - Holding the 80 egress payload registers in the west margin adds about
       120 um to their data paths from the response queue, a class that
       loses the whole 111 ps and has no row.
     - medium
     - The grade does not fence the registers. The gate copies are placed
       by the timing-driven placer beside the registers that each serves.
     - The grade's sign-off slack check, where the queue to payload paths
       are the egress pipeline class.
   * - G3
     - 650 and 450 ps of external delay do not follow from the clock. The
       SoC's repeater delay is absolute, and at 720 and 500 ps the inside
       budgets at 1.0 ns would be 250 and 450 ps (tbu_rsp_ready about
       -75 ps before any fix).
     - high
     - The budgets are the specification's limits for the grade. The
       integration notes state that the grade needs the SoC's TBU and AXI4
       paths within 650 and 450 ps of core_clk.
     - Integration notes, "1 GHz grade".
   * - G4
     - The grade is a new netlist with new chains under the same IDCODE, so
       a tester that reads 0x24A10001 at wafer sort can load release 1.1's
       chain description onto a grade die.
     - medium
     - None in the design. The grade keeps release 1.1's logic, IDCODE and
       IDR by its requirement. The integration notes say that the test
       program must select the grade from the lot's product code, since
       the die cannot tell it. Closed for later parts in ECO 2, whose
       IDCODE 0x34A10001 no earlier release answers. 1.1, 2.0 and 3.0 keep
       their shared IDCODE on their masks.
     - The integration notes' table of every release's IDCODE, IDR version
       and chain description; ECO 2's bench reads the new IDCODE and IDR.
   * - G5
     - At 1 GHz the obvious fab_clk is core_clk divided by two from one
       PLL, and a fixed phase defeats the synchronizers' MTBF argument.
       Resolution time per stage also falls by 111 ps. Neither document
       gives tau or an MTBF target.
     - medium
     - The integration notes require fab_clk from a source asynchronous to
       core_clk, as the specification states, and estimate the MTBF at both
       grades from SS simulations of the flop cells ("Synchronizer MTBF").
     - ``make mtbf``, an estimate with no target to meet, listed in the
       README. The crossing check of the grade's sign-off run judges the
       synchronizers' structure.
   * - G6
     - The macro clock advance has a lower bound only, and the stage-2
       address pins pay the whole lead at SS (about 60 to 90 ps). The read
       cycle table of "Caches and the read cycle" was not restated at
       1.0 ns.
     - medium
     - The tree stage keeps its target of 45 ps at FF and the grade's run
       record gives the lead of every macro at both corners with the
       address pins' slack.
     - The grade's sign-off slack check and the port skew and macro
       advance project check.
   * - G7
     - The shift drop of 0.48% and 0.50% was carried over from release 1.0,
       although the grade is a new layout, and VSS at 1.25 times is 1.29%.
     - low
     - The grade's shift drop is measured on its own layout and the plan
       gives the estimate only as such.
     - The shift IR project check on the grade's layout.
   * - G8
     - The ingress ready register row charged a register-to-register loss
       of 111 ps but counted the hold buffer of an input path as its lever.
     - low
     - The row is taken out of the lever table. The grade's figure for the
       class is read from its sign-off run.
     - The grade's sign-off slack check.
   * - G9
     - The walk cache hit lever used +122.0 ps before ECO 1's gate, but the
       ECO record gives 109 ps, so the synthesized gate saves 18 ps, not 31,
       and the class reaches about +19.5 ps, under the goal.
     - medium
     - The plan takes 109 ps and marks the class as one to watch. The grade
       synthesizes the gate into the hit logic and reads the class from its
       sign-off run.
     - The grade's sign-off slack check.

Compact derivative review
-------------------------

The plan's section "Compact derivative" went to a reviewer with the
specification and the plan only. The rows give the faults shown and what
was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The drop was expected from bump counts alone (1.8% and 1.5%), but
       release 2.0's own rails differ by 1.38 times at counts 8/7 apart,
       and moving the array changed the first floorplan's drop from 0.98%
       to 2.01%. With 12 bumps the die takes no more, and the plan did not
       say which rail takes which site.
     - medium
     - The floorplan's drop was computed for both checkerboard phases and
       three row positions. The plan takes the placement with the lowest
       worse rail, a VDD bump at (74.927, 78.3) um with release 2.0's rows
       (1.17% and 1.27% against 1.04% and 0.95% for release 2.0), scales
       its expectation from that, and the integration notes give each
       bump's rail.
     - Sign-off's drop check on the derivative and the shift IR project
       check; the floorplan runs in the run record.
   * - C2
     - Release 1.0's spare grid, applied to the smaller strip, gives about
       170 um2 of spares, 1.9% to 2.0% of the routed cells, at or under the
       2% floor, and the narrow west margin leaves no open bin beside the
       request port tiles.
     - medium
     - The spare grid pitch is a setting, 18 um for the derivative (2.73%
       of cell area on cp-route-3), and a cluster with no open bin beside
       its tile takes the nearest open one. cp-route-1 read 1.98% at 20 um.
     - The spare-cell project check on the derivative.
   * - C3
     - A restitch after the tree could take in the spare flops on the group
       clock leaves, unbalance the chains past 1%, and the leaf order and
       the 6% budget rested on nothing measured.
     - medium
     - The restitch reorders only each chain's own flops, traced in the
       netlist, so membership, lengths, groups and ends are kept, and it
       stops on any difference when it traces the chains again. The plan
       states the leaf order. On cp-route-3 hold buffers are 3.22% and hold
       at FF +11.1 ps in func and +11.3 ps in shift.
     - The floorplan check (chains, balance, no spare on a chain), the
       scan-link count and the scan shift simulation on the derivative.
   * - C4
     - Without the late clock on tbu_rsp_ready's registers and with a tree
       rebuilt in a narrower die, the block's clock arrivals move, and the
       plan gave the SoC no figure for them.
     - medium
     - The integration notes give the derivative's clock insertion by
       clock and corner, which the SoC balances at the port. The budget at
       the TBU port is still the specification's 650 ps.
     - ``make compact-clock-insertion``; sign-off's clock check of port
       skew.
   * - C5
     - The grade's floorplan check holds release 1.0's frozen die and core
       and its LEF, and the plan's channels of 10 um or more, all of which
       the derivative fails by design.
     - low
     - The derivative has its own settings, sign-off configuration without
       a frozen table, outline held by the floorplan check from those
       settings, and a channel minimum of 8.0 um from its placed trial.
     - The floorplan check and its moved-outline bad case on the
       derivative.
   * - C6
     - The section called the pin order new and then kept, and listed only
       the abstract of what the SoC receives, not the bump map with rails,
       the chain description or the timing models.
     - low
     - The order is kept and the positions are new. The integration notes
       list every deliverable that changes. The chain description that no
       IDCODE told apart from release 2.0's gets its own IDCODE in ECO 2.
     - Integration notes, "Compact derivative" and "ECO 2".
   * - C7
     - The south edge seemed not to hold AHB-Lite, irq and scan group 1 in
       its second quarter.
     - low
     - No change: the groups' stretches are set from the quarter points
       and do not overlap. The plan now gives them in um.
     - The floorplan check of pin sides and the floorplan's own rule check.
   * - C8
     - The interface specification gave core_clk as 900 MHz only.
     - low
     - Its clock row names both periods.
     - The specification.
   * - C9
     - The scaling estimate predicted C's strip use equal to release 2.0's,
       but C had more congestion than B before repair, and B's 29.8 ps was
       a distance from the mean, not a spread.
     - low
     - The plan chooses on the trial's figures and says what the estimate
       missed.
     - The run record's outline table.

ECO 2 review
------------

The plan's section "ECO 2" and the specification went to a reviewer with
those two documents only. The reviewer worked the response channel, the
SYNC, resets, the exit from test mode and the tester's view through them.
The rows give the faults shown and what was done. ECO 2 also closes rows
E5, G4 and C6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - core_rst_n had no minimum length. It reaches the registers two
       edges after the pin while the port controls follow the pin, so a
       pulse of one or two edges lets tbu_req_ready or axi_arvalid rise
       before the reset lands, and that request or AR handshake is lost.
       This predates ECO 2.
     - high
     - The specification's Resets table gives core_rst_n a minimum of 3
       core_clk edges and says what a shorter pulse does.
     - The specification only. No bench run holds core_rst_n for exactly 3
       edges.
   * - H2
     - The rule for a new flop's leaf allowed a leaf behind a clock gate,
       which would stop a pointer or valid flag with the gate.
     - high
     - The edit takes only leaves of the group clocks
       (clknet_leaf_*_core_clk_group0 to 3) whose sinks are all flops. The
       plan says so.
     - Sign-off's equivalence of the ECO netlist with the patched RTL,
       with the clock gates in the netlist; the bench's netlist
       simulation.
   * - H3
     - The specification gave tbu_rsp_ready two cell inputs and three
       flops, the plan three gates and seven flops.
     - medium
     - Both give the routed netlist's count: the input buffer, three cell
       inputs, seven flops by name.
     - The specification's "Response channel" and the run record's count
       on the routed netlist.
   * - H4
     - tbu_rsp_valid's cell takes the core_rst_n pin, an input, so the
       path from core_rst_n to tbu_rsp_valid runs from port to port, and
       neither document named its exception.
     - medium
     - The specification names the path as untimed, as for the other three
       port controls, whose false path from core_rst_n has its written
       reason in the constraints. The valid flags reach the output through
       one AND cell.
     - The constraints' reason; sign-off's exceptions check.
   * - H5
     - The specification said a two-input multiplexer per bit, the plan an
       AND-OR gate with buffered selects and an output buffer, and the
       placement of the gate was not fixed.
     - medium
     - The specification gives the routed structure: one AND-OR cell per
       bit, the selects and data from registers directly or through an
       inverter or buffer, the output buffer, five to seven cells in series.
       The gates go to the mean place of their nets.
     - The run record's depth count on the routed netlist; sign-off's
       setup and hold at the outputs.
   * - H6
     - The plan said that sync_busy and the BIST wait for an empty egress,
       did not say that slot 1 carries an epoch bit, and the specification
       let the BIST wait only for walks and commands, though a TBU that
       holds tbu_rsp_ready low would hold it off.
     - medium
     - Each slot carries its epoch and valid flag, and the SYNC counts
       both slots by epoch as it counted the port register. The
       specification now says that the BIST also waits until every
       response has been taken, as every release did.
     - +test=inval (SYNC behind held responses), +test=bist_traffic.
   * - H7
     - No verification was named for the ECO, and the Murphi models still
       hold one port register.
     - medium
     - The plan lists the equivalence runs, the bench cases and the
       project checks. The models are not changed: they hold the egress as
       a queue whose entries carry the epoch to the handshake, and the
       second slot adds an entry without changing a rule.
     - Sign-off's equiv and rtl on the ECO; the bench patch; the project
       checks on the ECO layout. The models: open, argued only.
   * - H8
     - test_mode also clears through tap_trst_n, which the exit rule did
       not count from, and the plan's reason for leaving the rule to the
       SoC justified the length, not the choice.
     - medium
     - The count starts at the Update-DR or the tap_trst_n edge that
       clears test_mode. The plan gives the reason that the SoC's test
       controller drives all three signals, and that a counter in the
       block would need flops off the chains ahead of the clock
       multiplexers.
     - The specification's "Leaving test mode"; +test=tap's last section
       (random values in every writable register, five responses held,
       exit at exactly 4 edges of each clock, every register read back at
       its reset value and a first translation), which fails on a 4-stage
       reset pipe and on a reset filter of 5 samples.
   * - H9
     - irq is held only by test_mode, so it may pulse between the
       Update-DR and the first fab_clk edge, and the list of what breaks
       with a short reset left out AHB-Lite and a lasting irq.
     - medium
     - The specification tells the SoC to ignore irq until the resets are
       released, and lists irq and HREADYOUT and HRESP among the effects
       of a short reset.
     - The specification.
   * - H10
     - The bound of 4,000 rerouted nets lay under its own derivation
       (2,158 and as many again) and left out the repair's nets.
     - medium
     - The bound is 2 x 2,154 + 3 x 346 = 5,400, with the repair's three
       nets for each of at most 346 endpoints.
     - Sign-off's goal on nets_rerouted.
   * - H11
     - The bound of 50 moved cells was asserted, not derived.
     - medium
     - The plan counts the endpoints the edit can leave under 11 ps (170
       D inputs and 176 scan links) and two cells pushed aside per buffer,
       700.
     - Sign-off's goal on cells_moved.
   * - H12
     - The balance moves 35 new flops into another group's column, and the
       plan gave no distances or effect on the leaves.
     - medium
     - The plan gives each group's new flops, their distance to the leaf
       buffer and to slot 0's bit, and why the balance wins.
     - The plan's table; sign-off's setup and hold on those flops' paths;
       the scan shift simulation.
   * - H13
     - 4 fab_clk edges did not ensure that the core half had reset before
       the synchronizers towards the fabric half emptied.
     - low
     - The last 2 of the 4 fab_clk edges come after the fourth core_clk
       edge.
     - The specification.
   * - H14
     - The one spare core_clk edge holds only if test_mode reaches all the
       clock multiplexers within a core_clk period, which nothing
       constrains.
     - low
     - None in this change. test_mode is a static control that is not
       timed.
     - Open.
   * - H15
     - The free area counted the macro band.
     - low
     - The plan counts the placement rows only (1,155 and 1,281 um2 free)
       and gives the edit's 85 um2 of added cells.
     - The plan.
   * - H16
     - The timing estimates took the port mean and not its latest allowed
       arrival, and gave no breakdown for tbu_rsp_ready or its hold.
     - low
     - The plan uses the mean plus 10 ps, breaks down both paths and says
       what follows a miss.
     - The run record's worst paths before and after.
   * - H17
     - Counts disagreed: 948 new cells, 166 slot registers, three modules.
     - low
     - The plan lists the 170 registers and four files and gives the
       edit's counts from its own summary.
     - The plan.
   * - H18
     - The plan did not list every deliverable, and nothing held the power
       grid below M8 or the bumps.
     - low
     - The plan and the integration notes list the netlist, SPEF, GDS,
       DEF, models, chain description, patterns and reset rule. The grid
       and bump feeds are compared with the start's.
     - ``make grid-compare`` and its bad case; the hand-off set with the
       chain description.

Release 3.1 review
------------------

The changed text of the specification, the plan and the integration notes
for release 3.1 went to a reviewer with those documents and the
requirements only. The rows give the faults shown and what was done. Four
further concerns (the 4 KB rule against the queue's wrap, the bit budget of
the stream tag, the 26-handshake count and the half-cycle paths of the
TAP) were worked through and did not hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - A request that hits every cache finds its leaf read on its stage-2
       lookup at edge 6. The previous AR slot went to another read found
       on a stage-2 response and registered reads wait, so the
       alternation gives the slot away twice and the read rises at edge
       10, against the required 8.
     - high
     - A walker's read found on a stage-2 response gives way to the
       registered reads in the cycle before a new request's stage-2
       response, so the new request's leaf read never follows a granted read
       of that kind and goes first. The bound of 2(N + 1) handshakes stands
       for it too (release 3.2).
     - +test=burst, the issue latency with registered reads and reads on
       read data competing, and the command fetch and a full walk with
       arready high on every second cycle (run record "Release 3.2: the AR
       channel under any arready pattern").
   * - J2
     - The text made INV_VA remove entries of its ASID in any stream,
       while walks in flight are marked by ASID and VMID. An INV_VA of
       another VMID then seemed to promise the removal of an entry that a
       walk of the stream still fills after the scan.
     - high
     - The specification gives INV_VA's scope as before, the entries of
       ASID and VMID, and says that entries of the ASID in other VMIDs may
       be removed as well. INV_VMID likewise.
     - The specification.
   * - J3
     - "The previous lookup" could be read to include new requests'
       lookups, which then let the lookup on read data win every slot.
     - medium
     - The alternation counts walker lookups only, as the RTL does, and
       the specification says so.
     - The specification; +test=burst bounds every request's wait.
   * - J4
     - A scan load can leave done and fail bits, which a core reset now
       keeps while a run bit is 1.
     - medium
     - Every run bit must be 0 before a scan, and the exit rule says so.
       tap_trst_n clears the request at once, and a capture reads done
       only while the request stands.
     - The specification.
   * - J5
     - A walk that ends on read data and one that ends on a stage-2 hit in
       the same cycle had no defined order.
     - medium
     - The specification defines the finish edge of each kind, so the
       fast response goes first then.
     - The specification.
   * - J6
     - The version table said that version 0x12 behaves as 0x11, and the
       Murphi models were not changed for the new arbiters and scopes.
     - medium
     - The version table lists release 3.1's changes. The models are not
       changed.
     - Open for the models.
   * - J7
     - A flood of requests that fault at the configuration cache could
       hold a walker step at that port, if such a step exists.
     - low
     - None. The configuration cache is not changed in this release.
     - Open.
   * - J8
     - A stage-2 page that holds stage-1 tables is moved and INV_IPA
       alone is queued. Walk-cache entries read through the old page stay.
     - low
     - The specification asks for INV_STREAM or INV_VMID as well.
     - The specification.
   * - J9
     - An AHB write begun before core_rst_n may end with OKAY, and its
       effect is not given.
     - low
     - None in this release.
     - Open.
   * - J10
     - The rule that tbu_req_valid stays high had no exception for
       core_rst_n.
     - low
     - Added.
     - The specification.
   * - J11
     - The integration notes still gave the rising update edge.
     - low
     - They give the falling edge for release 3.1.
     - The integration notes.
   * - J12
     - The AR text named twelve walkers where the rest uses N.
     - low
     - Written for N walkers.
     - The specification.
