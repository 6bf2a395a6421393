Hand-off set and model check of route-7
=======================================

The hand-off set of route-7 was built with ``make handoff HANDOFF_RUN=route-7``
on commit ``51f02e2`` with the hand-off changes not yet committed, so its
manifest gives that commit and a modified tree. The build folder was seeded
with route-7's layout and synthesis, and no layout stage ran again. The
results were taken from the route-7 build that had passed sign-off and the
project checks (``HANDOFF_SIGNOFF`` and ``HANDOFF_CHECKS`` named its
folders). Its sign-off report names route-7's ``final.def`` and
``final.gds`` by sha256, and the set's copies have the same digests::

    judged      build/layout/final.def sha256 8c2215f73304f1ea5f7234beddd832462d888cc8063ec62d7576205269246135
    judged      build/layout/final.gds sha256 5f467861ec8d3a6034cb221b04e5dd2838852de277af71a173d7afafe5aa0e92

That build was then taken over by a sign-off run of a later layout, which
replaced route-7's sign-off folder and project reports. The model check was
run once more after that, and ``make handoff`` could no longer find its
sources, as it should. The ``results/`` of the set were therefore put back
from a copy that the same results step had written from route-7's run, whose
19 files have the digests that the first complete manifest gave them, and
the last manifest was written by ``scripts/handoff_manifest.py`` alone.

The set holds the GDS, the abstract LEF, the routed netlist, one SPEF for
all corners, the SDC of each mode, a Liberty model for func and shift at SS
and FF, the routed database and its DEF, the sign-off results, the model
check and the manifest. Sign-off's own SS, TT and FF extractions of route-7
are one file byte for byte, so one SPEF is handed off.

Model check
-----------

``make model-check`` times the block's ports twice for each mode and
corner, both times in OpenSTA. The flat run links the routed netlist with its
SPEF and reads the copies of the constraints that the model was written
from. The model run links a top (``model_top.v``) whose only instance is the
model cell, each port wired to a top port of the same name, and reads the
constraints of the flat run that name only ports and clocks: clocks and
their uncertainty, port delays, loads, the case value of scan_en and the
port exceptions, without the derates. For each input we take the worst
setup and hold slack over the paths from it, and for each output the worst
over the paths to it, with its arrival after the launching edge.

The port budgets are taken from the clock at the port, because the model
has no register inside to refer to. The slacks are therefore not sign-off's,
and input hold slacks near -270 ps at SS are the clock latency, which both
runs see alike.

The derates of the delay arcs
-----------------------------

The first run failed. The models as the router wrote them had the block's
derates in their port checks but not in their clock-to-output arcs, so every
output read about 5% early for setup and as much late for hold. The Liberty
session now scales those arcs by the block's cell and net derates (1.05 late,
0.95 early). Func mode at SS, worst difference of each interface's outputs:

==========  ======  ==========  ==========
interface   check   as written  scaled
==========  ======  ==========  ==========
TBU         setup   +28.61 ps   -3.63 ps
TBU         hold    +26.79 ps   -8.27 ps
AXI4        setup   +35.38 ps   +0.71 ps
AXI4        hold    +34.20 ps   +0.94 ps
AHB-Lite    setup   +13.24 ps   +2.51 ps
AHB-Lite    hold    +10.00 ps   -0.17 ps
tap_tdo     setup   +14.26 ps   -0.33 ps
tap_tdo     hold    +13.74 ps   -0.16 ps
misses              382         0
==========  ======  ==========  ==========

A difference is the model's slack less the flat slack, so a positive one is
a model that reads better than the netlist. The 382 misses were the setup
and hold of all 191 outputs.

Results
-------

Worst difference of each interface, model against flat, in ps:

=========  ================  ========  ========  ========  ========
interface  check             func SS   func FF   shift SS  shift FF
=========  ================  ========  ========  ========  ========
TBU        input setup       -7.56     -4.41
TBU        input hold        -4.70     -3.38
TBU        output setup      -3.63     -2.57
TBU        output hold       -8.27     -3.30
AXI4       input setup       -0.70     -0.16
AXI4       input hold        -4.68     -3.05
AXI4       output setup      +0.71     -0.46
AXI4       output hold       +0.94     +0.75
AHB-Lite   input setup       -0.35     -0.18
AHB-Lite   input hold        -5.32     -2.67
AHB-Lite   output setup      +2.51     +2.20
AHB-Lite   output hold       -0.17     -0.06
resets     input setup       -0.17     -0.06
resets     input hold        +0.86     +0.37
TAP        input setup       -0.11     +0.05     -0.11     +0.05
TAP        input hold        -5.52     -2.90     -5.52     -2.90
TAP        output setup      -0.33     -0.10     -0.33     -0.10
TAP        output hold       -0.16     -0.10     -0.16     -0.10
scan       input setup                           +2.64     +1.05
scan       input hold                            +0.18     +0.10
scan       output setup                          -0.40     -0.28
scan       output hold                           +0.85     +0.21
=========  ================  ========  ========  ========  ========

