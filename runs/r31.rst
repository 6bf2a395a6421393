Release 3.1: five corrections and a new layout
===============================================

Release 3.1 is ECO 2's logic (interface version 0x12) with five
corrections, laid out again as the compact derivative: the same outline,
pins, bumps, power grid, flow settings and limits as release 3.0. The
corrections are too wide for a change on a routed database (four arbiters,
the walk-cache tag and every update stage of the TAP), so the level is a
new layout, ``make r31-final``, from the copy of the sources that ECO 1's,
ECO 2's and release 3.1's patches make in ``build/r31/src``. ECO 2's stage
on cp-route-3 (``make eco2-layout``, eco2-2) is no longer built by ``make
signoff`` or CI. It last ran at commit 1245b97.

Defects and fixes
-----------------

The defects were found on ECO 2's logic with twelve walkers. Each fix is in
``eco/r31_rtl.patch`` and each test in ``eco/r31_bench.patch`` or
``eco/r31_bench_tap.patch``.

- Responses, reads and the command fetch waited without bound. Every
  choice between walkers was a fixed priority by walker number, a response
  found on a stage-2 hit went ahead of every waiting one, and the command
  fetch took the AR channel only when no walker read waited. The egress now
  grants the response that has waited longest (a matrix of 66 pair flops),
  the AR channel takes walker reads and the command fetch in one
  round-robin of thirteen, and the two caches take walker lookups
  round-robin. A read or lookup found on read data still goes first, but
  not twice in a row while a registered one waits.
- Walk-cache entries were tagged by VMID, so two streams of one VMID with
  different stage-2 tables shared entries. The 128-bit word has no room for
  S2TTB, so an entry now carries the stream ID in the VMID's field.
  INV_STREAM scans the walk cache for its stream, INV_VMID clears it, and
  INV_VA matches any stream.
- A command fetch of four commands could cross a 4 KB line. The burst now
  also stops at the line.
- The IJTAG update stages and the instruction register loaded on the rising
  edge that leaves Update-DR and Update-IR. They now load on the falling
  edge in the state, as IEEE 1149.1 places it.
- A core reset cleared the BIST's done and fail flags while tap_tck still
  saw the synchronized done, so a capture could read done with no fail. A
  core reset now leaves a finished test's flags while its request stands.

Each new check was run on ECO 2's logic first, and each failed there but
two, which guard against a regression. The bench then stopped with lines
such as::

    ARID 15 burst at 6eaf1d044fd0 with ARLEN 3 crosses the 4 KB line at 6eaf1d045000
    response to ... tag 856 ... left after 1029 responses taken since its leaf descriptor returned, above 32
    reads by ARID 0 to 11: 1940 1852 1842 1766 1704 1642 1500 354 152 32 32 24
    no command fetch in 2000 cycles after the write of CMDQ_PROD
    register 030 still 0000011e after 2000 cycles
    unexpected response tag 214 fault 8 ... wants tag 214 pa 76b75de35000 ...
    test_mode updated to 1, tap_tck low in Update-DR for 4.4 ns: irq 1 axi_rready 1 tbu_req_ready 1 ...
    BIST registers captured 1084 with core_rst_n asserted 0.23 ns after rising edge 2 of the scan
      for 3 core_clk edges, expected 10a4

=======================================  ===================  ====================
check                                    ECO 2's logic        release 3.1's logic
=======================================  ===================  ====================
leaf walks, tbu_rsp_ready 2 edges of 5   unanswered after     42 cycles at most,
                                         2,000 cycles         10 passed
bad_streamid flood with a SYNC           5,044 cycles, SYNC   72 cycles, SYNC
                                         pending              done
reads per ARID, 1-cycle memory           1,940 down to 24     1,016 to 1,102
command fetch, arready on 10%            none in 2,000        141 cycles at most
                                         cycles
second stream of one VMID                16 of 16 wrong       as the model
stream moved, INV_STREAM, SYNC           4 of 4 wrong         as the model
=======================================  ===================  ====================

