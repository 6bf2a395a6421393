Synchronizer MTBF
=================

``make mtbf`` was run on 2026-12-21 in a working tree on ``fe272cf`` with
the changes that add it. It was run with a build folder of its own, and with
its layout variables set to route-10 (``final.def`` md5 ``d5f4bcc5``) and
g1-route-8 (``1a6c0249``) and to their flow extractions, which are the
target's defaults in the project's build folder::

    make mtbf MTBF_CORES=12-14 \
      MTBF_900_DEF=build/layout/final.def MTBF_900_SPEF=build/metrics/rcx.spef \
      MTBF_1GHZ_DEF=build/g1ghz/layout/final.def MTBF_1GHZ_SPEF=build/g1ghz/metrics/rcx.spef

OpenSTA, in OpenROAD, read the two layouts with their SPEF side by side in
2.5 minutes and wrote the first to second stage paths of the five
synchronizers at SS (``scripts/sync_paths.tcl``). Every driver of both
layouts was annotated. ngspice 45 then ran 188 decks, 47 for each of the
two flop cells and two data edges, in 5 min 49 s on three cores
(``scripts/mtbf.py``). The decks, the waveforms and the points of each sweep
are kept in ``build/mtbf/decks``.

Fit
---

From ``build/mtbf/mtbf.txt``::

    Synchronizer MTBF, 2026-12-21 10:52 UTC

    models     /opt/pdk/asap7/models/ngspice/7nm_SS.pm, 0.63 V, 100 C (from asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)
    load       INVx1_ASAP7_75t_L and 1 fF on QN; clock ramp 40 ps, data ramp 30 ps (0 to 100%)
    sweep      33 bisections from -50 to +50 ps, 12 captures from 1e-12 to 1.0e-17 s from the boundary

    cell and data edge            tau ps     T0 ps     Tw ps  tcq ps  setup ps points off      R2 res ps  span (s)
    DFFHQNx1_ASAP7_75t_L_fall      11.93     1.460     2.921    58.3   -5.5067     12   0  1.0000   0.17  1e-17 to 1e-15
    DFFHQNx1_ASAP7_75t_L_rise      12.12     0.748     1.497    57.7    7.4550     12   0  1.0000   0.18  1e-17 to 1e-15
    SDFHx1_ASAP7_75t_L_fall        12.10     1.534     3.068    60.1    5.1504     14   0  0.9998   0.64  8e-18 to 1e-15
    SDFHx1_ASAP7_75t_L_rise        12.40     1.224     2.449    60.0   18.2901     12   1  0.9998   0.79  1e-17 to 1e-15

The setup column is the boundary, the data edge's lead on the clock edge
at half the supply. The scan flop needs more than DFFHQNx1 on the rising
edge, 18.3 ps, because its data passes the scan multiplexer first. The point left out of SDFHx1's
rising fit is a bisection capture at 6.4e-17 s, 187.9 ps against the
line's 182.1 ps. Its neighbours at 5.6e-17 and 1.0e-16 s lie within 0.2 ps
of the line, and no other point of the four fits more than 0.8 ps (the
res column).

Resolution time
---------------

The setup slack from the first to the second stage, in ps, with its parts.
Skew is the launch latency less the capture latency and the clock
reconvergence pessimism.

=======  ==========================  ======  ========  =======  =====  =====  ===========
grade    synchronizer                period  slack     QN to D  setup  skew   uncertainty
=======  ==========================  ======  ========  =======  =====  =====  ===========
900 MHz  u_regs.u_req_sync           1,111   969.6     88.6     22.8   0.0    30
900 MHz  u_mbist.u_start_sync        1,111   976.5     81.4     22.9   0.2    30
900 MHz  u_ahb_bridge.u_ack_sync     2,000   1,829.5   78.0     24.6   7.8    60
900 MHz  u_ahb_bridge.u_irq_sync     2,000   1,828.9   78.6     24.6   7.9    60
900 MHz  u_test_access.u_done_sync   20,000  19,808.1  152.6    10.1   -0.8   30
1 GHz    u_regs.u_req_sync           1,000   864.0     83.6     22.0   0.4    30
1 GHz    u_mbist.u_start_sync        1,000   866.3     80.4     23.1   0.2    30
1 GHz    u_ahb_bridge.u_ack_sync     2,000   1,838.0   77.6     24.3   0.0    60
1 GHz    u_ahb_bridge.u_irq_sync     2,000   1,828.5   81.7     25.3   4.6    60
1 GHz    u_test_access.u_done_sync   20,000  19,888.0  69.6     12.2   0.1    30
=======  ==========================  ======  ========  =======  =====  =====  ===========