Of the 2,060 port checks judged, 2,016 differ by 1 ps or less. The check
passes::

    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

The larger differences come from the two timers and not from the models.
Flat runs in the router itself, with the same constraints, agreed with the
models within 0.71 ps at every judged port, in both modes at both corners
(in shift mode with scan_en held as the block's constraints hold it, see
below). OpenSTA and the router read the same netlist and SPEF up to 7.9 ps
apart (the hold of tbu_req_ready) and 7.6 ps (the setup of tbu_rsp_ready).
Of the 44 checks that differ by more than 1 ps, 20 read worse with the
model, by up to 8.27 ps, and 24 read better, by up to 2.64 ps: irq at both
corners, five AXI4 input holds at SS by 1.0 to 1.1 ps, and the scan inputs
in shift mode.

Limits
------

A model may read a slack at most 3 ps better or 10 ps worse than the flat
netlist. Only the better direction can hide a miss at the top, so it is held
under half of the 8 ps hold uncertainty that the constraints give every
clock. A worse reading only costs the top margin, and 10 ps is a third of
the 30 ps setup uncertainty of core_clk. The largest values seen are +2.64
ps (scan_in[1], shift SS) and -8.27 ps (tbu_req_ready, func SS), both close
to their limits. On a later layout a miss of under a few ps should first be
compared with the router's flat timing, as above, before the model is
blamed.

Set aside
---------

The ports that the constraints bound by ``set_max_delay
-ignore_clock_latency`` are listed and not judged. A model holds such a
bound only as a check against its clock pin, with the clock latency inside,
so its reading is off by about that latency:

=======================  =====  ===================  ===================
ports                    mode   SS                   FF
=======================  =====  ===================  ===================
tap_trst_n               both   +107.9 ps            +67.9 ps
scan_in                  func   +18.3 to +87.3 ps    +9.4 to +44.5 ps
scan_out                 func   -89.3 to -353.2 ps   -57.1 to -208.6 ps
functional inputs        shift  +226.7 to +339.8 ps  +129.5 to +186.4 ps
functional outputs       shift  -261.7 to -299.6 ps  -148.9 to -165.3 ps
=======================  =====  ===================  ===================

The inputs read better with the model, so the top must bound them itself.
For tap_trst_n, the top's own path must stay under 1.1 ns less the block's
part, 79.2 ps at SS in the flat run. The scan ports in func mode and the
functional ports in shift mode take no part in that mode.

In shift mode OpenSTA passes no rising edge through a clock gate whose SE is
held at 1, so the chains that begin or end behind a gate had no path in the
flat run (scan_in 8, 9, 12 and 15, scan_out 0, 8, 9 and 14). Once it has
written the top's constraints, the flat run now holds scan_en at 1 on the
9,136 scan flops alone and leaves it free on the 156 gates, and all 16
chains are timed. The gates' clock arcs are then taken for either value of
SE, which in the router's own flat run makes the scan inputs' setup up to
1.95 ps worse at SS (0.87 ps at FF) than with scan_en held. That is most of
the +2.64 ps of scan_in[1].

Bad case
--------

``make model-check-bad`` reads the func SS model with the four clock-to-output
tables of axi_arvalid scaled by 0.98, and passes only if the check fails on
that port alone::

    axi        register to output, setup      73      +15.25  axi_arvalid                -148.36   -133.11
    axi        register to output, hold       73      -11.70  axi_arvalid                 623.01    611.31
    MISS func_ss axi_arvalid output max: model -133.11 ps, flat -148.36 ps, difference +15.25 ps
    MISS func_ss axi_arvalid output min: model 611.31 ps, flat 623.01 ps, difference -11.70 ps
    result: MISS
    model check rejects the bad model: 2 misses, all on axi_arvalid

