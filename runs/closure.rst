Closure for hand-off
====================

route-7 passed sign-off (signoff-3, signoff-4), with three weaknesses for
hand-off. The floorplan stage still derived the outline from the netlist,
hold at FF was +7.1 ps against the few ps that flat timing at the top takes,
and the block carried no spare cells. Three layouts followed, each built by
``make final`` at eight threads.

- route-8 (commit c41e355): the outline from the settings, and the repair
  and ECO margins of the plan ("Margins for integration").
- route-9 (commit 26e5434): route-8 with the spare-cell stage.
- route-10 (commit fad4e26): route-9 with the macro clock feed mended, and
  the layout of the release.

Outline
-------

The floorplan stage now takes the die and core from ``DIE_AREA`` and
``CORE_AREA`` and reports the utilization that the netlist gives in them.
On the route-7 netlist it wrote the same ``1_floorplan.def`` and
``1_floorplan.odb`` byte for byte as the derived outline did::

    die 234.900 x 156.600 um, core 225.288 x 152.280 um, utilization 54.01%

The floorplan check holds die and core to the frozen figures.
``make check-floorplan-moved`` widens the die of the placed DEF by one site
and moves every row by one site, and the check must fail on both::

    MISS  die 234.954 x 156.600 um is the frozen 234.900 x 156.600 um
    MISS  core (4.860 2.160) to (230.148 154.440) um is the frozen core, 225.288 x 152.280 um

Margins
-------

The plan keeps 10 ps of hold at FF in both modes and 20 ps of setup at SS
for flat timing at the top. With the repair margin raised from 5 to 12 ps,
the routed database of route-8 still read 9.3 ps at one endpoint on the
flow's extraction, a chain link into ``g_walker[7].u_walker.cd_s1ttb_q[18]``.
The ECO stage's hold repair then added 1,289 buffers and resized 395 cells
to lift that one endpoint to 13.3 ps, a poor trade for a last fix, and that
database was not kept. The stage now puts one buffer in front of each
endpoint under its 11 ps margin whose setup can take it, and repeats on the
new wires::

    ECO input: setup 39.8 ps (margin 20), hold 9.3 ps (margin 11), 0 electrical violations
    ECO: buffer in front of g_walker[7].u_walker.cd_s1ttb_q[18]$_DFF_P_/SI, hold 9.31 ps, setup 970.63 ps
    ECO: 1 cells added, 4 nets to route again
    ECO round 1: setup 39.8 ps, hold 11.0 ps, 0 electrical violations

Sign-off's slack check on route-8 read +46.2 ps of setup at SS and +10.6 ps
of hold at FF in both modes.

Spare cells
-----------

The spare stage (Halong-TCU plan, "Spare cells") placed 51 clusters of
1,682 cells (197.8 um2) after stitching. The chains are those of route-7, 16
of 571 flops, and no spare flop is on one. On route-9 the whole sign-off run
(signoff-5, ``make signoff SIGNOFF_FLAGS=--record`` in the working tree at
26e5434 with the bench of 7d4074e not yet in) gave SIGNOFF PASS with 28
checks, setup +40.6 ps and hold +10.7 ps, and its figures are the ones in
``runs/signoff.csv``. The equiv, rtl and structure checks passed with the
spares in and no entry for them. One project check failed::

    u_cfg_cache.u_tag_way1.u_macro            132         171.4       137.8      33.6
    least advance 33.6 ps, limit 35.0 ps
    result: MISS (least macro clock advance 33.6 ps)

The spare flops had moved the copies of group 0's clock multiplexer, and the
feed of the upper tag macro, once at the top of its branch, sat 50 um from
the macro with the whole wire after it (30.8 ps at FF in the tree stage).
The tree stage now tries, for a macro still short at the top of its branch,
the feed along that wire and on the multiplexer's other copies, and keeps
the best. In route-10 the least advance at FF is 41.0 ps
(``u_walk_cache.u_way0``) and the upper tag macro's 48.7 ps.

Results
-------

Setup and hold from sign-off; cells, hold buffers and spares from the
project's metrics, which leave fill, taps and spares out of the cell figures.

