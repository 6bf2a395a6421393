Release 1.0
===========

Release 1.0 is commit ``19ba745``. ``make release``, which is ``make
signoff`` with the release bars (``--release``, under which nothing may
stand open), ran in a fresh clone of it with an empty build folder (run
signoff-6). It rebuilt synthesis to GDS at eight threads in about five
minutes, and ``final.def`` and ``final.v`` came out byte for byte those of
route-10 in the working tree (md5 ``d5f4bcc5`` and ``fc60387a``). It then
wrote the hand-off views and ran the whole sign-off and, beside it, the
project's checks with their bad cases.

Sign-off took 35 minutes and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  crossings    8 of 8 items passed, 184 s
    PASS  lvs          7 of 7 items passed, 314 s
    PASS  bench        21 of 21 items passed, 585 s
    PASS  coverage     3 of 3 items passed, 636 s
    PASS  rtl          6 of 6 items passed, 641 s
    PASS  slack        42 of 42 items passed, 790 s
    PASS  gatesim      24 of 24 items passed, 1269 s
    PASS  drc          3 of 3 items passed, 1542 s
    PASS  mutants      2 of 2 items passed, 1686 s
    PASS  ir           2 of 2 items passed, 1761 s
    PASS  clocks       28 of 28 items passed, 2081 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS halong_tcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The die-area goal of the frozen outline is among the goals::

    die_area_um2  36785 (at most 36785)

The project's checks, one after another on the same layout::

    PROJECT CHECK PASS check-floorplan          PROJECT CHECK PASS check-floorplan-bad
    PROJECT CHECK PASS check-floorplan-moved    PROJECT CHECK PASS scan-shift
    PROJECT CHECK PASS scan-shift-bad           PROJECT CHECK PASS ijtag-sim
    PROJECT CHECK PASS ijtag-sim-bad            PROJECT CHECK PASS reset-x
    PROJECT CHECK PASS reset-x-bad              PROJECT CHECK PASS slvt-share
    PROJECT CHECK PASS slvt-share-bad           PROJECT CHECK PASS hold-buffers
    PROJECT CHECK PASS hold-buffers-bad         PROJECT CHECK PASS utilization
    PROJECT CHECK PASS utilization-bad          PROJECT CHECK PASS spare-cells
    PROJECT CHECK PASS spare-cells-bad          PROJECT CHECK PASS port-skew
    PROJECT CHECK PASS port-skew-bad            PROJECT CHECK PASS ir-shift
    PROJECT CHECK PASS ir-shift-bad

