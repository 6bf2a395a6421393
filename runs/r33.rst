Release 3.3: a walker free on the launch edge
=============================================

Release 3.3 is release 3.2's logic with a request accepted only for a
walker that is free on its launch edge, laid out again with release 3.2's
scripts in release 3.0's outline as r33-route-8 (``make r33-final``). The
patches are ``eco/r33_rtl.patch`` for the RTL and ``eco/r33_bench.patch``
and ``eco/r33_bench_bist.patch`` for the bench, applied on top of release
3.2's in ``build/r33/src``.
Release 3.2's level (``signoff/halong_tcu_r32.toml``, ``make r32-TARGET``)
is no longer built by ``make signoff`` or CI. Its layout r32-route-1 was
built and signed off at f9dc3a1, and the level last ran in CI, with a
byte-for-byte rebuild of r32-route-1, at 4522fe4.

Defect
------

Release 3.2 raised tbu_req_ready as soon as a walker's stage-1 leaf
arrived, on the prediction that the walker would be free on the launch
edge. The stage-2 lookup of the leaf's output address answers two cycles
later. On a miss the walk goes on to read stage-2 tables, no walker is
free on the launch edge, and the accepted request waits in the port
register until some other walk ends. Under a mix of warm and cold walks
with a 64-cycle memory, about one warm request in six raised its leaf read
9 to 69 edges after acceptance, against the 8 that the requirements allow.

A prediction from the hit itself would cost a cycle. The hit of a lookup
made from the registered beat is known 74 edges after the acceptance of
the walk's own request. It raises tbu_req_ready on that edge, the next
request is accepted one edge later and launched one after that, so the
walker completes a walk every 75 cycles. A trial of that form passed every
issue-latency check and failed the bench's own walk-interval bound::

    FIGURE walk_interval_cycles 6.23
    BENCH FAIL 21192.500 ns: walk interval 6.234 above 74.40 / 12 walkers

The hit must therefore be known one cycle earlier, in the cycle that the
walker decodes the registered beat, so the stage-2 macros must take the
lookup's set from the R pins on the edge that loads the R register.

Fix
---

``eco/r33_rtl.patch`` changes six modules:

- ``tcu_s2_cache``: a stage-1 table or page descriptor is looked up from
  the pins. Its output is its own address, so the set is folded from the
  beat alone, and the beat's ID selects only the owning walker's half and
  whether it waits for a stage-1 beat. The key is registered beside the
  set. A beat with the table bit set in either half takes the walker
  lookups' slot, but not twice in a row while a registered lookup waits,
  and the macros read in every such slot, so that the beat's ID reaches
  neither the chip enables nor the registered lookups' grant. The cache
  shows the compare's walker and its hit to the ingress and the walkers.
- ``tcu_walker``: the walker reads from the cache's compare register
  whether its lookup on read data went, and tells the top when a hit in
  this cycle's compare ends its walk (the lookup of a page leaf being
  decoded, or a registered lookup of its output address) and when its walk
  may end in a waiting response. The latter counts the one-cycle steps and
  the end of the pipeline from their state and registered flags.
- ``halong_tcu``, ``tcu_egress`` and ``tcu_ingress``: a walker counts as
  free two edges ahead when the compare of its last lookup hits and its
  response is sure to leave on the next edge: no response waits, no walk
  can begin to wait on this edge, and the queue keeps room for two.
- ``tcu_axi_rd``: the beat at the pins goes to the cache, and the
  registered copy of the decoded read ID goes.

A 2 MB block's output address mixes the VA into its set, so a block leaf
waits for a registered lookup.

Bench and trials
----------------

``eco/r33_bench.patch`` adds sections to ``+test=burst``, written from the
specification and the report without the RTL: twelve walkers, arready and
tbu_rsp_ready high, a warm context of 64 pages on their own 4 KB stage-2
pages, translated twice first, and a cold context of 512 pages at random
VAs and IPAs, with a request offered on every cycle, three warm to one
cold, at memories of 64, 8 and 1 cycles. Each warm request whose walker
made no other read is timed from its accepting edge to the edge that
raises axi_arvalid for its leaf read, and a run fails on any request over
8 edges or when fewer than half are timed.

=====================  ==============================  ==============================
section                release 3.2's logic             release 3.3's logic
=====================  ==============================  ==============================
memory 64              893 timed, 138 over 8, worst    900 timed, every one at 7
                       69 edges