The reference model now tags walk-cache entries by stream, ASID and S1TTB
and stage-2 entries by VMID and S2TTB. ``model/gen_cases.py --check`` in
the patched copy regenerates the patched cases byte for byte. The bench
stays at twelve runs, 21 of 21 items pass in about 7 s of simulation, with
99.16% of lines and 97.80% of branches covered and mutants 30 of 30 and 19
of 20 in control (sign-off's draw, ``build/signoff/r31-function``). The
survivor is mutant 101, the known equivalent one.

Layouts
-------

The corrected RTL closed with no change to the derivative's flow. Each
layout took 7 to 8 minutes at eight threads on the new machine, on which
the same flow rebuilt cp-route-3 byte for byte (``final.def`` ``971221aa``,
``final.v`` ``47d040ab``).

- r31-route-1 is the RTL of commit 73b4127. signoff-19 on it passed every
  check of the layout and failed the bench, coverage, mutants and gate
  simulation on two runs only, tap and resets, where the bench's own
  test_mode flag still followed the old rising edge, 10 ns late. The bench
  fix is in ``eco/r31_bench_tap.patch``. Its project checks passed but for
  the port-skew bad case, which named a register that ECO 2 had replaced.
  It now slows the leaf of an egress slot register and misses by 106.4 ps,
  as it must.
- r31-route-2 adds the new request's leaf read ahead of the alternation at
  the AR channel (review row J1). signoff-20, with the recorded figures
  written, failed one check, the slew at SS on scan_test_mode_n::

      fail slew/func/SS: 7 pins over; worst clkgate_enable12339/A 0.4028 ns (at most 0.32),
        clkgate_enable12336/A 0.3798 ns (at most 0.32)

  The INVx2 that the scan stage adds for test_mode's complement drives the
  group multiplexers' select and five BUFx12 that the tree placed along the
  band, about 140 um apart. The net is constant in both modes, so repair
  never sizes its driver. Release 3.1 takes an INVx6 there
  (``flow/r31.tcl``). Every earlier layout keeps its INVx2.
- r31-route-3 is the layout of the release.

Flow figures of r31-route-3, on the sign-off extraction::

    func_slow    setup      58.65  hold      26.66
    func_fast    setup     165.30  hold      11.42
    shift_fast   setup     680.30  hold      11.42
    cells 60760, cell area 8734.4 um2
    hold buffers 2782, 228.1 um2 (2.61% of cell area)

signoff-21 (``make signoff-r31`` with ``--record``) on r31-route-3 gave
SIGNOFF PASS with 28 checks and wrote the level's figures to
``runs/signoff.csv``. Beside eco2-2, ECO 2's layout of the same interface
version:

=============================  ====================  ====================
figure                         eco2-2 (signoff-18)   r31-route-3
                                                     (signoff-21)
=============================  ====================  ====================
cells synthesized              45,879                46,309
setup, func SS                 +43.4 ps              +55.4 ps
outputs, setup SS              +55.9 ps              +116.5 ps
hold, FF                       +10.66 ps             +11.41 ps
power, workload at TT (est.)   84.87 mW              85.00 mW
static IR, VDD / VSS (est.)    1.43 / 1.50%          1.44 / 1.50%
wire length                    774,719 um            798,973 um
sign-off port skew, core_clk   14.5 ps               20.1 ps
=============================  ====================  ====================

The worst setup path is now tbu_rsp_ready to u_egress.any_valid_q. The
project checks on r31-route-3 read the TBU port registers within 16.6 ps
of their mean at SS and the AXI4 ones within 7.1 ps, the macros clocked at
least 44.2 ps ahead at FF, hold buffers at 2.69% of cell area, SLVT at
10.3% of logic cells, spares at 2.70%, and the starting utilization at
64.64%.

What was not checked here
-------------------------

- The update edges of the instruction register and the SIBs cannot be told
  apart at the pins, because every capture follows them by two or more
  rising edges. The bench checks test_mode's edge and the ports it holds.
- The check of finish order takes the return of a walk's leaf descriptor
  as its end. That is exact only for walks that read nothing but the leaf,
  and its bound of 32 responses would miss a small reordering.
- The bound of 2(N + 1) handshakes at the AR channel follows from the
  arbiter's rule, and the bench bounds waits in cycles, not in handshakes.
- The issue latency under AR load is checked with an 8-cycle memory. In
  trial settings with a 1- or 4-cycle memory, release 3.1's logic reached
  9 to 11 edges, where a trace showed the pipeline's own offer arriving two
  edges late with every walker busy. That load is outside the condition of
  the specification's performance table, the cause was not traced further,
  and ECO 2's logic was not run under it.
- The Murphi models were not changed for the new arbiters or scopes.
- Some steps of the BIST check (a capture 5 us later, after fab_rst_n and
  after Test-Logic-Reset, and a restart after a reset during a test) pass
  on ECO 2's logic as well, and guard the fix only.