=================================  ===================================
figure                             signoff-6
=================================  ===================================
setup slack, func SS               +35.1 ps
hold slack, FF, func and shift     +10.9 ps
hold slack, SS                     +24.4 ps
port skew (sign-off)               28.4 ps
clock latency / skew, core_clk SS  315 / 48 ps
IR drop, VDD / VSS                 1.39% / 0.93% at 76.2 mW (estimate)
IR drop in shift, 1.25 times       0.48% / 0.50% at 15.3 mW (estimate)
coverage, lines / branches         99.0% / 97.5%
mutants, all / control             100% / 95.0%
die area                           36,785.3 um2
cells (sign-off's count)           61,242, of which 1,682 spares
cell area (sign-off's count)       8,713.3 um2, spares included
wire length                        758,792 um
=================================  ===================================

What this run leaves out, as its notes say:

- The DRC deck ran on 77 of the 384 windows, and 86,588 markers in the 15
  rules that stock blocks also break were not judged. ASAP7 has no LVS
  deck: the GDS's metal and vias were traced to the cells' pins.
- The macros' timing views are typical only, and their power is the
  specification's figure, so paths through them, power and IR drop are
  estimates.
- tap_trst_n is a crossing taken on its reason, with +test=resets standing
  in for it. Shift mode was not searched for crossings, and the scan
  clocks toggle in no bench run; the scan shift simulation covers the
  chains.
- Mutant 101 survives (see the README).

Hand-off set
------------

``make handoff HANDOFF_RUN=signoff-6`` then ran in the same clone. It wrote
the views, copied the results of signoff-6 and of the project checks after
matching the judged DEF and GDS by sha256, and ran the model check, which
missed by up to 1.02 ps over its 3 ps limit at 21 of 2,060 port checks
("Hand-off set and model check of route-7", section "Release 1.0"). The
target as committed stopped there, so the manifest was written by its own
script in the clean clone::

    build/handoff/MANIFEST.csv: 75 files of run signoff-6, commit 19ba74502dd7, tree clean

The set is in the build folder of that clone and is not committed. It holds
the GDS, the abstract LEF, the netlist, the SPEF, the SDC of both modes, the
Liberty of func and shift at SS and FF, the routed database and its DEF,
the results, the model check and the manifest.

Release 1.1
===========

Release 1.1 is commit ``75f295a``: release 1.0 with ECO 1 ("ECO 1 on
route-10"). ``make release`` ran in a fresh clone of it with an empty
build folder (run signoff-8). It signs off both levels, one after the
other, each with the release bars and with its project checks beside it,
and took 5,810 s, 96 min 50 s of wall time on 15 cores::

    make signoff SIGNOFF_FLAGS=--release: 5810 s (96 min 50 s) wall time,
    exit 0, started 2026-12-20 23:35 UTC, commit 75f295a, 15 cores

The clone rebuilt route-10 byte for byte (``final.def`` md5 ``d5f4bcc5``,
``final.v`` ``fc60387a``, as in release 1.0), and ECO 1 on it byte for byte
the eco1-1 of the working tree (``final.def`` ``eefb804b``, ``final.v``
``df47c81d``). The GDS differs between builds only in the time stamps of
its records.

Release 1.0's level, on route-10, gave the figures of signoff-6 again::

    PASS  equiv        6 of 6 items passed, 180 s
    PASS  slack        42 of 42 items passed, 516 s
    PASS  gatesim      24 of 24 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 1568 s
    PASS  mutants      2 of 2 items passed, 1682 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS halong_tcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 1's level, on eco1-1, gave the figures of signoff-7 again::

    PASS  frozen       17 of 17 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  slack        42 of 42 items passed, 557 s
    PASS  rtl          6 of 6 items passed, 744 s
    PASS  gatesim      24 of 24 items passed, 1379 s
    PASS  drc          3 of 3 items passed, 1481 s
    PASS  mutants      2 of 2 items passed, 1604 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS halong_tcu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project checks passed on both layouts: the 21 of release 1.0 on
route-10, and on eco1-1 the same 21 with the patched sources' bench, cases
and expected values, the spare check's used-list bad case and the LEF
comparison with its bad case, 24 in all.

=================================  ====================  ====================
figure                             route-10              eco1-1
=================================  ====================  ====================
setup slack, func SS               +35.1 ps              +35.7 ps
hold slack, FF, func and shift     +10.9 ps              +10.9 ps
hold slack, SS                     +24.4 ps              +24.4 ps
port skew (sign-off)               28.4 ps               28.4 ps
IR drop, VDD / VSS                 1.39% / 0.93% at      the same (estimate)
                                   76.2 mW (estimate)
coverage, lines / branches         99.0% / 97.5%         99.0% / 97.5%
mutants, all / control             100% / 95.0%          100% / 95.0%
frozen: cells added, removed,      --                    1, 1, 0, 0; 48 nets
resized, moved; nets rerouted                            rerouted
wire length                        758,792 um            759,083 um
=================================  ====================  ====================

What this run leaves out is what signoff-6 left out, and ECO 1's own items
("ECO 1 on route-10", "Not done or not checked").

Release 2.0
===========

Release 2.0 is commit ``67557a6``: the 1 GHz grade of release 1.1's logic
on g1-route-8 ("1 GHz grade: closure"), with releases 1.0 and 1.1 as they
were. ``make release`` ran in a fresh clone of it with an empty build
folder (run signoff-12). It signs off the three levels, one after the
other, each with the release bars and with its project checks beside it::

    make signoff SIGNOFF_FLAGS=--release: 10676 s (177 min 56 s) wall time,
    exit 0, started 2026-12-21 05:27 UTC, commit 67557a6, 15 cores

CI ran a clean clone of the next commit, ``653ecbd``, beside it for the
first 18 minutes, so the wall time holds that load too.

The clone rebuilt route-10 byte for byte (``final.def`` md5 ``d5f4bcc5``,
``final.v`` ``fc60387a``), ECO 1 on it byte for byte (``eefb804b``,
``df47c81d``), and the grade's g1-route-8 byte for byte the layout of the
working tree (``final.def`` ``1a6c0249``, ``final.v`` ``a351d6fa``).
Release 1.0's constraint files now read their period and budgets from
``constraints/halong_tcu_budgets.sdc``, and the stage scripts have the
grade's steps, which release 1.0 does not use, so these rebuilds are what
shows that its constraints and flow are unchanged in effect.

Release 1.0's level, on route-10, and ECO 1's level, on eco1-1, gave the
figures of signoff-6 and signoff-8 again::

    SIGNOFF PASS halong_tcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS halong_tcu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's level, on g1-route-8::

    PASS  equiv        6 of 6 items passed, 412 s
    PASS  frozen       4 of 4 items passed, 446 s
    PASS  crossings    8 of 8 items passed, 553 s
    PASS  electrical   13 of 13 items passed, 784 s
    PASS  slack        42 of 42 items passed, 788 s
    PASS  power        4 of 4 items passed, 1297 s
    PASS  gatesim      24 of 24 items passed, 1504 s
    PASS  ir           2 of 2 items passed, 1567 s
    PASS  drc          3 of 3 items passed, 1772 s
    PASS  mutants      2 of 2 items passed, 1886 s
    PASS  clocks       28 of 28 items passed, 2160 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS halong_tcu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project checks passed on all three layouts: the 21 of release 1.0 on
route-10, the 24 of ECO 1 on eco1-1, and on g1-route-8 the 21 with release
1.1's bench, cases and expected values and the LEF comparison with release
1.0 with its bad case, 23 in all.

=================================  ====================  ====================
figure                             eco1-1 (release 1.1)  g1-route-8 (2.0)
=================================  ====================  ====================
core_clk period                    1.111 ns              1.0 ns
setup slack, func SS               +35.7 ps              +31.0 ps
hold slack, FF, func and shift     +10.9 ps              +12.3 ps
hold slack, SS                     +24.4 ps              +30.4 ps
port skew (sign-off)               28.4 ps               46.9 ps
power, workload at TT (estimate)   76.2 mW               84.4 mW
leakage                            1.42 mW               1.49 mW
IR drop, VDD / VSS (estimate)      1.39% / 0.93%         1.54% / 1.12%
shift IR at 1.25 times, VDD / VSS  0.48% / 0.50%         0.52% / 0.53%
SLVT share of logic cells          7.2%                  15.9%
hold buffers, share of cell area   6.10%                 6.15%
least macro advance at FF          41.0 ps               41.4 ps
frozen against route-10            1, 1, 0, 0; 48 nets   ports, pins, pin
                                   rerouted              order, outline: 0
                                                         changes
wire length                        759,083 um            748,341 um
=================================  ====================  ====================

The grade's hand-off set was built in the same clone after the run, with
``make handoff-1ghz HANDOFF_RUN=signoff-12``: 87 files of signoff-12 at
commit 67557a6, tree clean. Its model check passes in all four runs, with
0 of 2,060 port checks missed::

    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

What this run leaves out is what signoff-6 and signoff-8 left out, and the
grade's own items ("1 GHz grade: closure", "What was not tried").

Release 3.0
===========

Release 3.0 is commit ``4bc10e1``: the compact derivative of the 1 GHz
grade on cp-route-3 (the record of the compact derivative), with releases
1.0, 1.1 and 2.0 as they were. ``make release`` now signs off four levels:
release 1.0 on route-10, ECO 1 on eco1-1, the grade on g1-route-8 and the
derivative on cp-route-3, each with the release bars and with its project
checks beside it.

Two attempts came before the run that signs it off:

- signoff-14, in a fresh clone, ran the levels in waves of two side by
  side, as ``SIGNOFF_WAVES`` gave before ``4fae161``. Release 1.0's and
  ECO 1's levels, each with its project checks beside it, filled the
  47 GB machine: the project checks' builds and ECO 1's sign-off were
  paused with SIGSTOP to let release 1.0's level go on, and the kernel
  then killed ECO 1's sign-off process all the same ("Out of memory:
  Killed process 7542 (python3) ... anon-rss:9806392kB", 11:28:40 UTC).
  The run was stopped. Since ``4fae161`` each wave holds one level, on
  every core.
- signoff-15, in a fresh clone of ``4fae161``: its first invocation rebuilt
  route-10 (``final.def`` md5 ``d5f4bcc5``, ``final.v`` ``fc60387a``),
  eco1-1 (``eefb804b``, ``df47c81d``) and g1-route-8 (``1a6c0249``,
  ``a351d6fa``) byte for byte, and then stopped in the derivative's
  synthesis on a full disk, which older build folders had filled. Once
  they were deleted, ``make release`` was invoked again in the same clone,
  and that second invocation was cut off in release 1.0's level when the
  machine was shut down and replaced. Nothing of it was kept.
- signoff-16 is the release run, below, on the new machine with an empty
  build folder.

``make release`` ran in a fresh clone of ``4bc10e1`` with an empty build
folder (run signoff-16). Every layout was built first, one after the
other at eight threads, and the four levels then ran one after the other
on all 15 cores::

    make signoff SIGNOFF_FLAGS=--release: 22462 s (374 min 22 s) wall time,
    exit 0, started 2026-12-21 12:21 UTC, commit 4bc10e1, 15 cores, waves
    full eco1 1ghz compact

The builds took 55 minutes and the four levels 76 to 84 minutes each, of
which the sign-off runs took 53 to 58 and the project checks, one after
the other beside them, the rest. While ECO 1's level ran, the derivative's
hand-off views and its model check's timing runs were made in the same
clone on core 13, so that the hand-off set could follow the release at
once. Neither writes a file that a level reads.

The clone rebuilt every layout byte for byte in the first 55 minutes:
route-10 (``final.def`` md5 ``d5f4bcc5``, ``final.v`` ``fc60387a``),
eco1-1 (``eefb804b``, ``df47c81d``), g1-route-8 (``1a6c0249``,
``a351d6fa``) and the derivative's cp-route-3 (``971221aa``,
``47d040ab``), the layout that signoff-13 signed off.

Release 1.0's level on route-10, ECO 1's level on eco1-1 and the grade's
level on g1-route-8 gave the figures of signoff-6, signoff-8 and
signoff-12 again::

    SIGNOFF PASS halong_tcu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS halong_tcu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS halong_tcu_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative's level, on cp-route-3::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  placement    4 of 4 items passed, 81 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 115 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  bench        21 of 21 items passed, 191 s
    PASS  macros       11 of 11 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 255 s
    PASS  equiv        6 of 6 items passed, 339 s
    PASS  crossings    8 of 8 items passed, 394 s
    PASS  lvs          7 of 7 items passed, 774 s
    PASS  electrical   13 of 13 items passed, 798 s
    PASS  parasitics   3 of 3 items passed, 798 s
    PASS  rtl          6 of 6 items passed, 798 s
    PASS  corners      11 of 11 items passed, 804 s
    PASS  slack        42 of 42 items passed, 804 s
    PASS  routing      6 of 6 items passed, 1275 s
    PASS  gatesim      24 of 24 items passed, 1289 s
    PASS  power        4 of 4 items passed, 1380 s
    PASS  drc          3 of 3 items passed, 1439 s
    PASS  mutants      2 of 2 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 1595 s
    PASS  exceptions   3 of 3 items passed, 3152 s
    PASS  clocks       28 of 28 items passed, 3153 s
    PASS  constrained  19 of 19 items passed, 3153 s
    PASS  sdc          28 of 28 items passed, 3154 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS halong_tcu_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The die-area goal and the plan's integration margins are among its six
goals, and the record check found the figures that signoff-13 recorded::

    figures: die_area_um2=31297 core_area_um2=28970 cell_area_um2=8475.2
      wire_length_um=7.5604e+05 power_mw=84.661 period_ns=1
      setup_slack_ns=0.026087 hold_slack_ns=0.010668

The project checks passed on all four layouts: the 21 of release 1.0 on
route-10, the 24 of ECO 1 on eco1-1, the 23 of the grade on g1-route-8,
and on cp-route-3 the 21 with release 1.1's bench, cases and expected
values and the scan-link count with its bad case, 23 in all.

=================================  ====================  ====================
figure                             g1-route-8 (2.0)      cp-route-3 (3.0)
=================================  ====================  ====================
die                                234.9 x 156.6 um,     199.854 x 156.600 um,
                                   36,785.3 um2          31,297.1 um2
core_clk period                    1.0 ns                1.0 ns
setup slack, func SS               +31.0 ps              +26.1 ps
hold slack, FF                     +12.3 ps              +10.7 ps
cell area (sign-off)               --                    8,475.2 um2
power, workload at TT (estimate)   84.4 mW               84.7 mW
wire length                        748,341 um            756,041 um
=================================  ====================  ====================

The project checks on cp-route-3 read the figures of the derivative's
record again (hold buffers 3.42% of cell area, SLVT 18.1%, spare cells
2.73%, utilization 64.04%, sign-off's port skew 24.3 ps, 1,225 chain links
between clock leaves).

The derivative's hand-off set was completed in the same clone after the
run, with ``make handoff-compact HANDOFF_RUN=signoff-16``: 87 files of
signoff-16 at commit 4bc10e1, tree clean. Its model check passes in all
four runs, with 0 of 2,060 port checks missed::

    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

It replaces the set built from signoff-13 in the working tree, whose
manifest was first written while the tree held uncommitted changes and
then written again once they were committed.

What this run leaves out is what signoff-6, signoff-8 and signoff-12 left
out, and the derivative's own items (the record of the compact
derivative, "What was not checked").

Release 3.1 schedule
--------------------

This schedule was made while release 3.1 was to be ECO 2's layout as a
fifth level. Release 3.1 became a new layout of corrected logic instead,
released with its own level alone (below).

Release 3.1 adds ECO 2 as a fifth level. Release 3.0's run took 374
minutes for four levels, one level a wave with its project checks beside
it, so five would take well over six hours that way. Each level's time and
memory were read from signoff-16's records: the level logs and reports,
and a sample of the machine's memory use every minute.

=======  ==============  ==================  ===============  ==================
level    sign-off (min)  peak with its       project checks   checks' own peak
                         checks (GB)         (min)            (GB)
=======  ==============  ==================  ===============  ==================
full     59.2            24.3                85.8             3.9
eco1     58.2            29.5                86.6             4.9
1ghz     60.2            28.2                81.8             4.0
compact  52.6            26.4                72.9             3.2
eco2     48.1            29.3                76 to 80, est.   not measured
=======  ==============  ==================  ===============  ==================

The eco2 row is signoff-17 in the working tree at ``-j 11``, with other
jobs beside it, and its project checks are an estimate. The four builds
took 46.4 minutes with a peak of 7.3 GB. In each sign-off run the last 22
to 26 minutes are two single-threaded audits that hold 10 to 14 GB, and in
the project checks the two scan shift simulations take about 61% of the
time.

``make signoff`` now runs the project checks in two lanes of three cores of
their own, level by level, and the sign-off runs one at a time on the
remaining nine. The two lanes are expected to finish before the last
sign-off run, with a peak of about 37 to 39 GB. Five levels are then
expected to take about 347 minutes: 67 for the builds and 280 for the
five sign-off runs. Running two sign-off runs side by side would overlap
one run's audits with the next one's first part, but that reaches 35 to
41 GB before the check lanes, where signoff-14 ran out of memory. Release
3.1 is therefore made as two runs of one clone, ``make release
SIGNOFF_LEVELS="full eco1 1ghz"`` (about 209 minutes) and ``make release
SIGNOFF_LEVELS="compact eco2"`` (about 138 minutes), each with its own
wall-time record. The estimates take a sign-off run on nine cores to last
about as long as on fifteen, which only ECO 2's run on eleven supports.

Release 3.1
===========

Release 3.1 is commit ``b73c690``: ECO 2's logic (interface version 0x12)
with five corrections, laid out again in release 3.0's outline as
r31-route-3 (run record "Release 3.1: five corrections and a new layout").
ECO 2's own layout, eco2-2, is not released.

``make release SIGNOFF_LEVELS=r31`` ran in a fresh clone of ``b73c690``
with an empty build folder (run signoff-22). The level's build makes
release 3.0's layout and views too, for the LEF and grid comparisons, and
the four earlier levels were not signed off again::

    make signoff SIGNOFF_FLAGS=--release: 2990 s (49 min 50 s) wall time,
    exit 0, started 2026-12-22 20:53 UTC, commit b73c690, 15 cores, levels
    r31, waves r31, project checks in 2 lanes

The clone rebuilt cp-route-3 byte for byte (``final.def`` ``971221aa``,
``final.v`` ``47d040ab``) and r31-route-3 byte for byte, the layout that
signoff-21 signed off in the working tree (``final.def`` ``6c689558``,
``final.v`` ``b4ea3069``, ``scan_chains_tree.json`` ``5b82ed1c``). The
builds took 27 minutes, most of it the two sets of hand-off views on one
thread each.

The level ran on nine cores with its project checks in a lane of three
beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  crossings    8 of 8 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  coverage     3 of 3 items passed, 565 s
    PASS  bench        21 of 21 items passed, 586 s
    PASS  electrical   13 of 13 items passed, 601 s
    PASS  slack        42 of 42 items passed, 606 s
    PASS  routing      6 of 6 items passed, 936 s
    PASS  drc          3 of 3 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1028 s
    PASS  gatesim      24 of 24 items passed, 1031 s
    PASS  mutants      2 of 2 items passed, 1156 s
    PASS  clocks       28 of 28 items passed, 1470 s
    PASS  sdc          28 of 28 items passed, 1471 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS halong_tcu_r31: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(size, structure, grid, rtl, macros, parasitics, corners, power,
exceptions and constrained passed as well.) The record check found the
figures that signoff-21 wrote, setup +55.4 ps at SS and hold +11.4 ps at
FF among them. The 27 project checks passed in
the lane beside it: the derivative's 21 with the copy's bench, cases and
expected values, the chain-link count, the LEF comparison with release 3.0
(539 pins, the same) and the grid comparison with cp-route-3 (69,057
special shapes unchanged), each with its bad case. A CI run of e80aa3d
started in the run's last minute, beside the last project checks.

The hand-off set was built in the same clone after the run, with ``make
handoff-r31 HANDOFF_RUN=signoff-22``. A first build at b73c690 held 87
files without the chain description. Commit 69034cd adds the chain
description to the target, and the set built again at that commit, pulled
into the clone, holds 88 files of signoff-22, tree clean. Its model check
passes in all four runs, with 0 of 2,060 port checks missed::

    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

What this run leaves out is what signoff-16 left out, and the items of
release 3.1's run record, "What was not checked here".


Release 3.2
===========

Release 3.2 is commit ``f9dc3a1``: release 3.1's logic with the AR channel
bounded under every arready pattern, laid out again in release 3.0's
outline as r32-route-1 (run record "Release 3.2: the AR channel under any
arready pattern").

``make release SIGNOFF_LEVELS=r32`` ran in a fresh clone of ``f9dc3a1``
with an empty build folder (run signoff-25). The level's build makes
release 3.0's layout and views too, for the LEF and grid comparisons, and
neither the four earlier levels nor release 3.1's were signed off again::

    make signoff SIGNOFF_FLAGS=--release: 2787 s (46 min 27 s) wall time,
    exit 0, started 2026-12-23 00:38 UTC, commit f9dc3a1, 15 cores, levels
    r32, waves r32, project checks in 2 lanes

The clone rebuilt cp-route-3 byte for byte (``final.def`` ``971221aa``,
``final.v`` ``47d040ab``) and r32-route-1 byte for byte, the layout that
signoff-24 signed off in the working tree (``final.def`` ``256c548a``,
``final.v`` ``a9de57b8``, ``scan_chains_tree.json`` ``6c03dd9a``).

The level ran on nine cores with its project checks in a lane of three
beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  crossings    8 of 8 items passed, 134 s
    PASS  lvs          7 of 7 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  bench        21 of 21 items passed, 414 s
    PASS  slack        42 of 42 items passed, 475 s
    PASS  coverage     3 of 3 items passed, 560 s
    PASS  routing      6 of 6 items passed, 699 s
    PASS  gatesim      24 of 24 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1033 s
    PASS  ir           2 of 2 items passed, 1083 s
    PASS  mutants      2 of 2 items passed, 1167 s
    PASS  clocks       28 of 28 items passed, 1386 s
    PASS  sdc          28 of 28 items passed, 1387 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS halong_tcu_r32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(size, placement, structure, grid, macros, electrical, parasitics,
corners, rtl, power, constrained and exceptions passed as well.) The
record check found the figures that signoff-24 wrote, setup +44.4 ps at SS
and hold +11.3 ps at FF among them. The 27 project checks passed in the lane
beside it: the derivative's 21 with the copy's bench, cases and expected
values, the chain-link count, the LEF comparison with release 3.0 (539
pins, the same) and the grid comparison with cp-route-3 (69,057 special
shapes unchanged), each with its bad case.

The hand-off set was built in the same clone after the run, with ``make
handoff-r32 HANDOFF_RUN=signoff-25``. It holds 88 files of signoff-25 with
the chain description, commit f9dc3a1, tree clean, and its model check
passes in all four runs, with 0 of 2,060 port checks missed::

    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

What this run leaves out is what signoff-16 left out, and the items of
release 3.2's run record, "What was not checked here".

Release 3.3
===========

Release 3.3 is commit ``a79928a``: release 3.2's logic with a request
accepted only for a walker that is free on its launch edge, laid out again
in release 3.0's outline as r33-route-8 (run record "Release 3.3: a walker
free on the launch edge").

``make release SIGNOFF_LEVELS=r33`` ran twice, each time in a fresh clone
with an empty build folder. The level's build makes release 3.0's layout
and views too, for the LEF and grid comparisons, and neither the four
earlier levels nor those of releases 3.1 and 3.2 were signed off again.

signoff-27 ran at ``798191e``, whose bench did not yet have the BIST
section that catches mutant 16 (run record, "Layout"). It gave SIGNOFF
PASS under the release bars, 29 checks with the record, and the 27
project checks passed beside it::

    make signoff SIGNOFF_FLAGS=--release: 3017 s (50 min 17 s) wall time,
    exit 0, started 2026-12-23 06:01 UTC, commit 798191e, 15 cores, levels
    r33, waves r33, project checks in 2 lanes

signoff-28 ran at ``a79928a``, whose sources differ from ``798191e``'s
only by that section (the commits between them change documents), and is
the release run::

    make signoff SIGNOFF_FLAGS=--release: 3122 s (52 min 2 s) wall time,
    exit 0, started 2026-12-23 06:59 UTC, commit a79928a, 15 cores, levels
    r33, waves r33, project checks in 2 lanes

Both clones rebuilt cp-route-3 byte for byte (``final.def`` ``971221aa``,
``final.v`` ``47d040ab``) and r33-route-8 byte for byte, the layout that
signoff-26 signed off in the working tree (``final.def`` ``4ccd8bf9``,
``final.v`` ``fe28ff5f``, ``scan_chains_tree.json`` ``a34eed7a``).

The level of signoff-28 ran on nine cores with its project checks in a lane
of three beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  crossings    8 of 8 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 272 s
    PASS  bench        21 of 21 items passed, 425 s
    PASS  slack        42 of 42 items passed, 639 s
    PASS  coverage     3 of 3 items passed, 639 s
    PASS  routing      6 of 6 items passed, 1038 s
    PASS  drc          3 of 3 items passed, 1257 s
    PASS  gatesim      24 of 24 items passed, 1365 s
    PASS  mutants      2 of 2 items passed, 1460 s
    PASS  ir           2 of 2 items passed, 1463 s
    PASS  clocks       28 of 28 items passed, 1607 s
    PASS  sdc          28 of 28 items passed, 1608 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS halong_tcu_r33: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(size, placement, structure, grid, macros, electrical, parasitics,
corners, rtl, power, constrained and exceptions passed as well.) The
record check found the figures that signoff-26 wrote, setup +49.0 ps at SS
and hold +10.3 ps at FF among them. The mutant check caught 30 of 30 over
all modules and 18 of 20 in control, where signoff-27's bench had caught
29 of 30 and 18 of 20; the two survivors are the equivalent mutants 93 and
103 of the run record. The 27 project checks passed in the lane beside it:
the derivative's 21 with the copy's bench, cases and expected values, the
chain-link count, the LEF comparison with release 3.0 (539 pins, the same)
and the grid comparison with cp-route-3 (69,057 special shapes unchanged),
each with its bad case.

The hand-off set was built in the same clone after the run, with ``make
handoff-r33 HANDOFF_RUN=signoff-28``. It holds 88 files of signoff-28 with
the chain description, commit a79928a, tree clean, and its model check
passes in all four runs, with 0 of 2,060 port checks missed::

    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

What this run leaves out is what signoff-16 left out, and the items of
release 3.3's run record, "What was not checked here".