memory 8               1,199 timed, 46 over 8, worst   1,200 timed, every one at 7
                       16
memory 1               1,187 timed, 14 over 8, worst   1,200 timed, every one at 7
                       13
=====================  ==============================  ==============================

On release 3.2's logic the burst run stops with::

    issue latency histogram, edges:requests 7:751 8:4 9:3 10:4 11:1 12:3 13:7 14:5 15:2 16:3 17-32:44 33-64:58 65-128:8
      69 edges, accepted on edge 120056, leaf read 2fc507c7b780 by walker 5
    BENCH FAIL 147975.500 ns: 138 of 893 timed leaf-only requests raised their leaf read more than 8 edges after acceptance, the slowest 69

The twelve runs take 13.2 s in all, under the bench's 40 s. ``model/gen_cases.py
--check`` regenerates every case byte for byte, and the burst case is
unchanged up to its new sections. The generator now refuses a case that
would overflow the bench's operation or read lists, which the burst case
fills to 89%.

Three further trials were made outside the bench and are not committed:

- A cut copy of each logic counted the cycles in which a request stays in
  the port register for want of a walker. It found none in any of the
  twelve runs on release 3.3's logic, and 322 to 25,585 in eight of them on
  release 3.2's.
- The same logic built with NUM_WALKERS = 6, for workload, random and
  burst: every timed leaf read in the burst sections came 7 edges after
  acceptance, and the walk interval was 12.32 cycles, 73.9 / 6 (the runs
  stop on the 9.5-cycle bound, which holds for eight walkers or more).
- A stream of leaf-only walks whose stage-1 leaves are 2 MB blocks, made
  from the workload case with a changed copy of the generator. Its walks
  read only the leaf, but take 13 edges from acceptance to the leaf read on
  both logics, over the 8 required, because the pipeline's walk-cache
  lookup finds no level-2 table and the walk looks up level 1 before the
  read. The walk interval is 6.66 cycles on release 3.2's logic and 6.82 on
  release 3.3's. The generator's copy also had to stop the model from
  filling the walk cache with block descriptors, which the specification
  does not cache.

Layout
------

The pin path set the layout's closure. Each trial below was built by
``make r33-final`` at eight threads with the RTL of the step it names,
from the working tree.

===========  ==============================================  ===========  ===========
run          RTL or flow change                              setup at SS  stage-2
                                                                          advance, FF
===========  ==============================================  ===========  ===========
r33-route-1  the set found in each walker from the pins,     -183.1 ps    --
             blocks too (9992d57)
r33-route-2  the set in the stage-2 cache, the registered    -116.0 ps    52.6 ps
             lookups' grant kept off the beat's ID
r33-route-3  the VA's part of a block's set from each        -129.8 ps    57.1 ps
             walker
r33-route-4  tables and pages only from the pins             -41.3 ps     59.0 ps
r33-route-5  as r33-route-4 with the macros' read in every   stopped      31.2 ps at
             beat's slot, and two delay buffers ahead of     after the    the tree
             each stage-2 macro's clock                      tree
r33-route-6  the same with one delay buffer                  +13.6 ps     45.1 ps
r33-route-7  the beat's ID as an index into the walkers'     +48.3 ps     31.3 ps
             flags, and no slot for a beat without a table
             bit, with one delay buffer
r33-route-8  the same with no delay buffer (db48a4a)         +47.9 ps     42.7 ps
===========  ==============================================  ===========  ===========

In r33-route-1 to r33-route-6 the worst path ran from axi_rdata or axi_rid
to the stage-2 macros, whose clock is about 80 ps ahead of their registers
at SS while the pins' budget counts from the registers' mean. The delay
buffers gave that path time back, but the advance they left at FF moved
with each layout, and r33-route-7 fell under the plan's 35 ps. Once the
beat's ID indexed the walkers' flags the path needed no delay buffer, so
r33-route-8 has none and the flow is release 3.2's. Its worst path is::

    Startpoint: axi_rid[0] (input port clocked by core_clk)
    Endpoint: u_s2_cache.u_way1.u_macro
                          348.6  348.6   clock network delay (propagated)
                          450.0  798.6 v input external delay
                                1095.7   data arrival time
                          223.6 1223.6   clock network delay (propagated)
                                1143.6   data required time
                                  47.9   slack (MET)