=================================  ==========  ==========  ==========  ==========
figure                             route-7     route-8     route-9     route-10
=================================  ==========  ==========  ==========  ==========
setup at SS, func                  +46.0 ps    +46.2 ps    +40.6 ps    +35.1 ps
hold at FF, func                   +7.1 ps     +10.6 ps    +10.7 ps    +10.9 ps
hold at FF, shift                  +7.1 ps     +10.6 ps    +10.7 ps    +10.9 ps
hold buffers, share of cell area   4.58%       5.42%       5.95%       6.10%
hold buffers, area (um2)           386.6       461.8       508.4       519.1
cells                              58,285      59,038      59,930      59,560
cell area (um2)                    8,449.4     8,519.9     8,539.8     8,515.5
spare cells                        none        none        1,682       1,682
least macro advance at FF          43.9 ps     --          33.6 ps     41.0 ps
ECO buffers                        none        1           4           6
=================================  ==========  ==========  ==========  ==========

route-7's figures are those of signoff-3 and its metrics. route-8 was judged
by sign-off's slack check alone, route-9 by signoff-5, and route-10 by the
design, bench, gatesim and slack checks before the release run. Setup at SS
fell by 11 ps from route-8 to route-10 as the macros were clocked further
ahead. It stays above the plan's 20 ps. The release run, signoff-6, then
judged route-10 in full from a fresh clone, with the same setup and hold
("Release 1.0").

Worst paths
-----------

The worst paths of route-10 from the reports of sign-off's slack check in
the working tree, excerpted by
``scripts/worst_paths.py`` (slack, the launch clock's arrival, the data
arrival and required times, and the largest data stages).

