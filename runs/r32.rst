Release 3.2: the AR channel under any arready pattern
=====================================================

Release 3.2 is release 3.1's logic with the AR channel's arbiter bounded
under every arready pattern, laid out again with release 3.1's scripts in
release 3.0's outline as r32-route-1 (``make r32-final``). The patches are
``eco/r32_rtl.patch`` for the RTL and ``eco/r32_bench.patch`` and
``eco/r32_bench_under_load.patch`` for the bench, applied on top of
release 3.1's in ``build/r32/src``. Release 3.1's level
(``signoff/halong_tcu_r31.toml``, ``make r31-TARGET``) is no longer built
by ``make signoff`` or CI. Its layout r31-route-3 was built and signed off
at b73c690, and the level last ran at 1a3b0cc.

Defect and fix
--------------

A new request's leaf read, found on the pipeline's stage-2 lookup, went
ahead of the round-robin at every grant, so that the issue latency held
while registered reads waited. That left registered reads every second
slot only while the port had room on every edge. With arready high on
every second cycle a grant can be made only on every second edge, new
requests are accepted on every second edge, and their leaf reads can fall
on exactly those edges. The command fetch and the walkers' registered
reads then get no slot while the traffic lasts, so a SYNC does not
complete and a walk that reads its tables is not answered.

``eco/r32_rtl.patch`` changes three modules:

- ``tcu_axi_rd``: a grant to a read found on a stage-2 response while
  registered reads or the command fetch wait is followed by a grant from the
  round-robin, for a new request's leaf read too. The flag that says so
  clears when nothing waits.
- ``tcu_axi_rd`` and ``tcu_s2_cache``: in the cycle before a new request's
  stage-2 response, which the cache's key register tells one edge ahead, a
  walker's read found on a stage-2 response gives way to the round-robin.
  With arready high the new request's leaf read then never follows a
  granted read of that kind.
- ``tcu_s2_cache`` and ``halong_tcu``: the ingress raises tbu_req_ready
  early for a walker whose leaf has just returned only if that walker's
  stage-2 lookup goes at once. The check already counted new requests,
  scans and fills, but not the alternation of the lookup on read data
  against registered lookups, which release 3.1 added.

The third change came from the first bench run of the first two. With the
AR rule alone, the leaf reads under load (``+test=burst``, 8-cycle memory)
reached 10 edges from acceptance, against 8. A trace showed the request
accepted for walker 5 on edge 89,585, whose leaf had returned on 89,583:
the walker's stage-2 lookup on that data lost its turn to registered
lookups, answered on 89,589, and the request waited for the walker until
the stage-2 lookup of edge 89,593. The trial loads of release 3.1's record
with a 1- or 4-cycle memory, run again here, reached 11 and 10 edges on
release 3.1's logic and 7 on release 3.2's. In the 4-cycle trial one timed
request read more than its leaf on both logics, which the bench counts as a
fault of the load, so only the 1-cycle load went into the bench.

Tests
-----

Both bench patches were written from the specification and the report of
the case, and each check was run on release 3.1's logic with release 3.2's
bench.

- The paced section of ``+test=burst`` (``eco/r32_bench.patch``) raises
  arready on every second cycle at either phase, floods warmed requests of
  two contexts on every cycle, and after 1,000 cycles publishes a SYNC and
  offers a request of a context never translated, for memories of 1, 2, 4
  and 8 cycles. The command fetch must come within 30 AR handshakes of the
  AHB response of the CMDQ_PROD write (2(N + 1) and four for the queue's
  registers), each read of the cold walk within 54 handshakes of the return
  of its previous one, the cold request must be answered within 4,000
  cycles and the SYNC must complete within 4,200 while the flood lasts.
  The bounds are derived in ``model/gen_cases.py``.
- The leaf reads under load run a second time with a 1-cycle memory
  (``eco/r32_bench_under_load.patch``), with the issue latency bound at 8.

