Halong-TCU integration
======================

Halong-TCU is a hard block that the SoC places four times, once for each
I/O cluster. It is built flat in ASAP7 for 900 MHz on core_clk, on a die of
234.9 x 156.6 um with its ten SRAM macros in a band along the north edge.
The ports and their behaviour are given in the Halong-TCU interface
specification, and the reasons for the outline, budgets and clocking in the
Halong-TCU plan.

Layout figures here come from run route-10, the layout of release 1.0,
which ``make final`` builds from commit fad4e26 onward. Sign-off figures
come from signoff-6, the release run on it ("Release 1.0"), unless a figure
names another run. Release 1.1 is the same layout with ECO 1, a metal-only
change, and the section "Release 1.1" below gives what the top takes again.

Hand-off views
--------------

``make handoff`` writes the hand-off set from the routed block, once the
layout has passed sign-off and the project checks. ``MANIFEST.csv`` names
every file with its size, digest, the run and the commit that made it. How
each view is written is told in "Tools", section "Hand-off views".

==================================================  ========================================================
file                                                contents
==================================================  ========================================================
``halong_tcu.lef``                                  abstract, every layer blocked, signal pins at the edges,
                                                    VDD and VSS on M9
``halong_tcu.v``                                    routed netlist
``halong_tcu.def``, ``halong_tcu.odb``              routed database and its DEF
``halong_tcu.gds``                                  layout, with the SRAM cells left empty because the kit
                                                    has no SRAM layout, so the top merges the SRAM GDS
``halong_tcu.spef``                                 parasitics of the router's extraction, one file for SS
                                                    and FF
``halong_tcu_MODE_CORNER.lib``                      timing models of func and shift at ss and ff, with the
                                                    block's derates on their delay arcs
``halong_tcu_func.sdc``, ``halong_tcu_shift.sdc``   constraints of both modes, written with the routed
                                                    parasitics
``results/``                                        sign-off timing by mode and corner, IR drop per rail
                                                    for both workloads, the IJTAG and BIST netlist
                                                    simulation and the scan shift simulation
``model_check/``                                    the models timed against the flat netlist and
                                                    parasitics ("Hand-off set and model check")
==================================================  ========================================================

Ports
-----

Pins stand on the die edge, on M4 and M6 in turn on the west and east edges
and on M5 on the south edge. The north edge has none. Positions are in um
along the edge from the lower left corner of the die. The external delay is
set by the SoC and given against the clock at the port register nearest the
interface's mean arrival, with a minimum of 0 on all ports. What is left
inside is the period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 27 20 10 12 13

   * - Interface
     - Ports
     - Side, layer, span
     - Clock
     - External delay
     - Left inside
   * - TBU request
     - tbu_req_valid, tbu_req_ready, tbu_req_payload[103:0]
     - west, M4 and M6, 78.7 to 156.3
     - core_clk
     - 720 ps
     - 361 ps
   * - TBU response
     - tbu_rsp_valid, tbu_rsp_ready, tbu_rsp_payload[79:0]
     - west, M4 and M6, 0.5 to 77.9
     - core_clk
     - 720 ps
     - 361 ps
   * - AXI4 read address
     - axi_ar*
     - east, M4 and M6, 0.5 to 77.8
     - core_clk
     - 500 ps
     - 581 ps
   * - AXI4 read data
     - axi_r*
     - east, M4 and M6, 78.6 to 156.3
     - core_clk
     - 500 ps
     - 581 ps
   * - AHB-Lite, interrupt
     - ahb_*, irq
     - south, M5, 35.6 to 81.8
     - fab_clk
     - 1.0 ns
     - 940 ps
   * - Clocks, resets, scan enable
     - core_clk, core_rst_n, fab_clk, fab_rst_n, tap_tck, scan_en
     - south, M5, 112.4 to 122.5
     - core_rst_n on core_clk, fab_rst_n on fab_clk
     - core_rst_n 720 ps, fab_rst_n 1.0 ns, scan_en none
     -
   * - TAP
     - tap_tdi, tap_tdo, tap_tms, tap_trst_n
     - south, M5, 158.6 to 193.7
     - tap_tck
     - 8 ns (tap_trst_n asynchronous)
     - 12 ns in, 2 ns out
   * - Scan group g
     - scan_clk_g, scan_in[4g+3:4g], scan_out[4g+3:4g]
     - south, M5, 24.0 to 34.7 (g = 0), 82.8 to 93.4, 141.5 to 152.1,
       200.2 to 210.9 (g = 3)
     - scan_clk_g
     - 2.0 ns in shift mode
     - 2.97 ns

core_rst_n is the ARESETn of the AXI4 port and the reset of the TBU
channels, so it takes the larger of their budgets. scan_en is held constant
in both modes and has no budget (see "Test"). In func mode the scan ports,
and in shift mode the functional ports, are bounded by a maximum delay of
1.1 ns instead of a budget, because nothing samples them in that mode.

The TBU channels get 720 ps, 65% of the core_clk period, because the TBUs
sit across the die behind repeaters. The block keeps the rest for the path
from the pin to its port register, which sits at the west edge. The
repeaters and wires may take the 720 ps less the TBU's part and less the
skew that the top leaves between the TBU's clock and the block's port
registers. With a TBU that launches from a register (about 70 ps clock to
output at SS) and captures into one (20 ps setup), that is about 650 ps
towards the block and 700 ps back. Because the minimum is 0, the TBU's clock
to output and the repeaters together must also outlast any lead that the
TBU's clock has over the block's port registers. Inside the block the port
registers of each interface lie within 24.2 ps (TBU), 14.9 ps (AXI4) and
1.0 ps (AHB) of their mean at SS (route-10, ``make port-skew``).

Clocks
------

core_clk is the SoC's core clock, fab_clk the clock of the register fabric
(HCLK of the AHB-Lite port), tap_tck comes from the SoC's test access and
the scan clocks from the tester. Each enters at a port of its own, and the
block generates or divides none. The three functional clocks, core_clk,
fab_clk and tap_tck, are asynchronous to one another, and in shift mode
tap_tck is asynchronous to the scan clocks. Each crossing is a two-flop
synchronizer or a handshake with its data held stable, and each is bounded
by 1.1 ns of maximum delay with no hold check.

=============  ========  ===========  ===========  ==========================================
clock          period    uncertainty  mode         reaches (route-10)
                         setup/hold
=============  ========  ===========  ===========  ==========================================
core_clk       1.111 ns  30 / 8 ps    func         9,224 registers and the 10 macros
fab_clk        2.0 ns    60 / 8 ps    func         98 registers
tap_tck        20 ns     30 / 8 ps    func, shift  96 registers, tap_tdo on the falling edge
scan_clk_0..3  5.0 ns    30 / 8 ps    shift        2,310 to 2,352 registers each and the
                                                   macros of the group
=============  ========  ===========  ===========  ==========================================