Flow figures of r33-route-8 on the sign-off extraction::

    func_slow    setup      47.94  hold      25.05
    func_fast    setup     170.99  hold      11.03
    shift_fast   setup     679.99  hold      11.03
    cells 58999, cell area 8530.9 um2
    hold buffers 2681, 228.5 um2 (2.68% of cell area)

signoff-26, with the RTL and burst patches and ``--record``, passed 28
checks and wrote the level's figures to ``runs/signoff.csv``::

    PASS  slack        42 of 42 items passed, 284 s
    PASS  bench        21 of 21 items passed, 409 s
    PASS  clocks       28 of 28 items passed, 1198 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS halong_tcu_r33: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ====================  ====================
figure                         r32-route-1           r33-route-8
                               (signoff-24)          (signoff-26)
=============================  ====================  ====================
cells synthesized              46,223                45,260
setup, func SS                 +44.4 ps              +49.0 ps
hold, FF                       +11.34 ps             +10.33 ps
power, workload at TT (est.)   85.33 mW              84.84 mW
wire length                    756,310 um            758,646 um
=============================  ====================  ====================

The 27 project checks on r33-route-8, run from the working tree beside
signoff-26, passed. They read the TBU port registers within 11.7 ps of their
mean at SS and the AXI4 ones within 17.2 ps, the macros clocked at least
42.7 ps ahead at FF (the stage-2 macros 42.7 and 43.7 ps), hold buffers at
2.87% of cell area, SLVT at 16.0% of logic cells, spares at 2.66%, the
starting utilization at 64.29%, shift IR at 0.57% and 0.61%, and 1,253 of
9,383 chain links between clock leaves. core_clk reaches the registers at
330.1 ps at SS in mean (``make r33-clock-insertion``), 23.6 ps earlier than
in release 3.2 and 7.1 ps later than in release 3.0.

Sign-off's mutant draw changes with the RTL. Three of its mutants survive
on release 3.3's bench:

- Mutant 103 (control) inverts a walker's walk-cache hit flag at
  allocation, release 3.2's mutant 101, which is equivalent.
- Mutant 93 (control) makes the stage-2 cache's compare valid for a new
  request's lookup as well. It is equivalent: that lookup's walker is in
  its pipeline phases, where neither the prediction of its end nor the
  grant of a lookup on read data reads the compare's walker.
- Mutant 16 lets the BIST start while a walk or a request in the port
  register is still in progress, as long as no read is outstanding and no
  response waits. The bench did not time a BIST request against work in
  flight, so ``eco/r33_bench_bist.patch`` adds a section to
  ``+test=bist_traffic``, written from the specification without the RTL:
  the run bits are held in Pause-DR and Update-DR is timed in whole tap_tck
  periods against the acceptance of one request, a fault decided from the
  cached configuration, a leaf-only walk or a walk from swept caches, 56
  BISTs in all. SR is polled over AHB: when BIST_ACTIVE is first read no
  accepted request may be unanswered and no read outstanding, no response,
  read or acceptance may happen while it stays 1, and the BIST must end
  with its done bits and no fail bit. The run passes on release 3.3's
  logic and fails on a copy with mutant 16::

      BENCH FAIL 35963.470 ns: SR.BIST_ACTIVE on edge 35963 with sid 0004 ssid 00000/0 va 010000000588 tag 222 w0 x0 p1 unanswered, accepted on edge 35945, update on edge 35913
      BENCH FAIL 35963.470 ns: SR.BIST_ACTIVE with 1 AXI4 reads outstanding

  bist_traffic now takes about 3.7 s. signoff-27, the release run of
  798191e, had the bench without this section, and signoff-28, that of
  a79928a, has it.

What was not checked here
-------------------------

- A walk to a 2 MB block takes 13 edges to its leaf read on both logics,
  which misses the requirement's 8, and a stream of them completes a walk
  every 6.82 cycles, 0.16 more than on release 3.2's logic. 1 GB blocks
  were not measured. Neither is mended here.
- The Python model fills the walk cache with block descriptors, which the
  specification does not cache. The bench's cases use 4 KB leaves, where
  the two agree.
- The rule that a walker counted as free is free on the launch edge was
  checked by the bench's timing of leaf reads and by the cut copy's count,
  not by a proof.
- The Murphi models were not changed for the arbiters of releases 3.1 to
  3.3.
