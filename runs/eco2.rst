ECO 2 on cp-route-3: two-slot response buffer, IDCODE and test-mode exit
========================================================================

ECO 2 makes interface version 0x12 on the routed database of release 3.0,
cp-route-3, as an all-layer change (Halong-TCU plan, "ECO 2"). The stage is
``make eco2-layout``: ``scripts/eco_netlist.py`` takes the edit from the
synthesis of the patched RTL, ``flow/eco2_edit.tcl`` applies, places,
clocks, chains, repairs and routes it in one router session on
``build/compact/layout/9_eco.odb``, and the derivative's own
``flow/eco.tcl`` and ``flow/finish.tcl`` repair and fill it. The stage takes
about 15 minutes on 8 threads. cp-route-3 is only read, and ``make
compact-final`` still builds it byte for byte.

Run eco2-2 is the layout that ``make eco2-layout`` builds at the commit of
this record. The stage run again from its start, with 8_route.odb removed,
gave the same final.def, final.v and scan_chains.json byte for byte. eco2-1 and the two trials before it were made from uncommitted
states of the same scripts, as described below.

Edit
----

The edit replaces the fan-in cone of every register and output that the
changed registers or tbu_rsp_ready reach, in either netlist, with the cone
from the new synthesis (``build/eco2/layout/eco2_edit_summary.txt``)::

   renamed registers: 82
   added registers: 88
   endpoints: 200 registers and 81 outputs
   gates from the synthesis: 869 (211 INVx1, 198 OAI22x1, 85 OA331x1, 81 OA22x2, ...)
   routed cone gates: 1026, removed 766, kept 260 for other loads
   named nets that end the cones: test_mode

The router session then reported::

   TBU port registers: 194, mean clock arrival 316.3 ps at SS and 187.4 ps at FF
   ECO 2 netlist: 957 cells added, 88 of them flops, 766 nets left empty and removed
   flop leaves: 196, 185 of them within 10 ps of the port registers' clock
   new TBU port registers: 85
   new flops by group: 0:27 1:28 2:25 3:8, 35 moved to another group, chains 573 to 578
   repair before routing: 334 cells added
   start cells moved: 0
   ECO 2: 2154 nets touched, 778 of them had wires

and the derivative's repair on the routed wires::

   ECO input: setup 18.6 ps (margin 20), hold -10.0 ps (margin 11), 0 electrical violations
   ECO round 1: setup 22.2 ps, hold 4.8 ps, 0 electrical violations
   ECO round 2: setup 22.2 ps, hold 10.2 ps, 0 electrical violations
   ECO round 3: setup 22.2 ps, hold 11.1 ps, 0 electrical violations

The 23 hold buffers sit on 19 D inputs of slot registers and 4 scan links.
The chain description (``scan_chains.json``) is written again from the 88
links that the session chose: 573 to 578 flops a chain, 0.87%.

Trials
------

Three layouts before eco2-2 failed, each for a cause that the next one
removed.

- eco2-trial-a, one read pointer register and the new flops shared among
  the groups in x order. The select tree of 80 loads and the repeaters
  behind each AND-OR gate put the outputs at -21.5 ps on the flow's
  extraction. The derivative's repair then stopped with STA-0511, because
  an output port (tbu_rsp_payload[20], 7.6 ps) was under its 11 ps of hold
  and ``flow/eco.tcl`` reads a hold endpoint as a pin.
- eco2-trial-b, four copies of the read pointer and each new flop on the
  leaf of its nearest start flop. Synthesis made the select of several bits
  two gates deep, and slot_payload_q[140] took a macro leaf that runs 60 ps
  early, so tbu_rsp_payload[60] read 9.1 ps of hold, and the repair stopped
  on it again. The outputs read +6.3 ps of setup.
- eco2-1, a one-hot read pointer with a copy for each half of the payload,
  which gives one AND-OR gate per bit, and new port registers only on flop
  leaves within 10 ps of the port mean. The flow closed at +21.3 ps of
  setup and +11.1 ps of hold, and sign-off (stopped once these two had
  failed) reported::

     FAIL  crossings    7 of 8 items passed
             fail unlisted/func: 1 crossings with no [[crossing]] entry:
             u_test_access.u_scan_cfg.update_q (tap_tck) to tbu_rsp_valid (core_clk)
     FAIL  electrical   12 of 13 items passed
             fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

  The new cone had copied the inverter that drives test_mode, so the
  constraints' case analysis on the net test_mode missed the copy; and
  core_rst_n's port buffer in the start is a hold buffer, which the edit
  did not take for a port buffer. The edit now ends a cone at a net that
  synthesis kept by name and the layout holds (test_mode), and takes any
  single buffer on an input port as its port buffer.

================  ===========================  ==============  ==============  ============
run               change                       setup at SS     hold at FF      stopped at
================  ===========================  ==============  ==============  ============
eco2-trial-a      one read pointer             -21.5 ps        -45.8 ps        repair
eco2-trial-b      four read pointers           +6.3 ps         -54.5 ps        repair
eco2-1            one-hot, port leaves         +21.3 ps        +11.1 ps        sign-off
eco2-2            named nets, port buffers     +22.2 ps        +11.1 ps        --
================  ===========================  ==============  ==============  ============

Figures of the first two rows are the repair's input on the flow's
extraction, those of the last two after the repair.

Paths before and after
----------------------

From the flow's extraction, which extracts as sign-off does, on cp-route-3
and eco2-2 (func mode):