The results step was also seen to fail. Without a sign-off folder it stops
at ``no sign-off report at build/signoff/full/report.json``, without the
project checks it names the three missing reports, and an earlier sign-off
run of route-7 that had failed was refused with ``verdict FAIL, not PASS``.

Run times
---------

On three cores, ``make handoff-views`` took 2 min 31 s from an empty folder,
and the four model sessions alone took 1 min 13 s side by side. Each flat
OpenSTA run took about 5.5 min on one core, 45 s of it to read the netlist
and SPEF and most of the rest in the searches for each port. The model runs
take a second each, and the whole model check took 12 to 13 min with its
four flat runs side by side. With everything else up to date, the results
and the manifest took 3 s.

Not compared
------------

- Paths inside the block, the clock pins' pulse width and period checks,
  and the clock tree latency arcs of the models.
- Any input slew or output load other than the ones the models were written
  at: ports without a driver and 5 fF loads.
- The TT corner, which has no model.
- The arcs from core_rst_n to the four handshake outputs, which the top's
  constraints make false as the block's do.
- 75 checks in func mode and 511 in shift mode with no path in either run:
  scan_en under its case value, the constant AXI4 outputs, the unread
  inputs, and in shift mode the hold side of the functional ports, which
  have only a maximum delay there.
- The SPEF is the router's extraction and not sign-off's, so the flat run is
  not sign-off's timing either.
- The results step checks the scan shift report against the netlist's sha1,
  but the IJTAG and shift IR reports only by date against the netlist.

Release 1.0
-----------

On route-10, the layout of release 1.0, ``make handoff HANDOFF_RUN=signoff-6``
ran in the fresh clone of ``19ba745`` after the release run, with the four
flat runs side by side on seven cores (5 min 36 s). The model check missed::

    func mode, SS: 960 port checks judged, 15 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 6 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: MISS

All 21 misses are a model that reads better than OpenSTA's flat timing, by
3.00 to 4.02 ps against the limit of 3 ps. They are the input hold of the
AXI4 read data channel at SS (axi_rdata, axi_rid, axi_rlast, axi_rresp,
axi_rvalid, up to +3.38 ps), the setup of one TBU response output
(tbu_rsp_payload[15], +3.00 ps), and in shift mode at SS the hold of
scan_in 4 to 7 (up to +4.02 ps) and the setup of scan_out[6] (+3.52 ps).
The worst readings the other way are -7.50 ps (tbu_rsp_ready setup, func
SS) and -5.73 ps (tap_tms hold).

To tell the model from the timers, the same four flat runs were made once
by hand in the router, on the same netlist, SPEF and constraints, and
compared with the same models and limits (not a make target). Every one of
the 2,060 judged checks then lies within +2.10 and -0.58 ps, 2,047 of them
within 1 ps, and the check passes. The models are faithful to the timer
that wrote them. OpenSTA reads the block's own netlist and SPEF up to 4 ps
differently at these ports, so a top timed in OpenSTA with the models
should allow 4 ps at the block's port holds at SS. The check stays as it
is, with OpenSTA as its reference, and its miss is listed in the README.

The hand-off set was written all the same. ``make handoff`` as committed in
``19ba745`` stopped at the miss before the manifest, so the manifest was
written by ``scripts/handoff_manifest.py`` in the clean clone (75 files of
run signoff-6, commit ``19ba74502dd7``, tree clean). The make target now
writes the set and its manifest with the check's report inside, and then
fails.

``make model-check-bad`` fails on route-10 as it must, with both misses on
axi_arvalid (+16.84 and -10.94 ps). Its second test, that no other port
misses, cannot hold while the base check itself misses, so that line of
the target failed too.

Release 1.1
-----------

``make eco1-handoff HANDOFF_RUN=signoff-8`` wrote the hand-off set of
eco1-1 in the release clone of release 1.1, from that run's sign-off and
project-check results (``MANIFEST.csv``: 75 files of run signoff-8, commit
``0a82f7d``, tree clean; the commit adds only the hand-off scripts' two
fixes to ``75f295a``). Its model check misses as release 1.0's did, on the
same kind of ports: 20 of the 2,060 judged port checks read 3.02 to 3.98
ps better with the model than with OpenSTA's flat timing, 14 of them at
the AXI4 read channel's input hold in func mode at SS and 6 at scan_in
holds in shift mode at SS. The AXI4 output tbu_rsp_payload[15], a miss of
release 1.0 by a few hundredths of a picosecond, passes on 1.1. The ECO's
nets do not reach the ports, so the miss is that of the timers, as above.
The make target wrote the set and its manifest and then failed on the miss.

