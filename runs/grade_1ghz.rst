1 GHz grade: closure
====================

The grade builds release 1.1's RTL (release 1.0's sources with the ECO 1
patch) with core_clk at 1.0 ns and the grade's budgets, in its own build
folder, on release 1.0's outline, pins and grid (Halong-TCU plan, "1 GHz
speed grade"). Synthesis at 1.0 ns gave 45,117 cells and 9,233 registers,
against 45,156 and 9,232 at 1.111 ns. Its own estimate missed the clock by
57 ps (49 ps at 1.111 ns), with an ideal-clock slack of -18.2 ps. Every
run below starts from that netlist and goes to GDS in four to five minutes
at eight threads, except g1-route-1, whose tree and routing stages ran on
four cores and so on four threads.

The figures are func-mode setup at SS and hold at FF on the flow's own
extraction at the end of the ECO stage, and, where a run was judged, the
sign-off slack check on a copy of its layout.

=============  ===============================================  ==========  ======  ==========
run            what changed                                     setup (ps)  hold    sign-off
=============  ===============================================  ==========  ======  ==========
g1-route-1     the grade's constraints alone                    -3.9        +11.1   --
g1-route-2     eight copies of the enable's inverter behind     +20.6       +11.2   --
               tbu_rsp_ready, repair to 40 ps at placement and
               30 ps after the tree and at global route
g1-route-3     route-2 and a delay buffer on every TBU port     +24.8       +11.3   +22.6 /
               register's leaf                                                      +10.9
g1-route-4     route-2 and a delay buffer only on the           +31.2       +11.2   +30.0 /
               registers that tbu_rsp_ready reaches                                 +10.8
g1-route-5     route-4 with the port buffers kept by placement  +40.8       +11.1   --
               repair
g1-route-7     route-5 with a buffer again on an input port     +42.1       +11.0   +31.8 /
               whose net has loads beside its buffer                                +8.8
g1-route-8     route-7 with hold repair to 14 ps after the      +39.4       +13.2   see
               tree and at global route                                             below
=============  ===============================================  ==========  ======  ==========

g1-route-1
----------

Every path under 20 ps started at tbu_rsp_ready or ended at a TBU output.
By endpoint, on the flow's extraction::

    -3.6 ps  tbu_rsp_ready to u_egress.port_payload_q (80 endpoints)
    +4.3 ps  u_mbist.state_q to tbu_req_ready
   +22.8 ps  tbu_rsp_ready to u_egress.port_valid_q
   +23.1 ps  u_egress.port_payload_q to tbu_rsp_payload (37 endpoints)
   +26.9 ps  tbu_rsp_ready to u_egress.count_q
   +44.7 ps  and every other class at or above this

The worst path spent 128 ps between the OA21's AOI21 and the payload
bits' OA332, in eight repeaters that placement had built for 322 loads,
one of them an INVx1 at 53 ps of slew. The capture clock arrived 50 ps
before the reference pin of the port budgets (322.9 against 372.5 ps at
SS), so the path lost as much again::

     650.0 1022.5 ^ input external delay
      20.0 1073.0 ^ _76551_/Y (AOI21x1_ASAP7_75t_SL)
      19.2 1106.7 ^ rebuffer5845/Y (INVx8_ASAP7_75t_SL)
      19.5 1201.3 v rebuffer8628/Y (CKINVDCx16_ASAP7_75t_SL)   38 loads
      48.0 1249.3 v _76775_/Y (OA332x1_ASAP7_75t_SL)
           1276.3   data arrival time
    1322.9            u_egress.port_payload_q[53]$_DFFE_PP_/CLK
      -3.6   slack (VIOLATED)

The stage-2 address register, the stage-2 cache's address pins and the
walk cache hit, the plan's classes to watch, read +54.0, +59.4 and +47.9 ps
(s2_ipa_q, addr_in, rsp_oa). Synthesis at 1.0 ns had closed them without
any lever.

g1-route-2
----------

The global placement stage now copies the gate on the widest net within
three levels of tbu_rsp_ready, which in this netlist is the INVx11 behind
the AOI21 that drives all 322 enable inputs of the payload bits. Each of
eight copies takes the loads of ten bits in register order. Placement
repair works to 40 ps with ideal clocks (it ran only below 0 before), and
the repair after the tree and at global route to 30 ps. The placed slack
rose from +5.7 to +41.9 ps and the routed one to +20.6 ps, with the
egress registers still the worst (80 endpoints at +20.6 ps, head_q
+21.2, count_q +22.5 ps) and every other class at +36.7 ps or more.

g1-route-3
----------

The first trial of a later clock for the port registers gave each leaf
net's share of all 194 TBU interface registers a BUFx4, 39 ps at SS. The
egress paths gained 13 ps, but the ingress registers' inputs, whose
minimum delay is 0, now needed eight hold buffers each (230 ps at SS), and
the setup of tbu_req_payload to u_ingress.port_va fell from +47.1 to
+26.7 ps. tbu_req_ready, whose launching register in the BIST controller
counts as an interface register, fell from +64.1 to +30.8 ps. Sign-off's
slack check read +22.6 ps of setup and +10.9 ps of hold.