=====================================  ==========  ==========
path                                   cp-route-3  eco2-2
=====================================  ==========  ==========
from tbu_rsp_ready, setup at SS        +25.4 ps    +74.3 ps
from tbu_rsp_ready, hold at FF         +21.4 ps    +13.2 ps
to the TBU response outputs, setup     +103.5 ps   +22.2 ps
to the TBU response outputs, hold      +23.1 ps    +30.8 ps
=====================================  ==========  ==========

Before, tbu_rsp_ready went through an inverter, the AOI21 behind it and
three buffers of its 322-load tree to the OA332 and AO21 in front of each
port register bit. After, it reaches read_q[0] through four gates::

   650.0  989.2 v input external delay
    20.1 1013.6 v input9440/Y (BUFx12f_ASAP7_75t_SL)
    47.7 1061.3 v eco2__081411_/Y (AO21x2_ASAP7_75t_SL)
    30.0 1091.2 v eco2__081412_/Y (OR2x2_ASAP7_75t_SL)
    40.2 1131.4 v eco2__081414_/Y (AO32x1_ASAP7_75t_L)
    33.5 1164.9 ^ eco2__081415_/Y (INVx1_ASAP7_75t_SL)
         1167.3   data arrival time, 1241.6 required: +74.3 ps

The worst output is a slot 1 register that the chain balance moved into
group 2's column, 115.8 ps from its clock to its output on the long wire
to its gate beside the pins::

   341.9  341.9   clock network delay (propagated)
   115.8  457.7 v u_egress.slot_payload_q[117]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    45.6  503.3 ^ eco2__047861_/Y (OAI22x1_ASAP7_75t_SL)
    25.3  528.6 ^ rebuffer16655/Y (BUFx6f_ASAP7_75t_SL)
    60.5  589.2 ^ output9597/Y (BUFx2_ASAP7_75t_L)
          600.5   data arrival time, 622.7 required: +22.2 ps

Sign-off chooses its own reference register for the port budgets and reads
these paths with more slack (below).

Sign-off
--------

signoff-17 (``signoff run signoff/halong_tcu_eco2.toml``, 55 minutes at
``-j 11``) on eco2-2 passed every check but the record, which needs a
first run with ``--record``. signoff-18 is that run (53 minutes at
``-j 12``), with the bounds of 700 moved cells and 5,400 rerouted nets
where signoff-17 still had 50 and 4,000::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  goals        8 of 8 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS halong_tcu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===================================  ===============================  ===============================
figure                               cp-route-3 (signoff-16)          eco2-2 (signoff-18)
===================================  ===============================  ===============================
setup at SS, worst path              +26.1 ps, tbu_rsp_ready to       +43.4 ps, tbu_req_payload[85]
                                     port_payload_q[75]               to port_tag[0]
output setup at SS, worst            --                               +55.9 ps, slot_payload_q[117]
                                                                      to tbu_rsp_payload[37]
hold at FF, func and shift           +10.67 / +11.29 ps               +10.66 / +11.43 ps
core_clk port skew at SS             13.9 ps of 50 ps                 14.5 ps of 50 ps
power at TT, workload                84.66 mW                         84.87 mW
IR drop, VDD / VSS                   1.43% / 1.50%                    1.43% / 1.50%
cell area (flow)                     8,475.2 um2                      8,559.8 um2
wire length                          756,041 um                       774,719 um
===================================  ===============================  ===============================

Sign-off's frozen figures against cp-route-3: 1,396 cells added, 848
removed, 2 resized, 1 moved and 3,491 nets rerouted. The added and removed
counts take in the 82 renamed slot 0 registers on both sides. The frozen
items (ports, pins, pin order, outline and the layers M8, V8, M9, V9 and
Pad) have 0 changes each.

Release 3.0's 23 project checks and the ECO's own two, the LEF and the
grid against release 3.0's, pass on eco2-2, each with its bad case: 27 in
all (``make project-checks-eco2``). The scan shift simulation passes on
all 16 chains with the new chain description and ends with the exit from
test mode at exactly 4 edges, CR read as 0 and a first translation. The
IJTAG simulation reports each of the ten stuck macros alone (703 checks,
11 runs in 247 s). The grid
comparison finds all 69,057 shapes of VDD and VSS unchanged. The TBU port
registers, 270 now, lie within 10.9 ps of their mean at SS. Of the 9,209
chain links, 1,255 join flops on different leaves (release 3.0: 1,225 of
9,121). The floorplan check, against release 3.0's floorplan and outline,
passes 70 of 70 items with a starting utilization of 64.0%; its first run
in the project checks took release 1.0's floorplan for the starting count,
and it was run again with the derivative's.

Hand-off set
------------

``make handoff-eco2 HANDOFF_RUN=signoff-18`` wrote 88 files into
``build/eco2/handoff``, release 3.0's 87 and the chain description
(``halong_tcu_scan_chains.json``). Its model check passes in all four runs,
0 of 2,060 port checks missed::

    func mode, SS: 960 port checks judged, 0 missed, 33 set aside
    func mode, FF: 960 port checks judged, 0 missed, 33 set aside
    shift mode, SS: 70 port checks judged, 0 missed, 483 set aside
    shift mode, FF: 70 port checks judged, 0 missed, 483 set aside
    result: PASS

The model check's eight timing runs were made four at a time ahead of the
set, and the manifest was written again once the records were committed.

What was not done or failed
---------------------------

- The trials eco2-trial-a, eco2-trial-b and eco2-1 were run from
  uncommitted states of the scripts. Their databases are not kept.
- The new flops moved to another group's column sit up to 165 um from
  their slot 0 bit; the table is in the plan ("Clock and scan").
- The Murphi models were not changed for the second slot (review row H7).
- Release 3.1, ``make release`` of the five levels in a fresh clone, has
  not been run. signoff-17 and signoff-18 ran in the working tree.