Cause of the hold miss at SS
----------------------------

The misses are not a difference between the two timers in general. Every
register behind them is clocked through ``core_clk_group1_mux``, the AO22
clock multiplexer of group 1, in both modes. Its select inputs are held by
the case value of test_mode: A2 sits on ``scan_test_mode_n`` (1 in func
mode, 0 in shift mode) and B2 on ``net8851``. OpenSTA keeps the arcs of a
held pin out of the paths, but it still merges their output slew into the
slew at the multiplexer's output. ``scan_test_mode_n`` is driven by a single
INVx2 and reaches A2 with a 285 ps rise slew, so its arc sets the slew at Y
to 32.0 ps, where the switching input alone gives 22.1 ps (A1, core_clk) or
19.8 ps (B1, scan_clk_1). The router that wrote the models drives a held net
at zero slew and leaves its arcs out of the merge. Its A2 arcs would give Y
21.7 to 22.1 ps in shift mode, and Y still reads 19.8 ps there. The larger
slew slows the next buffer (``core_clk_group1_mux_delay8800``) by 3.1 ps in
func mode and 3.8 ps in shift mode, so the whole group's clock reaches its
registers later in OpenSTA's flat run. A later capture clock makes a hold
slack worse, and a later launch clock makes the setup of an output worse.
The five other clock multiplexers and their 46 clones take their selects
from buffered nets at 42 to 91 ps, which is why group 1 alone missed.

The two worst ports, with the falling data edge, in OpenSTA's flat run, in
the router's flat run on the same netlist, SPEF and constraints, and in the
model run (times in ps)::

    axi_rdata[65], func SS hold        OpenSTA   router    difference
      data arrival at D                179.748   179.933   -0.185
      slew at core_clk_group1_mux/Y     32.003    22.120
      core_clk_group1_mux_delay8800     30.778    27.721   -3.057
      core_clk_group1_mux_delay8799     24.642    24.493   -0.149
      rest of the clock path                               +0.051
      clock at CLK                     325.880   322.725   -3.155
      library hold time                  1.985     1.989   +0.004
      slack                           -156.117  -152.782   -3.335
      model: fall_constraint at (0, 0) 144.78 ps, slack -152.78

    scan_in[5], shift SS hold          OpenSTA   router    difference
      data arrival at SI              1349.126  1349.147   -0.021
      slew at core_clk_group1_mux/Y     32.003    19.801
      core_clk_group1_mux_delay8800     30.778    27.002   -3.776
      core_clk_group1_mux_delay8799     24.642    24.460   -0.182
      rest of the clock path                               -0.013
      clock at CLK                    1527.542  1523.571   -3.971
      library hold time                 10.443    10.457   +0.014
      slack                           -196.858  -192.881   -3.978
      model: fall_constraint at (0, 0) 184.88 ps, slack -192.88

Each difference is what the term adds to OpenSTA's slack against the
router's, so the model check's difference is the last one with its sign
turned. The models read the router's flat slack to the hundredth of a
picosecond. The other suspects can be read off the same reports. Neither
run has a driving cell on the ports, so the slew at each port is 0 and the
model's tables are read at their (0, 0) corner, a point of the table with
nothing to interpolate. The clock reconvergence pessimism is 0,
because the input delays are taken at the clock port. The 5% derates and
the clock latency in the hold arcs are those of the router's flat run.

Note that the 6 misses in shift mode were the holds of scan_in 4 to 7 and
the setup of scan_out 6 and 7 (+3.47 and +3.73 ps), not 6 input holds. The
outputs have the same cause through their launch clock.

Fix
~~~

The models are faithful, so ``flow/handoff_liberty.tcl`` and the views are
unchanged. The flat run of ``scripts/model_check.tcl`` now disables, once
all case values are set, every cell arc that the timer holds out by a
constant and whose output still switches, because a held pin never switches
and cannot set the slew of an edge. That is 1,704 arcs in func mode and
1,697 in shift mode: 663 at the AO22 clock multiplexers and their clones,
1,034 from the set and reset pins of flops, and 7 at other gates (func
mode). No path is added or removed, since the timer carries none through
these arcs. Only the slews behind them change. The search takes about 10 s
of each flat run.