The scan clocks are 200 MHz with a 50% duty cycle, and group g rises at
g x 1.25 ns in the 5 ns period (0, 1.25, 2.5 and 3.75 ns), so that at most a
quarter of the flops switch on one edge. The tester drives scan_in of group
g to change between 0 and 2.0 ns after the rising edge of scan_clk_g and
holds it until the next rising edge. It strobes scan_out from 3.0 ns after a
rising edge until the next one. These times are counted at the group's
registers, which see the edge the insertion delay below after the port.
The TAP follows the same rule with 8 ns. tap_tms and tap_tdi change up to
8 ns after the rising edge of tap_tck, and tap_tdo, launched on the falling
edge, is valid 8 ns before the next rising one.

The top balances each clock at the block's port with the insertion delay
below, from the port to the register and macro clock pins. The macros are
clocked 78 to 109 ps ahead of the registers that drive them at SS on purpose
(41 to 55 ps at FF), so their earlier arrival is not skew for the top to
repair. Each arrival is midway between the early and late arrival of the
5% derates. ``make clock-insertion`` writes the tables
(``build/metrics/clock_insertion_SS.txt`` and ``_FF.txt``) from the routed
DEF, extracted again.

==========  =====  =====================  ==============  =====================  ==============
clock       mode   registers at SS (ps)   macros at SS    registers at FF (ps)   macros at FF
                   min / mean / max       (ps)            min / mean / max       (ps)
==========  =====  =====================  ==============  =====================  ==============
core_clk    func   295.2 / 309.5 / 341.4  209.7 to 253.3  167.8 / 176.8 / 189.1  122.6 to 139.0
fab_clk     func   105.8 / 106.6 / 107.6  none            59.7 / 60.3 / 60.9     none
tap_tck     both   144.3 / 144.9 / 150.3  none            81.1 / 81.6 / 82.7     none
scan_clk_0  shift  238.8 / 254.9 / 287.0  175.1 to 198.9  134.4 / 143.9 / 157.4  100.0 to 107.3
scan_clk_1  shift  267.1 / 274.4 / 290.3  169.9 to 193.4  148.6 / 154.3 / 160.7  98.8 to 112.9
scan_clk_2  shift  255.1 / 264.4 / 275.1  187.4 to 188.7  138.5 / 145.8 / 155.1  103.8 to 104.6
scan_clk_3  shift  264.2 / 274.6 / 295.0  201.3 to 202.7  145.2 / 151.0 / 163.4  108.8 to 110.0
==========  =====  =====================  ==============  =====================  ==============

These come from the flow's extraction of route-10. Sign-off's extraction
gave a core_clk mean of 314.9 ps at SS (signoff-6). The registers
include the 186 spare flops, which are clocked like the rest. The scan
clock groups hold four, two, two and two macros, west to east.

Resets
------

The SoC asserts core_rst_n and fab_rst_n asynchronously and releases each on
an edge of its own clock. The flops behind them have synchronous resets,
because the kit's scan flops have no asynchronous one, so core_clk and
fab_clk must run while their resets are low. tap_trst_n is asynchronous, as
1149.1 requires, and works with tap_tck still.

===========  =====================================================================
reset        effect when asserted alone
===========  =====================================================================
core_rst_n   Walkers, pipeline, command queue and registers return to their reset
             values. axi_arvalid, axi_rready, tbu_rsp_valid and tbu_req_ready are
             low. AHB accesses whose address phase comes during the reset end
             with ERROR. Reads outstanding are forgotten, so the AXI4
             interconnect port must be reset with it. After the release
             the caches are swept in 256 cycles (259 in the scan shift run on
             route-10) and tbu_req_ready stays low until the sweep ends.
fab_rst_n    The AHB-Lite interface and the fabric half of the register bridge
             reset, and translation goes on. A transfer in flight is dropped. An
             address phase on the first fab_clk edge after the release is taken.
tap_trst_n   The TAP, the IJTAG network and the scan configuration clear, so
             test_mode is 0. A running BIST stops and the caches are swept.
===========  =====================================================================

Sequencing:

- At power-on tap_trst_n is held low or pulsed, so that test_mode is 0
  before the group clock multiplexers are relied on. tap_tms must be held at
  1 while tap_trst_n rises, so that the TAP stays in Test-Logic-Reset.
- The two functional resets need no order between them. The bench holds
  core_rst_n for at least 20 core_clk cycles and fab_rst_n for at least 3
  fab_clk cycles, and shorter pulses were not run.
- core_rst_n of each copy must also reset the interconnect port of that
  copy's AXI4 manager, because a new walk may reuse an ARID whose old beat
  is still on its way (Halong-TCU design review, case R8).
- Leaving test mode needs both functional resets, see "Test" below.

core_rst_n forces the four handshake outputs tbu_req_ready, tbu_rsp_valid,
axi_arvalid and axi_rready low without a register. The block's constraints
make these four arcs false, because the far ends are reset by the same net,
its assertion is asynchronous, and at its release the registers behind the
outputs are still held at 0 by the two retiming stages. The timing models
keep the four arcs, so the top must make them false as well.

Constraints at the top
----------------------

The top starts from the hand-off constraints ``halong_tcu_func.sdc`` and
``halong_tcu_shift.sdc``, which hold the clocks, the port budgets against
a reference register of each interface, and the exceptions below. A top
that times the block as its timing model needs only the first row. A top
that times it flat, from the netlist and SPEF, repeats every row for each
copy, under the copy's instance name.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Exception
     - Mode
     - Reason
   * - False path from core_rst_n to tbu_req_ready, tbu_rsp_valid,
       axi_arvalid and axi_rready
     - func
     - See "Resets". The timing models keep these arcs.
   * - Case analysis of scan_en and test_mode, 0 in func and 1 in shift
     - both
     - Selects the functional or the scan clock at the group multiplexers.
       test_mode is an internal net, named by the driver pin of net
       ``test_mode`` in the hand-off netlist (``_047259_/Y`` on route-10),
       which changes with each build.
   * - 1.1 ns maximum delay, no hold, between fab_clk and the core half of
       the register bridge, both ways
     - func
     - Request and acknowledge pass two-flop synchronizers, and address, data
       and read data are held stable until the synchronized edge.
   * - 1.1 ns maximum delay, no hold, between tap_tck and the BIST controller,
       both ways
     - both
     - BIST start and done pass synchronizers, and the macro select and fail
       bits are held stable while they are high.
   * - 1.1 ns maximum delay from tap_trst_n, no hold
     - both
     - Asynchronous test reset, whose release must reach the TAP registers
       within one core_clk period.
   * - 1.1 ns maximum delay from scan_in and to scan_out
     - func
     - The chains are idle and scan_en deselects the scan inputs.
   * - 1.1 ns maximum delay from and to the functional ports
     - shift
     - scan_en deselects the register inputs that they reach, and nothing
       samples the outputs.
   * - Derate of 10% each way on the SRAM macros, 5% elsewhere
     - both
     - The macros have a typical view only. The timing models carry these
       derates, so the top does not derate the block's cell again.

The hand-off constraints also drive the inputs with the RVT BUFx4 and load
the outputs with 5 fF, which the top replaces with the real drivers and
loads. Each mode has its own models: scan_in, scan_en and the scan clocks
have arcs only in the shift models, and the functional ports only in the
func models.