Setup at SS, func mode::

    1. slack +35.1 ps, launch 1060.3 ps, arrival 1310.8 ps, required 1345.9 ps
       from tbu_rsp_ready (input port clocked by core_clk)
       to   u_egress.port_payload_q[21]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
         40.0 ps  _076755_/Y (OA332x1_ASAP7_75t_SL)
         33.4 ps  _076650_/Y (OA21x2_ASAP7_75t_SL)
    2. slack +36.0 ps, launch 1060.3 ps, arrival 1310.9 ps, required 1346.9 ps
       from tbu_rsp_ready (input port clocked by core_clk)
       to   u_egress.port_payload_q[38]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
         41.1 ps  _076824_/Y (OA332x1_ASAP7_75t_SL)
         33.4 ps  _076650_/Y (OA21x2_ASAP7_75t_SL)
    3. slack +36.5 ps, launch 1060.3 ps, arrival 1310.5 ps, required 1347.0 ps
       from tbu_rsp_ready (input port clocked by core_clk)
       to   u_egress.port_payload_q[34]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
         40.8 ps  _076807_/Y (OA332x1_ASAP7_75t_SL)
         33.4 ps  _076650_/Y (OA21x2_ASAP7_75t_SL)
    4. slack +36.5 ps, launch 1060.3 ps, arrival 1310.0 ps, required 1346.5 ps
       from tbu_rsp_ready (input port clocked by core_clk)
       to   u_egress.port_payload_q[36]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
         40.6 ps  _076815_/Y (OA332x1_ASAP7_75t_SL)
         33.4 ps  _076650_/Y (OA21x2_ASAP7_75t_SL)
    5. slack +37.3 ps, launch 1060.3 ps, arrival 1308.5 ps, required 1345.8 ps
       from tbu_rsp_ready (input port clocked by core_clk)
       to   u_egress.port_payload_q[25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
         39.4 ps  _076771_/Y (OA332x1_ASAP7_75t_SL)
         33.4 ps  _076650_/Y (OA21x2_ASAP7_75t_SL)

Hold at FF, func mode::

    1. slack +10.9 ps, launch 172.6 ps, arrival 204.5 ps, required 193.7 ps
       from u_s2_cache.rsp_pa[36]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
       to   u_s2_cache.rsp_pa[24]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
         31.8 ps  u_s2_cache.rsp_pa[36]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    2. slack +11.3 ps, launch 169.7 ps, arrival 199.8 ps, required 188.6 ps
       from u_egress.g_entry[0].payload_q[52]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
       to   u_cmdq.ar_addr_q[30]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
         30.1 ps  u_egress.g_entry[0].payload_q[52]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    3. slack +11.3 ps, launch 169.8 ps, arrival 206.6 ps, required 195.3 ps
       from u_mbist.enable_q[5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
       to   g_walker[9].u_walker.req_ssid_q[17]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
         36.5 ps  u_mbist.enable_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    4. slack +11.3 ps, launch 167.5 ps, arrival 198.9 ps, required 187.6 ps
       from g_walker[4].u_walker.cd_mair_q[14]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
       to   g_walker[4].u_walker.ste_s2ttb_q[31]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
         31.3 ps  g_walker[4].u_walker.cd_mair_q[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    5. slack +11.4 ps, launch 170.2 ps, arrival 202.2 ps, required 190.8 ps
       from u_cmdq.g_entry[3].entry_q[8]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
       to   u_cmdq.scope_q[45]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
         31.9 ps  u_cmdq.g_entry[3].entry_q[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

Hold at FF, shift mode::

    1. slack +10.9 ps, launch 3897.6 ps, arrival 3929.5 ps, required 3918.7 ps
       from u_s2_cache.rsp_pa[36]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk_3)
       to   u_s2_cache.rsp_pa[24]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk_3)
         31.8 ps  u_s2_cache.rsp_pa[36]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    2. slack +11.3 ps, launch 1396.5 ps, arrival 1433.2 ps, required 1422.0 ps
       from u_mbist.enable_q[5]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk_1)
       to   g_walker[9].u_walker.req_ssid_q[17]$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_clk_1)
         36.5 ps  u_mbist.enable_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    3. slack +11.3 ps, launch 2640.0 ps, arrival 2670.1 ps, required 2658.8 ps
       from u_egress.g_entry[0].payload_q[52]$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_clk_2)
       to   u_cmdq.ar_addr_q[30]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk_2)
         30.1 ps  u_egress.g_entry[0].payload_q[52]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    4. slack +11.3 ps, launch 3893.2 ps, arrival 3924.5 ps, required 3913.3 ps
       from g_walker[4].u_walker.cd_mair_q[14]$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_clk_3)
       to   g_walker[4].u_walker.ste_s2ttb_q[31]$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_clk_3)
         31.3 ps  g_walker[4].u_walker.cd_mair_q[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    5. slack +11.4 ps, launch 2634.8 ps, arrival 2667.7 ps, required 2656.3 ps
       from g_walker[11].u_walker.res_pa_q[14]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk_2)
       to   g_walker[5].u_walker.res_pa_q[12]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by scan_clk_2)
         32.9 ps  g_walker[11].u_walker.res_pa_q[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)

The five worst setup paths are one path five times: tbu_rsp_ready, with its
720 ps of external delay, to the enables of the TBU response port registers
(``u_egress.port_payload_q``). The port registers limit them. The ready
input fans out to the 80 payload registers' enables through the egress
selection logic, whose OA332 stage is the largest data delay, within the
361 ps that the budget leaves inside. The next step would be copies of the
ready input's first gate, each for a share of the payload bits, placed at
the west edge beside their registers. By endpoint in the same report, the
egress's own state from tbu_rsp_ready follows (+39.7 to +63.8 ps), then a
walker's stage-2 address register (+81.0 ps), a walker to the stage-2
cache's address pins (+107.9 ps) and the AXI4 ready into the AR register
(+134.4 ps).

The worst hold paths in both modes are scan chain links (QN to SI, with no
gate between) and direct register-to-register paths. Their slack is the
clock skew between neighbours on different clock leaves less the 8 ps of
uncertainty, and the repair margin of 12 ps left them at 10.9 to 11.4 ps
after extraction. Func mode shows the chain links too, because the timer
traces the scan input of the flop whatever scan_en holds. The next step
would be to stitch neighbours on one clock leaf where the order allows, or
a delay cell in each link that crosses leaves at stitching.