Release 1.1's hand-off set (signoff-8) was copied into a build folder and
checked again with ``make -j3 model-check HANDOFF_DIR=build/eco1/handoff
MODEL_CHECK_CORES=12-14``, with ``-o`` on the set's four Liberty files, its
netlist and its SPEF so that make took them as they are. The four flat runs
took 11 to 12 min side by side on three cores. Worst difference of each run,
in ps:

========  =======  =======  ============  ============  ============  ============
run       misses,  misses,  better,       better,       worse,        worse,
          before   after    before        after         before        after
========  =======  =======  ============  ============  ============  ============
func SS   14       0        +3.34         +0.17         -7.48         -7.52
func FF   0        0        +1.80         +0.10         -4.45         -4.46
shift SS  6        0        +3.98         +2.19         -5.60         -5.60
shift FF  0        0        +1.37         +1.08         -3.08         -3.08
========  =======  =======  ============  ============  ============  ============

The classes that missed, with their worst port:

==========  ============  ======================  =====================
run         check         before                  after
==========  ============  ======================  =====================
func SS     input hold    +3.34 (axi_rdata[65])   +0.12 (axi_rdata[65])
shift SS    input hold    +3.98 (scan_in[6])      +0.13 (scan_in[10])
shift SS    output setup  +3.73 (scan_out[7])     -0.06 (tap_tdo)
==========  ============  ======================  =====================

Of the 2,060 judged port checks, 2,030 now differ by 1 ps or less (1,966
before), and the check passes::

    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

The largest reading better with the model is now +2.19 ps, the setup of
scan_in[13] in shift mode at SS, which is the clock gates' SE taken for
either value (see Set aside). ``make model-check-bad`` on the same set
still fails on axi_arvalid alone (+13.83 and -12.35 ps, 2 misses), and its
second test now holds as well.

The side where the model reads worse was not studied and is as before
(-7.52 ps at the setup of tbu_rsp_ready, -5.60 ps at the hold of tap_tms).
The set's own ``model_check/`` and manifest were not rewritten and still
record the miss, and ``make eco1-handoff`` was not run again.

Release 2.0
-----------

The flat run read release 1.0's mode files from its copies of the
constraints, which on the 1 GHz grade's views gave the clocks of 900 MHz
(``create_clock -period 1111`` in the top's constraints) and the 1.1 ns
bounds. It now reads the mode files that the views were written from
(``SDC_NAME``), so the grade is judged at 1.0 ns. On the grade's hand-off
set of the release run (signoff-12, g1-route-8), built with ``make
handoff-1ghz HANDOFF_RUN=signoff-12`` in the release clone, all four runs
pass with the arcs of held pins disabled::

    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

Releases 1.0 and 1.1 with the corrected flat run
------------------------------------------------

The hand-off sets of releases 1.0 and 1.1 that signoff-6 and signoff-8
wrote still carry the miss, because they were made before the flat run
disabled the arcs of held pins. Both were built again in the release clone
of release 2.0 (commit 67557a6, tree clean), from route-10 and eco1-1 as
that clone had rebuilt them byte for byte, with that clone's sign-off
results: ``make handoff HANDOFF_RUN=signoff-12`` and ``make eco1-handoff
HANDOFF_RUN=signoff-12``, on one core, 92 minutes for both. Each manifest
lists 87 files of run signoff-12. Both model checks pass::

    release 1.0 (route-10)
    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

    release 1.1 (eco1-1)
    (the same four lines)
    result: PASS

==========  ==============================  ==============================
release     largest, model better           largest, model worse
==========  ==============================  ==============================
1.0         +2.17 ps, scan_in[13] setup,    -7.57 ps, tbu_rsp_ready setup,
            shift at SS                     func at SS
1.1         +2.20 ps, scan_in[13] setup,    -7.52 ps, tbu_rsp_ready setup,
            shift at SS                     func at SS
==========  ==============================  ==============================

The 21 and 20 misses of signoff-6 and signoff-8 are gone, and the hold
checks of the AXI4 read channel that missed read within 0.5 ps. What those
two sets recorded was the flat run's own error. The sets themselves are
build results and are not committed. The views of the two new sets were
written by the release clone before this run and were not compared with
the sets of signoff-6 and signoff-8 file by file.