A top that times shift mode with the kit's Liberty as it stands loses the
rising scan clock behind the clock gates. With SE held at 1, the condition
of the gate's falling CLK to GCLK arc holds, and OpenSTA then turns off the
unconditioned rising arc. Sign-off reads its sequential libraries with that
condition removed, and ``make clock-insertion`` leaves scan_en free for the
same reason.

Abstract and power
------------------

The abstract blocks M1 to M9 and the threshold layers over the whole die,
so the top routes nothing over the block. Signals inside use M2 to M7. M8
and M9 carry power only, in straps of 1.6 um at 5.4 um pitch for each VDD
and VSS pair, horizontal on M8 and vertical on M9, fed from bumps. The LEF's
supply pins are the 42 M9 straps of each net, from y = 2.151 to 154.449 um.

The bumps are a 50 um array, VDD and VSS in a checkerboard, with a VDD bump
at the die centre. Fifteen bump pads (16 um) fall inside the die, and each
feeds its net at the nine M8 and M9 crossings under it, 63 points for VDD
and 72 for VSS (``scripts/bumps.py``, the power sources of the sign-off
configuration). Each copy must sit on the SoC's bump map with a VDD bump on
its centre. The pattern is symmetric about the centre, so a mirrored copy
keeps it, but the drop was computed for R0 only. With the array half a
pitch off, four to six bumps of each net remain, and the first floorplan
reached 2.01% at 75 mW (run floorplan-1, "Floorplan and power grid
sizing").

=====  ==========================================================================
net    bump centres in the block (um)
=====  ==========================================================================
VDD    (117.45, 78.3), (17.45, 78.3), (217.45, 78.3), (67.45, 28.3), (67.45, 128.3),
       (167.45, 28.3), (167.45, 128.3)
VSS    (67.45, 78.3), (167.45, 78.3), (117.45, 28.3), (117.45, 128.3), (17.45, 28.3),
       (17.45, 128.3), (217.45, 28.3), (217.45, 128.3)
=====  ==========================================================================

Of the SoC's static IR budget, the block takes 3% of the supply from its
bumps to its cells at 1.25 times its power, which is 2.4% (16.8 mV of
0.70 V) at its power itself. The drop in the package and bumps comes on top.

=============================  ===============  ===============  =====================
case                           power            drop VDD / VSS   run
=============================  ===============  ===============  =====================
walk workload, peak            76.24 mW         1.39% / 0.93%    signoff-6
                               (macros 64.64)
walk workload at 1.25 times    95.30 mW         1.74% / 1.16%    scaled from the above
full-rate shift, random fill   12.27 mW         0.39% / 0.40%    route-10,
                               (macros 1.0)                      ``make ir-shift``
shift at 1.25 times            15.33 mW         0.48% / 0.50%    route-10,
                                                                 ``make ir-shift``
=============================  ===============  ===============  =====================

Leakage is 1.42 mW of the workload figure. Both powers and drops are
estimates, see "Estimates and checks for the top".

Test
----

Scan is full over 16 chains of 571 flops, 9,136 scan flops in all, in four
stagger groups. A group is a contiguous region about a quarter of the die
wide. Its boundaries follow the seams between macro pairs in the band and
step below it so that the counts come out equal. A group holds the core_clk
and fab_clk flops of its region, and a chain that holds both passes from one
domain to the other once, through a gate with scan_en (five chains on
route-7 to route-10, whose chains are the same). The kit's scan flop has an inverted output only, so each chain
gives at scan_out the complement of the bit that entered scan_in 571
shifts earlier. A load takes 571 shifts, 2.86 us at 200 MHz.

=====  ==========  ======  =====  ======================  =======================
group  scan clock  chains  flops  x in the band (um)      x below the band (um)
=====  ==========  ======  =====  ======================  =======================
0      scan_clk_0  0-3     571    up to 71.73             up to 51.10
1      scan_clk_1  4-7     571    71.73 to 116.06         51.10 to 127.52
2      scan_clk_2  8-11    571    116.06 to 160.40        127.52 to 194.42
3      scan_clk_3  12-15   571    from 160.40             from 194.42
=====  ==========  ======  =====  ======================  =======================

The chains, flop by flop, are in ``build/layout/scan_chains.json``, which is
not among the hand-off views.

- test_mode is the one bit of SCAN_CFG in the IJTAG network. While it is 1,
  the group multiplexers clock the core_clk and fab_clk flops and the macros
  from the scan clock of their group, and tbu_req_ready, tbu_rsp_valid,
  axi_arvalid, axi_rready and irq are held at 0. The TAP and its network stay
  on tap_tck, off the chains.
- scan_en is 1 through the whole shift and 0 in functional operation. It is
  also the test enable of the clock gates. Both modes hold it constant, so
  the delay of its tree is not timed and was not measured. The tester changes
  it with the scan clocks low. Capture (scan_en 0 with test_mode 1) is
  neither constrained nor simulated.
- To leave test mode, core_rst_n and fab_rst_n are asserted with core_clk and
  fab_clk running, SCAN_CFG is cleared through the network, and then both
  resets are released. The scan shift run on route-10 (signoff-6) held both resets for 20
  core_clk cycles after test_mode fell and released fab_rst_n before
  core_rst_n. The outputs stayed 0 and the first translation after it was
  correct. The scan clocks are best held low meanwhile, because glitches at
  the multiplexers were not simulated. Clearing test_mode with tap_trst_n
  also needs both resets asserted around it.

TAP and IJTAG network
~~~~~~~~~~~~~~~~~~~~~

The TAP is 1149.1 with a 4-bit instruction register that captures 0b0101.
Test-Logic-Reset selects IDCODE.

===========  ======  ==================================================
instruction  code    data register
===========  ======  ==================================================
IDCODE       0b0001  32 bits, 0x24A10001 (release 1.0: 0x14A10001), selected
                     after Test-Logic-Reset
IJTAG        0b1000  the IJTAG network below
BYPASS       0b1111  1 bit, also selected by every other code
===========  ======  ==================================================

The IDCODE reads version 0x2 (0x1 in release 1.0), part number 0x4A10 and
manufacturer field 0, which is no JEDEC code. The network has two
segment-insertion bits, SIB_SCAN nearest tap_tdi and SIB_BIST nearest tap_tdo.
An open SIB inserts its segment in front of its bit, on the tap_tdi side. Each
register shifts towards tap_tdo, bit 0 first, captures on Capture-DR and
updates on the falling edge of tap_tck in Update-DR of IJTAG (releases 3.1
to 3.3; earlier releases update on the rising edge that leaves Update-DR). In ICL terms, checked against the RTL but not
run through a retargeting tool (release 1.1's IDCODE)::

   Module halong_tcu {
     TCKPort tap_tck; TMSPort tap_tms; TRSTPort tap_trst_n;
     ScanInPort tap_tdi;
     ScanOutPort tap_tdo { Source DRMux; }          // IR[0] in Shift-IR, launched on the falling edge

     ScanRegister IR[3:0]      { ScanInSource tap_tdi; CaptureSource 4'b0101; ResetValue 4'b0001; }
     ScanRegister IDCODE[31:0] { ScanInSource tap_tdi; CaptureSource 32'h24A10001; }
     ScanRegister BYPASS       { ScanInSource tap_tdi; CaptureSource 1'b0; }
     ScanMux DRMux SelectedBy IR { 4'b0001 : IDCODE[0]; 4'b1000 : SIB_BIST; 4'bxxxx : BYPASS; }

     ScanRegister SCAN_CFG[0:0] { ScanInSource tap_tdi; CaptureSource test_mode; }
     ScanMux ScanSeg SelectedBy SIB_SCAN { 1'b0 : tap_tdi; 1'b1 : SCAN_CFG[0]; }
     ScanRegister SIB_SCAN { ScanInSource ScanSeg; CaptureSource SIB_SCAN; ResetValue 1'b0; }

     ScanRegister BIST_CFG[4:0]  { ScanInSource SIB_SCAN;     CaptureSource {done_cfg, fail[3:0]}; }
     ScanRegister BIST_WALK[4:0] { ScanInSource BIST_CFG[0];  CaptureSource {done_walk, fail[7:4]}; }
     ScanRegister BIST_S2[2:0]   { ScanInSource BIST_WALK[0]; CaptureSource {done_s2, fail[9:8]}; }
     ScanMux BistSeg SelectedBy SIB_BIST { 1'b0 : SIB_SCAN; 1'b1 : BIST_S2[0]; }
     ScanRegister SIB_BIST { ScanInSource BistSeg; CaptureSource SIB_BIST; ResetValue 1'b0; }
   }

The path between tap_tdi and tap_tdo is 2 bits with both SIBs closed, 3 with
SIB_SCAN open, 15 with SIB_BIST open and 16 with both.

==========  ====  ==========================================  ==========================================
register    bits  update (shifted in)                         capture (shifted out)
==========  ====  ==========================================  ==========================================
SIB_SCAN    1     1 opens the segment                         its open bit
SCAN_CFG    1     [0] test_mode                               [0] test_mode
BIST_CFG    5     [3:0] select of macros 0 to 3, [4] run      [3:0] fail of macros 0 to 3, [4] done
BIST_WALK   5     [3:0] select of macros 4 to 7, [4] run      [3:0] fail of macros 4 to 7, [4] done
BIST_S2     3     [1:0] select of macros 8 and 9, [2] run     [1:0] fail of macros 8 and 9, [2] done
SIB_BIST    1     1 opens the segment                         its open bit
==========  ====  ==========================================  ==========================================

Fail bits capture 0 unless their register's done is 1. Test-Logic-Reset
through tap_tms closes both SIBs but keeps SCAN_CFG and the BIST registers,
which only tap_trst_n clears. A retargeting flow that takes the reset values
after Test-Logic-Reset must pulse tap_trst_n to get them. Macros 0 and 1
are the configuration tags (256x34), 2 and 3 the configuration data, 4 to 7
the walk cache and 8 and 9 the stage-2 cache (256x128). Their instance names
are listed in the specification, section "Test access".

BIST
~~~~

The BIST runs March C- on core_clk over the selected macros in parallel, so
one macro or all ten take the same time. Its procedure:

1. Out of core reset, with test_mode 0, load the IJTAG instruction and open
   SIB_BIST.
2. Shift the 15-bit path with run at 1 and the select bits of the macros to
   test in each BIST register, and SIB_BIST kept at 1. Update-DR starts the
   test on the rise of a run bit.
3. Wait in Run-Test/Idle for 3,850 core_clk cycles and 4 tap_tck cycles
   (4.28 us and 80 ns), longer if walks, commands or the sweep after reset
   are still in progress, because the BIST first waits for the core to go
   idle.
4. Shift the path again with the same values, which restarts nothing, and
   read done and the fail bits. A selected macro passes with done 1 and fail
   0. While done is 0, repeat this step.
5. Shift the run bits to 0, which clears done and leaves the caches swept.

The 3,850 cycles are counted from the RTL of the controller. Element 0 (w0)
and element 5 (r0) take one cycle a word, and elements 1 to 4 take three
(read, compare, write), so the march takes 256 + 4 x 768 + 256 = 3,584
cycles for its 2,560 accesses. Four cycles drain the last compare, the
caches are then swept in 256 cycles, and synchronization and the handshake
take the rest. While the BIST runs, tbu_req_ready is held low.

On route-10 (signoff-6) the IJTAG run of the netlist reached every segment at the
lengths above, read IDCODE 0x14A10001, passed BIST on each of the ten macros
and set the fail bit of macro 6 alone for a stuck bit injected there
(``make ijtag-sim``).

Four copies
-----------

The four copies are the same block, from one set of views. Nothing differs
between them. There is no strap or port that tells them apart, the IDCODE is
0x24A10001 in each, and the IDR register gives the same value in each.
Software tells them apart by their address on the fabric, and the SoC's
IJTAG network by their place in it, so the ICL above is instanced four
times. Each copy needs a core_rst_n of its own, shared with the AXI4
interconnect port of that copy, and a place on the bump map with a VDD bump
on its centre. The clocks and scan clocks may be shared. With shared scan
clocks the four copies shift in step, 48.7 mW at full rate, and each scan
clock phase switches a quarter of the flops of all four at once.

Release 1.1
-----------

Release 1.1 carries ECO 1 (Halong-TCU plan, "ECO 1: walk cache disable"):
CR.WALK_CACHE_DIS, IDR version 0x11 and IDCODE version 2. It is made in
13 spare cells and in wires on M1 to M5, so a respin of release 1.0 needs
the masks of M1 to M5 and V1 to V4 only. Every cell, the base layers, M6
to M9, V5 to V9, the pins, the outline and the clock tree are as in
release 1.0, which sign-off's frozen check holds. The ECO's own run record
gives the detail.

=========================  =====================================================
view                       release 1.1 against release 1.0
=========================  =====================================================
abstract (LEF)             the same, pin by pin, with the same obstruction
                           block (``make lef-compare``); only the order of VDD
                           and VSS in the file differs
hand-off set               ``make eco1-handoff`` into ``build/eco1/handoff/``:
                           75 files of signoff-8, with a model check that
                           misses as release 1.0's does (20 port holds at SS
                           read 3.0 to 4.0 ps better than OpenSTA's flat
                           timing)
GDS, netlist, DEF, ODB     new; the top's LVS runs again on them
SPEF and timing models     new, for the top's flat timing; the ports' budgets,
                           clocks and constraints are unchanged
SDC                        the same constraint files
IDCODE and IDR             0x24A10001 and version 0x11
scan                       chain 2 holds 572 flops and no longer inverts, the
                           other 15 hold 571 and invert; patterns are made
                           again from the netlist of release 1.1
=========================  =====================================================

The walk cache disable bit is for software that must not trust cached
table entries, such as a bring-up or a workaround. With it set every walk
reads all its stage-1 levels, so the walk interval of the specification's
performance table no longer holds.

1 GHz grade
-----------

Release 2.0 is a second speed grade of release 1.1 with core_clk at 1.0 ns
(Halong-TCU plan, "1 GHz speed grade"). It is the same logic, synthesized
and laid out again, on release 1.0's die, pins, pin order, taps, power grid
and bump feed points, so the SoC's floorplan and bump map take either
grade. It is a new mask set. Layout figures here come from g1-route-8, which
``make g1ghz-final`` builds into ``build/g1ghz/layout``, and sign-off figures
from signoff-12, the release run ("Release 2.0").

=========================  =====================================================
item                       1 GHz grade against release 1.1
=========================  =====================================================
core_clk                   1.0 ns, with the same uncertainty and derates
TBU channels               650 ps of input and output delay, against 720 ps
AXI4                       450 ps, against 500 ps
core_rst_n                 650 ps, the TBU budget
crossings, async inputs    1.0 ns of maximum delay, against 1.1 ns
fab_clk, tap_tck, scan     unchanged, as are the AHB-Lite, TAP and scan port
                           budgets
abstract (LEF)             the same as release 1.0's, pin by pin
                           (``make lef-compare``), and sign-off's frozen check
                           holds the ports, pin shapes, pin order and outline
                           to release 1.0's
GDS, netlist, SPEF, DEF    new
timing models              new, ``make handoff-1ghz`` into
                           ``build/g1ghz/handoff/``
SDC                        the grade's mode files, which read the same
                           constraint sources with the grade's period and
                           budgets (``constraints/halong_tcu_1ghz_func.sdc``
                           and ``_shift.sdc``)
IDCODE and IDR             0x24A10001 and version 0x11, as release 1.1
scan                       16 new chains of the grade's own netlist, chain 0
                           of 572 flops and not inverting, the others 571;
                           patterns are made from it
power (estimate)           84.4 mW on the workload at TT, 1.49 mW of it
                           leakage (76.2 and 1.42 mW in release 1.0); IR drop
                           1.54% on VDD and 1.12% on VSS at the bumps, and in
                           shift 0.52% and 0.53% at 1.25 times 12.4 mW
=========================  =====================================================

The budgets are shares of the period, 65% for the TBU channels and 45% for
AXI4, so the SoC's wires and repeaters must fit 650 and 450 ps at 1 GHz. A
TBU path that needs 720 ps, as it may at 900 MHz, leaves the block 250 ps
inside, and the grade does not close at that (review row G3).

fab_clk must stay asynchronous to core_clk, as the specification states.
With fab_clk taken as core_clk divided by two from one PLL, every register
transfer would meet the synchronizers at one phase, which their design does
not cover. The synchronizers' MTBF at both grades is estimated in
"Synchronizer MTBF" below (review row G5).

Both grades answer IDCODE 0x24A10001 and IDR version 0x11, because they
hold the same logic. Nothing on the die tells them apart, and their scan
chains differ, so the test program must take the grade from the lot's
product code and load that grade's patterns (review row G4).

The grade's clock insertion delays, from the flow's extraction of
g1-route-8 (``make g1ghz-clock-insertion``):

==========  =====  =====================  ==============  =====================  ==============
clock       mode   registers at SS (ps)   macros at SS    registers at FF (ps)   macros at FF
                   min / mean / max       (ps)            min / mean / max       (ps)
==========  =====  =====================  ==============  =====================  ==============
core_clk    func   307.9 / 334.3 / 364.3  239.9 to 256.9  178.7 / 190.6 / 207.2  137.8 to 146.4
fab_clk     func   108.3 / 110.0 / 110.8  none            61.2 / 62.6 / 63.3     none
tap_tck     both   161.3 / 164.6 / 172.0  none            94.8 / 96.6 / 97.2     none
scan_clk_0  shift  176.7 / 233.4 / 270.5  170.9 to 175.0  101.8 / 131.3 / 150.3  96.3 to 100.1
scan_clk_1  shift  237.3 / 253.5 / 280.3  169.3 to 171.4  135.2 / 144.2 / 159.3  97.4 to 98.0
scan_clk_2  shift  243.0 / 253.3 / 279.5  162.8 to 167.9  138.8 / 144.4 / 159.9  94.7 to 98.9
scan_clk_3  shift  294.0 / 302.6 / 312.1  211.7 to 213.8  162.0 / 167.4 / 174.0  117.1 to 118.9
==========  =====  =====================  ==============  =====================  ==============

The registers that tbu_rsp_ready reaches are clocked about 40 ps later
than the rest of the block's west edge on purpose, to give that input its
budget, and they stay within 30 ps of the TBU interface's mean (22.5 ps at
SS in the project's check). Sign-off's port skew over all 416 core_clk port
registers reads 46.9 ps against its 50 ps. The top balances core_clk at the port to the mean above, as for
release 1.0.

Compact derivative
------------------

Release 3.0 is the 1 GHz grade's logic in a smaller outline (Halong-TCU
plan, "Compact derivative"). It is release 1.1's RTL at core_clk 1.0 ns
with the grade's budgets, laid out again on a die of 199.854 x 156.600 um
(31,297 um2, 15% under release 2.0's 36,785 um2), with its own floorplan,
pin positions, bump map and abstract. It is a new mask set and a new
abstract, so the SoC's floorplan must make room for it as a block of its
own. Layout figures here come from cp-route-3, which ``make compact-final``
builds into ``build/compact/layout``, and sign-off figures from signoff-13 (``make signoff-compact``) and the release run ("Release 3.0").

=========================  =====================================================
item                       compact derivative against release 2.0
=========================  =====================================================
die                        199.854 x 156.600 um, 31,297 um2, against
                           234.900 x 156.600 um; core 190.242 x 152.280 um
                           at 4.806 um from the west and east edges and
                           2.160 um from the south and north
clocks, budgets, limits    the grade's: core_clk 1.0 ns, 650 ps at the TBU
                           channels, 450 ps at AXI4, 1.0 ns for crossings,
                           the same mode files
                           (``constraints/halong_tcu_1ghz_func.sdc`` and
                           ``_shift.sdc``)
pins                       the same ports on the same sides and in the same
                           order, at new positions (table below)
abstract (LEF)             new, ``make compact-handoff-views`` into
                           ``build/compact/handoff/``
bumps                      12 on the 50 um array, six for each net, against
                           15 (table below)
GDS, netlist, SPEF, DEF    new
timing models              new, ``make handoff-compact`` into
                           ``build/compact/handoff/``
IDCODE and IDR             0x24A10001 and version 0x11, as releases 1.1 and
                           2.0
scan                       16 new chains of the derivative's own layout,
                           linked by clock leaf after the tree
                           (``build/compact/layout/scan_chains_tree.json``);
                           patterns are made from it
=========================  =====================================================

Pins by edge
~~~~~~~~~~~~

Each group is spread evenly over its stretch, on M4 and M6 in turn at the
west and east edges and on M5 at the south edge, in the port order of
release 1.0.

=====  ==================================  ====  =====================  =========
edge   group                               pins  stretch (um)           pitch
=====  ==================================  ====  =====================  =========
west   TBU request (tbu_req_*)             106   y = 78.3 to 156.6      0.74 um
west   TBU response (tbu_rsp_*)            82    y = 0 to 78.3          0.95 um
east   AXI4 R channel (axi_r*)             137   y = 78.3 to 156.6      0.57 um
east   AXI4 AR channel (axi_ar*)           78    y = 0 to 78.3          1.00 um
south  scan group g (scan_clk_g, four      9     x = 24.98 + 49.96 g    1.33 um
       scan_in and scan_out pairs)               +/- 6
south  AHB-Lite and irq                    86    x = 30.98 to 68.94     0.44 um
south  clocks, resets and scan_en          6     x = 93.93 to 105.93    2.00 um
south  TAP but tap_tck                     4     x = 130.91 to 168.87   9.49 um
=====  ==================================  ====  =====================  =========

Bumps and power
~~~~~~~~~~~~~~~

Four columns of the 50 um array fit across the die only when the array is
moved half a pitch off the die's centre, so the derivative puts a VDD bump
at (74.927, 78.300) um and not at the centre. Each bump feeds its net at
the nine M8 and M9 strap crossings under its 16 um pad, 54 points for each
net (``make compact-bumps``, the power sources of
``signoff/halong_tcu_compact.toml``). Of the six placements of the array
that the floorplan's drop was computed for, this one gave the lowest worse
rail (runs/compact.rst).

=====  ==========================================================================
net    bump centres in the block (um)
=====  ==========================================================================
VDD    (74.927, 78.3), (24.927, 28.3), (24.927, 128.3), (124.927, 28.3),
       (124.927, 128.3), (174.927, 78.3)
VSS    (24.927, 78.3), (124.927, 78.3), (74.927, 28.3), (74.927, 128.3),
       (174.927, 28.3), (174.927, 128.3)
=====  ==========================================================================

The pattern is not symmetric about the die's centre, so a mirrored copy
needs its own bump map and its own drop run.

Of the SoC's static IR budget the derivative takes the same 3% of the
supply at 1.25 times its power, 2.4% at its power itself.

=============================  ===============  ===============  =====================
case                           power            drop VDD / VSS   run
=============================  ===============  ===============  =====================
walk workload at 1 GHz         84.66 mW         1.43% / 1.50%    signoff-13
                               (macros 71.70)
walk workload at 1.25 times    105.83 mW        1.79% / 1.88%    scaled from the above
full-rate shift, random fill   12.27 mW         0.49% / 0.50%    cp-route-3,
                               (macros 1.0)                      ``make compact-ir-shift``
shift at 1.25 times            15.34 mW         0.62% / 0.63%    cp-route-3,
                                                                 ``make compact-ir-shift``
=============================  ===============  ===============  =====================

Leakage is 1.47 mW of the workload figure, against release 2.0's 1.49 mW.
Both powers and drops are estimates, see "Estimates and checks for the
top". With six bumps for each net in place of seven and eight, the drop
rises from release 2.0's 1.54% and 1.12%.

Clock insertion
~~~~~~~~~~~~~~~

The derivative's clock insertion delays, from the flow's extraction of
cp-route-3 (``make compact-clock-insertion``), which extracts as sign-off
does:

==========  =====  =====================  ==============  =====================  ==============
clock       mode   registers at SS (ps)   macros at SS    registers at FF (ps)   macros at FF
                   min / mean / max       (ps)            min / mean / max       (ps)
==========  =====  =====================  ==============  =====================  ==============
core_clk    func   308.4 / 323.0 / 339.3  233.4 to 265.3  177.6 / 188.0 / 201.9  136.9 to 152.2
fab_clk     func   99.9 / 101.5 / 102.6   none            57.2 / 58.2 / 59.1     none
tap_tck     both   172.4 / 174.6 / 177.3  none            99.7 / 101.7 / 104.4   none
scan_clk_0  shift  205.0 / 234.5 / 276.7  181.2 to 201.2  113.6 / 133.3 / 163.0  104.7 to 112.9
scan_clk_1  shift  243.6 / 257.5 / 276.3  175.1 to 177.4  136.5 / 147.9 / 162.7  102.9 to 104.7
scan_clk_2  shift  246.5 / 255.4 / 264.6  160.0 to 169.0  144.3 / 147.4 / 154.0  93.3 to 100.8
scan_clk_3  shift  273.5 / 284.7 / 293.5  202.3 to 203.8  152.1 / 159.3 / 166.6  112.0 to 113.1
==========  =====  =====================  ==============  =====================  ==============

core_clk reaches the registers 11.3 ps sooner at SS than in release 2.0
(323.0 against 334.3 ps) and 2.6 ps sooner at FF. No register is clocked
late on purpose: the registers that tbu_rsp_ready reaches keep the tree's
arrival, and every TBU port register lies within 10.9 ps of the interface's
mean at SS in the project's check. Sign-off's port skew over all core_clk
port registers reads 24.3 ps against its 50 ps (release 2.0: 46.9 ps).
The top balances core_clk at the port to the mean above.

What the SoC changes
~~~~~~~~~~~~~~~~~~~~

To take the derivative in place of release 2.0, the SoC must:

- give each of the four copies the new outline and LEF, and the pins at
  their new positions, with the TBU and AXI4 routes still inside 650 and
  450 ps of core_clk;
- put the block on a bump map with a VDD bump at (74.927, 78.300) um in the
  block, and take its 12 bumps in place of 15;
- balance core_clk at the port to the derivative's own insertion above,
  which is shorter than release 2.0's;
- take the new timing models, SPEF, netlist and GDS, and the new chain
  description for the test patterns, which no IDCODE tells apart from
  release 2.0's (review rows G4 and C6).

fab_clk stays asynchronous to core_clk and the synchronizers are the same
cells as in release 2.0 (see "Synchronizer MTBF").

Release 3.3
-----------

Release 3.3 is ECO 2's logic with the corrections of releases 3.1 and 3.2
and a request accepted only for a walker that is free on its launch edge,
laid out again in release 3.0's outline with the derivative's scripts and
settings (Halong-TCU plan, "Release 3.1" to "Release 3.3"). It keeps
release 3.0's outline, pins, abstract, bump map, power grid, clocks and
budgets. The SoC sees a new IDCODE and IDR, the TBU response port of ECO
2, a rule for leaving test mode, the corrected behaviour of the interface
specification (response order, bounded arbitration, walk-cache
invalidation scopes, 4 KB command fetches, TAP update edge, BIST flags kept
through a core reset, the issue latency under any load), and R channel
inputs that reach the stage-2 macros in the cycle of the beat. Layout
figures come from r33-route-8, which ``make r33-final`` builds into
``build/r33/layout``, and sign-off figures from signoff-26 and signoff-28
(``make signoff-r33``).

=========================  =====================================================
item                       release 3.3 against release 3.0
=========================  =====================================================
die, pins, abstract (LEF)  the same, pin by pin (``make r33-lef-compare``)
bumps and power grid       the same, every special wire compared with release
                           3.0's (``make r33-grid-compare``)
clocks, budgets, limits    the same: the 1 GHz grade's
AXI4 R channel inputs      axi_rvalid, axi_rid and the descriptor bits of
                           axi_rdata also reach the stage-2 macros' address
                           and enable pins in the cycle of the beat, within the
                           same 450 ps budget; the timing models carry their
                           longer setup
TBU response port          a two-slot output buffer: tbu_rsp_ready reaches
                           seven flops, each payload bit leaves through one
                           AND-OR cell (interface specification, "Response
                           channel")
IDCODE and IDR             0x34A10001 and version 0x12
scan                       16 new chains of 585 or 586 flops, linked by clock
                           leaf, in a new chain description
                           (``build/r33/layout/scan_chains_tree.json``, and
                           ``halong_tcu_scan_chains.json`` in the hand-off
                           set)
GDS, netlist, SPEF, DEF    new
timing models              new, ``make handoff-r33`` into
                           ``build/r33/handoff/``
leaving test mode          a minimum reset length, counted from the falling
                           edge of tap_tck (below)
=========================  =====================================================

Releases and identification
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tester selects the chain description by IDCODE. Releases 1.1, 2.0 and
3.0 share one IDCODE, which their masks keep, and so do releases 3.1, 3.2
and 3.3, so for them the test program must still take the release from the
lot's product code (review row G4).

=======  ===========  ==========  ===========  ===============================================
release  layout       IDCODE      IDR version  chain description
=======  ===========  ==========  ===========  ===============================================
1.0      route-10     0x14A10001  0x10         route-10's, ``build/layout/scan_chains.json``
1.1      eco1-1       0x24A10001  0x11         ECO 1's, ``build/eco1/layout/scan_chains.json``
2.0      g1-route-8   0x24A10001  0x11         the grade's,
                                               ``build/g1ghz/layout/scan_chains.json``
3.0      cp-route-3   0x24A10001  0x11         the derivative's, linked by leaf,
                                               ``build/compact/layout/scan_chains_tree.json``
3.1      r31-route-3  0x34A10001  0x12         release 3.1's, linked by leaf,
                                               ``build/r31/layout/scan_chains_tree.json``
3.2      r32-route-1  0x34A10001  0x12         release 3.2's, linked by leaf,
                                               ``build/r32/layout/scan_chains_tree.json``
3.3      r33-route-8  0x34A10001  0x12         release 3.3's, linked by leaf,
                                               ``build/r33/layout/scan_chains_tree.json``
=======  ===========  ==========  ===========  ===============================================

Leaving test mode
~~~~~~~~~~~~~~~~~

The SoC's test controller must end test mode as the interface
specification's "Leaving test mode" gives it: both resets asserted with the
scan clocks stopped, test_mode cleared, then core_rst_n held for at least
4 core_clk edges and fab_rst_n for at least 4 fab_clk edges, the last 2 of
them after the fourth core_clk edge, before both are released. From release
3.1 the edges are counted from the falling edge of tap_tck in the Update-DR
that clears test_mode, and every BIST run bit must be 0 before the scan.
irq is to be ignored until then. The rule holds for every release, and release 3.1 is
the first whose specification states it. core_rst_n alone needs at least 3
core_clk edges.

Clock insertion
~~~~~~~~~~~~~~~

Release 3.3 has a tree of its own. From the flow's extraction of
r33-route-8 (``make r33-clock-insertion``), core_clk reaches the registers
at 316.5 / 330.1 / 350.3 ps at SS (min / mean / max; release 3.0: 308.4 /
323.0 / 339.3; release 3.2: 337.7 / 353.7 / 372.3) and 180.5 / 189.4 /
202.3 ps at FF (release 3.0: 177.6 / 188.0 / 201.9), and the macros at
243.0 to 253.4 ps at SS. fab_clk reaches its 98 registers at 108.1 ps and
tap_tck its 96 at 231.0 ps at SS, in mean. The TBU port registers lie
within 11.7 ps of their mean at SS in the project's check and the AXI4 ones
within 17.2 ps, and sign-off's port skew over the 547 core_clk port
registers reads 15.0 ps against its 50 ps. core_clk's insertion is 7 ps
later at SS and 1 ps later at FF than release 3.0's, and 24 ps earlier at
SS than release 3.2's, so the SoC must balance its clock to release 3.3's
timing models again, as it would for any new layout.

What the SoC changes
~~~~~~~~~~~~~~~~~~~~

To take release 3.3 in place of release 3.0, 3.1 or 3.2, the SoC must:

- take the new netlist, SPEF, GDS and DEF for its flat timing and LVS, and
  the new timing models, whose setup times on axi_rvalid, axi_rid and the
  descriptor bits of axi_rdata now include the path to the stage-2 macros;
- take the new chain description and make its test patterns from it, and
  select it by IDCODE 0x34A10001 and the lot's product code, since releases
  3.1 and 3.2 answer the same IDCODE;
- have its test controller hold the resets for the lengths above when it
  leaves test mode;
- read IDR version 0x12 in its driver. The registers are as in version
  0x11, but INV_STREAM now scans the walk cache (about 256 more sets, as
  INV_VMID does), INV_VMID clears the whole walk cache, and a move of a
  stage-2 page that holds stage-1 tables needs INV_STREAM or INV_VMID as
  well as INV_IPA.

The floorplan, pins, bump map, power and the TBU and AXI4 routes stay as
for release 3.0. The clock balance changes with the new tree (above).

Synchronizer MTBF
-----------------

Five single-bit crossings pass the two-stage synchronizer ``tcu_sync``. The
buses beside them are held stable until their synchronized edge, so they
need no MTBF of their own. In both routed netlists the four synchronizers on
core_clk and fab_clk are LVT scan flops (SDFHx1_ASAP7_75t_L), and the one on
tap_tck is off the chains (DFFHQNx1_ASAP7_75t_L, with a DFFHQNx2 as second
stage in route-10). The cells have an inverted output only, so an INVx1
sits between the two stages.

We estimate the MTBF of each synchronizer as::

   MTBF = exp(t_r / tau) / (Tw * f_clk * f_data)

with f_clk the destination clock, f_data the number of changes per second
at the first stage's input, t_r the resolution time, and tau and Tw the
resolution time constant and window of the first stage's flop. All figures
in this section are estimates from ``make mtbf``, run of 2026-12-21 (run
record "Synchronizer MTBF").

Time constant and window
~~~~~~~~~~~~~~~~~~~~~~~~

We simulated each flop in ngspice 45 from the kit's cell netlist, which
holds the cell's own extracted parasitics, with the kit's BSIM-CMG models
at SS and 0.63 V and 100 C, the corner of the SS Liberty. The clock and data
are ramps of 40 and 30 ps, and QN drives an INVx1 and 1 fF. For each cell
and data edge, 33 bisections of the data edge against the clock edge find
the capture boundary to about 1e-20 s, and 12 more runs capture at set
distances d from it. Near the boundary the clock to output delay follows::

   tcq = t0 + tau * ln(T0 / d)

with t0 the nominal delay. We fit tau and T0 on captures that take more than
80 ps beyond t0 and lie at least 8e-18 s from the boundary, which spans
tcq from about 150 to 210 ps. Closer to the boundary the simulator's own
error reaches a few ps. The window counts both sides of the boundary, so
Tw = 2 T0.

=====================  =========  ========  =======  ========  ==========  ======
cell                   data edge  tau (ps)  T0 (ps)  Tw (ps)   t0 (ps)     points
=====================  =========  ========  =======  ========  ==========  ======
SDFHx1_ASAP7_75t_L     rise       12.40     1.22     2.45      60.0        12
SDFHx1_ASAP7_75t_L     fall       12.10     1.53     3.07      60.1        14
DFFHQNx1_ASAP7_75t_L   rise       12.12     0.75     1.50      57.7        12
DFFHQNx1_ASAP7_75t_L   fall       11.93     1.46     2.92      58.3        12
=====================  =========  ========  =======  ========  ==========  ======

Every fit has R2 of 0.9998 or better. One capture of SDFHx1's rising edge
lay 5.8 ps off the line and was left out. The MTBF takes the larger tau and
the larger Tw of a cell's two edges, 12.40 and 3.07 ps for the scan flop
and 12.12 and 2.92 ps for DFFHQNx1.

Data rates and resolution time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data rates are the most that the RTL's handshakes allow, not the
expected traffic:

- A register access is a four-phase handshake, and each phase waits for a
  synchronizer and a register on the far side, so accesses follow one
  another at least 8 fab_clk cycles (16 ns) apart at either grade. The
  request and the acknowledge change twice in each, 125 million changes
  per second.
- The interrupt level falls only on a write to IRQ_STATUS or IRQ_ENABLE and
  rises at most once between two writes, so it changes at most twice per
  access, as the request does.
- A new run bit drops the BIST start for one tap_tck cycle and raises it
  again, and Update-DR comes at most every 4 tap_tck cycles, so start
  changes at most twice in 80 ns.
- BIST done rises only after a full run of the march, drain and sweep,
  3,844 core_clk cycles, and falls once after it.

The resolution time is the setup slack from the first to the second stage
on the routed layout at SS, with the sign-off derates and clock
uncertainty, from OpenSTA on the flow's extraction. It is the period less
the first stage's clock to output and the inverter, the second stage's
setup, the skew between the two and the uncertainty. At 1 GHz the request's
864.0 ps is 1,000 ps less 83.6, 22.0, 0.4 and 30 ps. The 900 MHz figures
come from route-10, whose synchronizers and their clock tree ECO 1 left as
they were, and the 1 GHz figures from g1-route-8.

MTBF
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 20 12 16 12 12

   * - Crossing (synchronizer)
     - Source, destination
     - Data rate (changes/s)
     - t_r at 900 MHz, 1 GHz (ps)
     - MTBF at 900 MHz (years)
     - MTBF at 1 GHz (years)
   * - AHB request toggle (u_regs.u_req_sync)
     - fab_clk to core_clk
     - 125 M
     - 969.6, 864.0
     - 8.6e20
     - 1.5e17
   * - Register acknowledge toggle (u_ahb_bridge.u_ack_sync)
     - core_clk to fab_clk
     - 125 M
     - 1,829.5, 1,838.0
     - 2.1e51
     - 4.1e51
   * - Interrupt level (u_ahb_bridge.u_irq_sync)
     - core_clk to fab_clk
     - 125 M
     - 1,828.9, 1,828.5
     - 2.0e51
     - 1.9e51
   * - BIST start (u_mbist.u_start_sync)
     - tap_tck to core_clk
     - 25 M
     - 976.5, 866.3
     - 7.5e21
     - 9.3e17
   * - BIST done (u_test_access.u_done_sync)
     - core_clk to tap_tck
     - 0.47 M, 0.52 M
     - 19,808, 19,888
     - 4.1e700
     - 2.7e703
   * - One block, all five
     -
     -
     -
     - 7.7e20
     - 1.3e17
   * - The SoC's four copies
     -
     -
     -
     - 1.9e20
     - 3.3e16

The two synchronizers on core_clk set the block's figure, the request
above all. The grade loses a factor of about 6,000 against 900 MHz, because
their resolution time is 106 to 110 ps shorter. Every 12.4 ps less
resolution time divides a scan flop's MTBF by e. The four copies at 1 GHz
would stay above 1e9 years with 200 ps less resolution time, and above
1e11 years with a tau 20% larger than fitted. A tau 50% larger would leave
them 2.7e6 years.

The compact derivative (release 3.0) has the same cells in a layout of its
own. The same run with its routed layout for the 1 GHz paths (``make mtbf
MTBF_1GHZ_DEF=build/compact/layout/final.def`` with its extraction, run of
2026-12-21 11:14 UTC) gives the request 861.4 ps and BIST start 862.2 ps
of resolution time, 1.3e17 and 6.7e17 years, and 1.1e17 years for one
block and 2.6e16 years for the SoC's four copies.

The figures rest on the following, and none of it was checked further:

- The SS models alone. TT, FF and a cold slow corner were not run, so a
  tau that grows at low temperature would not show.
- The kit's cell netlists with their own parasitics, but no routed wire.
  The first stage's load is an INVx1 and 1 fF, where the routed net also
  reaches the next flop's scan input.
- Ideal clock and data ramps, no supply noise, and no device mismatch, for
  which the kit has no models.
- A fit over two decades of d, with delays up to about 0.2 ns, extrapolated
  to resolution times of 0.86 to 20 ns, and a window that takes the miss
  side of the boundary as equal to the capture side, which was not fitted.
- Data rates bounded from the RTL, not simulated.
- Clocks that are asynchronous with a random phase. A fab_clk derived from
  core_clk at a fixed phase is not covered (see "1 GHz grade").

tap_trst_n's release is not synchronized and has no MTBF here (see
"Resets").

Estimates and checks for the top
--------------------------------

- The SRAM macros have typical timing views only, taken with 10% derate
  each way at every corner, so paths through the macros are estimates. So
  is their power, the specification's figure for an active macro, and with
  it the workload power and the IR drop. The macros' own grid and the spread
  of their current are not modelled.
- Integration expects hold inside the block to read 4 to 6 ps worse when a
  top times the block flat. The block keeps 10 ps at FF for it (Halong-TCU
  plan, "Margins for integration"), and sign-off's slack check read
  +10.9 ps at FF in both modes on route-10. A flat top run checks hold
  inside each copy again.
- The timing models agree with the router's flat timing of the block
  within +2.1 and -0.6 ps at every port. OpenSTA reads the same netlist and
  SPEF up to 4 ps differently, and the models then read up to 4.02 ps
  better at the input hold of the AXI4 read channel and of scan_in 4 to 7
  at SS ("Hand-off set and model check of route-7", section "Release
  1.0"). A top timed in OpenSTA with the models allows 4 ps at the block's
  port holds at SS.
- The hand-off SPEF is the router's extraction, not sign-off's. OpenSTA on
  the hand-off netlist, SPEF and func constraints of route-7 read SS setup
  +52.0 ps and FF hold +6.5 ps.
- The port budgets of the hand-off constraints name the reference register
  chosen when they were written, and a top run on another extraction may
  find another mean.
- Capture, the scan clock multiplexers switching under test_mode, and the
  exit through tap_trst_n are not timed or simulated.
- The DRC deck ran on 77 of the 384 windows of the die and left 86,588
  markers of the 15 rules that stock blocks also break unjudged
  (signoff-6). ASAP7 has no
  LVS deck, so sign-off traced metal and vias to the cell pins and extracted
  no device ("First SIGNOFF PASS"). The top's runs on the merged layout are
  the first full ones.
- The IR drop was computed for copies in R0 with a VDD bump on the centre.
- The synchronizers' MTBF comes from SS simulations of the flop cells
  alone, see "Synchronizer MTBF".