g1-route-4
----------

The delay buffers now go only on the registers that tbu_rsp_ready
reaches (91 registers on 8 leaf nets, mean arrival at SS from 313.0 to
352.1 ps), and the other port registers keep their clock. Sign-off's
slack check read +30.0 ps of setup and +10.8 ps of hold (run g1-r4 of the
slack and clock checks, which also passed its port skew: 44.2 ps of the
50 ps limit over all 416 core_clk port registers at SS). By endpoint, on
the flow's extraction::

   +33.8 ps  tbu_rsp_ready to u_egress.port_payload_q (80 endpoints)
   +36.8 ps  tbu_req_payload to u_ingress.port_va
   +42.8 ps  tbu_rsp_ready to u_egress.count_q
   +54.2 ps  u_egress.port_payload_q to tbu_rsp_payload
   +56.2 ps  u_mbist.state_q to tbu_req_ready

The worst path now reaches the OA332 in 92 ps from the port, through two of
the copies and three repeaters that repair kept between them, and a hold
buffer of 26 ps sits on each payload bit's D pin, the price of the later
clock::

     650.0  979.0 ^ input external delay
      23.6 1034.8 ^ _76551_/Y (AOI21x1_ASAP7_75t_SL)
      13.6 1048.5 v _76552__copy7/Y (INVx5_ASAP7_75t_SL)
      13.5 1126.9 v _76552__copy1/Y (INVx2_ASAP7_75t_SL)
      47.0 1173.9 v _76639_/Y (OA332x1_ASAP7_75t_SL)
      26.4 1227.6 ^ hold15699/Y (BUFx4_ASAP7_75t_L)
    1312.0            u_egress.port_payload_q[19]$_DFFE_PP_/CLK
      33.8 slack (MET)

The project's port skew check read the TBU registers within 27.0 ps of
their mean at SS (16.4 ps at FF) against 30 ps, and the least macro advance
37.2 ps at FF against 35 ps.

g1-route-5 to g1-route-8
------------------------

The whole sign-off run on g1-route-4, signoff-9, passed 28 checks and
failed one, electrical::

    FAIL  electrical   12 of 13 items passed, 812 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: tap_trst_n, tbu_req_valid
    SIGNOFF FAIL halong_tcu_1ghz (not signed off): 28 passed; failed: electrical

The placement repair, which the grade runs for the first time, had taken
the input buffer of tbu_req_valid away and put a reset pin of the TAP on
tap_trst_n's own net beside its buffers. The tree stage keeps port
buffers, but placement did not. g1-route-5 keeps them in placement repair
too, which cured tbu_req_valid but left the reset pin on tap_trst_n, and
g1-route-6 was stopped because its check of the ports took the input
buffers that repair had resized to delay cells (HB1xp67) for logic and put
a second buffer on 98 ports. g1-route-7 accepts both kinds and puts a
buffer in front of tap_trst_n's three loads. Every input port with a load
now meets exactly one buffer, but for the ten that the sign-off
configuration lists as unread.

Sign-off's slack and goal checks on g1-route-7, with --record (run
signoff-10, which also passed electrical, clocks, power and routing), read
+31.8 ps of setup but +8.8 ps of hold at FF, under the plan's 10 ps::

    FAIL  goals        4 of 5 items passed, 0 s
            fail hold_slack_ns: 0.008773 (at least 0.01)

The path is tap_tdi to the TAP's instruction register, an input with a
minimum delay of 0 timed against the mean arrival of tap_tck, where the
flow's own timing read 11.0 ps. g1-route-8 repairs hold to 14 ps after the
tree and at global route, 2 ps over the flow's margin of 12, for the 2.2 ps
by which sign-off read this path worse. The flow then read +13.2 ps of
hold and +39.4 ps of setup, with hold buffers at 5.91% of cell area on the
flow's count. g1-route-8 is the grade's layout; its sign-off figures are
those of the release run ("Release 2.0").

What was not tried
------------------

The copies are rebuilt by the repair steps, which kept repeaters between
them, and no trial fenced the copies or the registers. The hold buffers on
the payload D pins could move to the other branch of each bit's mux; no
trial did that.

The scan chains are stitched in placement order before the tree exists,
and 5,100 of g1-route-4's 9,121 chain links join flops on different leaf
nets (5,200 of 9,120 in route-10), each a hold path that the repair pads.
Stitching neighbours on one leaf, the hold step that "Closure for hand-off"
names, needs the chains restitched after the tree and the scan description
written again there. It was not done for this release.

Picture
-------

``doc/layout_routed_1ghz.png`` is g1-route-8 as released, written by ``make
routed-picture-1ghz`` from the routed DEF with the M5 to M7 wires: the
same macro band, pins and grid as release 1.0, with the logic placed again.