QN to D is the first stage's clock to output and the inverter, from the
launch clock pin. The done synchronizer's second stage is a DFFHQNx2 in
route-10 and a DFFHQNx1 in g1-route-8.

MTBF
----

=========================  =========  =========  ==========
synchronizer               f_data     900 MHz    1 GHz
                           (M/s)      (years)    (years)
=========================  =========  =========  ==========
u_regs.u_req_sync          125        8.6e20     1.5e17
u_mbist.u_start_sync       25         7.5e21     9.3e17
u_ahb_bridge.u_ack_sync    125        2.1e51     4.1e51
u_ahb_bridge.u_irq_sync    125        2.0e51     1.9e51
u_test_access.u_done_sync  0.47/0.52  4.1e700    2.7e703
one block                             7.7e20     1.3e17
four copies                           1.9e20     3.3e16
=========================  =========  =========  ==========

The integration notes ("Synchronizer MTBF") give the data rates'
derivation and the assumptions.

Bad case
--------

``make mtbf-bad`` includes ``tests/cases/mtbf_bad/scan_enable.sp`` in every
deck of the scan flop, which holds scan enable at the supply. The flop then
takes SI and never the data edge, and the check fails on both edges in four
runs (37 s)::

    result: MISS (SDFHx1_ASAP7_75t_L_fall: captured with the data edge 50 ps after the clock edge;
                  SDFHx1_ASAP7_75t_L_rise: no capture with the data edge 50 ps before the clock edge)

Without ngspice on PATH, and with a missing paths file, the script also
ends with a MISS and exit 1.

Problems met
------------

- The default sparse solver took 34 s a run on the scan flop. KLU gives the
  same waveform within 1e-7 V in 7 s, so the decks set ``.options klu``.
- ngspice runs several threads a run unless told otherwise. Three runs
  side by side on three shared cores then took minutes each and reached the
  script's time limit, so the run folder's ``.spiceinit`` sets one thread.
- Closer than about 5e-18 s to the boundary some captures land 4 to 8 ps off
  the line, so the fit starts at 8e-18 s. On DFFHQNx1 a reltol of 1e-4 did
  not move that floor, an abstol of 1e-14 stopped the transient at its
  first step, and a 0.2 ps maximum step took 15 s a run. These trials used
  the sparse solver.
- The first run of the target stopped on a float overflow at the done
  synchronizer's 20 ns. The MTBF is now carried as a logarithm. A later run
  left out the captures at exactly 1e-17 s by rounding, and the fit's floor
  was set to 8e-18 s. The figures here are from the last run, on the
  scripts as they stand, and the run before it gave the same figures.
- ``make mtbf`` first listed the layouts as prerequisites, so that a stale
  route-10 would have been rebuilt by it. Its rule for the paths now only
  checks that the layout and its extraction exist and reads them again
  when they are newer. Reading both layouts again with that rule gave the
  same paths files.

Not checked
-----------

- Only the SS corner. The window's miss side was taken equal to the capture
  side and not fitted.
- The first stage's load is an INVx1 and 1 fF, not its routed net.
- Release 1.1's layout, eco1-1, was not timed. ECO 1 changed none of the
  synchronizers' cells or nets.
- ``make mtbf`` is not among the project checks that sign-off runs beside
  each level, because it needs both grades' layouts.

The compact derivative
----------------------

The same target ran again on the main tree at 8cde319's parent with the
derivative's routed layout cp-route-3 for the 1 GHz paths, in a folder of
its own::

    make mtbf MTBF_DIR=build/mtbf-compact MTBF_CORES=11-14 \
      MTBF_1GHZ_DEF=build/compact/layout/final.def MTBF_1GHZ_SPEF=build/compact/metrics/rcx.spef

It fitted the same tau and windows, to the digits above, in 9 min 30 s.
At 1 GHz the request's resolution time is 861.4 ps, BIST start's 862.2 ps,
and the acknowledge's and interrupt level's 1,834.6 and 1,829.2 ps::

    1GHz    u_regs.u_req_sync           fab_clk   core_clk     1000.0    125.000   861.4   12.40   3.068    1.3e+17
    1GHz    u_mbist.u_start_sync        tap_tck   core_clk     1000.0     25.000   862.2   12.40   3.068    6.7e+17
    1GHz: one block 1.1e+17 years, 4 copies 2.6e+16 years