=============================  =========================  =========================
check                          release 3.1's logic        release 3.2's logic
=============================  =========================  =========================
paced, memory 1, both phases   cold walk waits 55         cold walk 767 / 726
                               handshakes after 7 reads,  cycles, SYNC 784 / 752,
                               unanswered in 4,000        19 handshakes at most
                               cycles, SYNC not done
paced, memory 2, even / odd    fails / passes             663 / 668 cycles
paced, memory 4, both phases   fails as at memory 1       578 cycles
paced, memory 8, both phases   passes                     540 / 560 cycles
command fetch, every case      0 to 1 handshakes          0 to 1 handshakes
leaf reads under load,         9 edges, 3 of 160          7 edges at most
memory 1                       requests over 8
leaf reads under load,         8 edges at most            7 edges at most
memory 8
=============================  =========================  =========================

On release 3.1's logic the burst run stopped with lines such as::

    watched walk of sid 01b0 ... has waited 55 AR handshakes for its next read after 7 reads, bound 54
    CMDQ_CONS still 288 after 4200 cycles, waiting for 289: a published command has not completed
    watched request ... unanswered 4000 cycles after its acceptance: walker 6 made 7 reads,
      and 2047 AR handshakes went to others since the last returned
    leaf read c0d71a54d9c0 by walker 10 raised 9 edges after its request was accepted, above 8

The command fetch came within one handshake of the write's response in
every case on both logics, so its check was run on a copy of release 3.2's
RTL in which the fetch is held from the round-robin for 128 cycles. It
failed there in all eight cases::

    no command fetch (ARID 15) in the 30 AR handshakes after the AHB response of the write of
      CMDQ_PROD, 2(N + 1) + 4

``model/gen_cases.py --check`` regenerates every case byte for byte, and the
existing records of the burst case are unchanged but for the message of the
first load section. The burst run takes about 0.3 s more.

Layout
------

r32-route-1 is the layout of the release, built by ``make r32-final`` at
eight threads in about 7 minutes with no change to release 3.1's flow.
Flow figures on the sign-off extraction::

    func_slow    setup      46.16  hold      29.76
    func_fast    setup     163.72  hold      11.34
    shift_fast   setup     709.13  hold      11.34
    cells 60693, cell area 8708.1 um2
    hold buffers 3045, 259.6 um2 (2.98% of cell area)

signoff-23 on r32-route-1, with release 3.1's bench, passed 28 checks and
failed the record, which had no row for the level yet.
signoff-24, with both bench patches and ``--record``, wrote the level's
figures to ``runs/signoff.csv``.

=============================  ====================  ====================
figure                         r31-route-3           r32-route-1
                               (signoff-21)          (signoff-24)
=============================  ====================  ====================
cells synthesized              46,309                46,223
setup, func SS                 +55.4 ps              +44.4 ps
hold, FF                       +11.41 ps             +11.34 ps
power, workload at TT (est.)   85.00 mW              85.33 mW
wire length                    798,973 um            756,310 um
=============================  ====================  ====================

The project checks on r32-route-1 read the TBU port registers within
17.8 ps of their mean at SS and the AXI4 ones within 9.3 ps, the macros
clocked at least 43.1 ps ahead at FF, hold buffers at 3.16% of cell area,
SLVT at 18.5% of logic cells, spares at 2.71%, the starting utilization at
64.63%, shift IR at 0.58% and 0.63%, and 1,293 of 9,358 chain links between
clock leaves. core_clk reaches the registers at 353.7 ps at SS in mean
(``make r32-clock-insertion``), 16.4 ps earlier than in release 3.1 and
30.7 ps later than in release 3.0.

What was not checked here
-------------------------

- The report's case with an 8-cycle memory did not reproduce in the bench,
  where release 3.1's logic passes both phases, and the command fetch got
  a slot within one handshake in every case on both logics. Every AHB write
  reaches the core at the same parity of core_clk in the bench, so the
  fetch's start against the flood cannot vary.
- The bound of 2(N + 1) handshakes follows from the arbiter's rule. The
  bench bounds the cold walk's reads, the fetch and the answers, and sees
  no other walker's waiting read at the pins.
- The Murphi models were not changed for the arbiters of releases 3.1 and
  3.2.
