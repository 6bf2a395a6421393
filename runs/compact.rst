Compact derivative: closure
===========================

The derivative lays out release 1.1's RTL at core_clk 1.0 ns, the 1 GHz
grade's netlist, in an outline of at most 31,300 um2 (Halong-TCU plan,
"Compact derivative"). Each run below starts from the grade's synthesis,
takes four to seven minutes to GDS at eight threads, and is judged on the
flow's figures: func-mode setup at SS and hold at FF in both modes, from
the router's extraction where not marked otherwise. The runs are in the
table of runs (runs/runs.rst), and the build folders were
``build/compact-a``, ``-b``, ``-c``, ``build/compact`` and
``build/compact-2`` and ``-3``.

Outlines A, B and C
-------------------

The three outlines of the plan were laid out from the same netlist with the
same settings, the outline and channel width given in the environment, to
detailed routing (cp-outline-a, -b and -c). Each kept release 2.0's
settings for the grade, including the delay buffers on tbu_rsp_ready's
registers.

=========================================  ==============  ==============  ==============
figure                                     A               B               C
=========================================  ==============  ==============  ==============
die (um)                                   214.6 x 145.8   208.4 x 150.1   199.9 x 156.6
channels, strip                            10.8, 56.2 um   10.8, 60.5 um   8.1, 67.0 um
congested gcells before repair             2,379           1,285           1,704
overflow before repair                     3,018           1,549           2,091
congested gcells after repair              1,090           744             452
setup at SS before repair                  -55.0           -53.0           -6.4
worst path before repair                   walker VA to    walk cache key  tbu_rsp_ready
                                           walk cache hit  to hit          to egress
routed setup at SS, hold at FF             +23.2, +12.7    +20.1, +9.9     +26.5, +13.1
routed DRC markers                         0               0               0
cells, cell area (um2)                     61,263, 8,623   61,372, 8,606   62,541, 8,729
hold buffers                               5.75%           6.04%           6.84%
SLVT                                       16.3%           14.6%           15.1%
TBU port registers, farthest from mean     20.1 ps         29.8 ps         20.6 ps
=========================================  ==============  ==============  ==============

The global router's overflow, summed in bins of 25 x 20 um with north at
the top (``scripts/routing_demand.py --congestion``), before repair::

    A                                       C
    y\x   0  25  50  75 100 125 150 175     y\x  0  25  50  75 100 125 150 175
     80   0  11   0  22   5   1   0   0     140  0   0   0  27   0   0   0   0
     60   0   0   1  90  27  13  15   0     100  3   0   0  24   0   0   0   0
     40   0   1 252 270 176 191  62   0      80  0   0   0  95   8   0   0   0
     20   0   0 402 497 355 179  54   0      60  0   0  16  48  40 122   2   0
      0   0   1  82 173  92  37   8   0      40  0   0 178 290 105  81   0   0
                                             20  0  20 105 490 288  76   0   0
                                              0  0   0  16  38  18   1   0   0

In A the overflow fills the strip under the walk and stage-2 caches, as in
release 2.0 but twice as much. In C the strip carries less and part of the
overflow rises into the first walk cache channel (x 77 to 85 um). B's map
lies between. Routed, the worst strip cut carried 57.7% of its tracks in
A, 53.7% in B and 53.1% in C, and the worst channel 57%, 65% and 63%.

The three routed layouts, M5 to M7 wires:

.. image:: compact_outline_a.png
.. image:: compact_outline_b.png
.. image:: compact_outline_c.png

We chose C for the reasons that the plan gives. Its cost, the hold buffers,
comes from chain links between clock leaves, and the restitch below was
made for it.

cp-route-1: outline C without the late clock on tbu_rsp_ready
---------------------------------------------------------------

The first full run on outline C kept the grade's settings but one: the
registers that tbu_rsp_ready reaches stayed on the tree's own arrival.
Without the delay buffers those registers sit 62 ps before the block's
mean arrival, which the port budget counts from, and the input's paths
became the worst class::

    Startpoint: tbu_rsp_ready (input port clocked by core_clk)
    Endpoint: u_egress.count_q[2]$_DFF_P_
                          365.0  365.0   clock network delay (propagated)
                          650.0 1015.0 ^ input external delay
                                1234.7   data arrival time
                          302.7 1302.7   clock network delay (propagated)
                                  20.1   slack (MET)

A sign-off run of the slack, clock and electrical checks on a copy of this
layout (stopped before the clock check ended) read setup +22.2 ps at SS on
the same endpoint and hold +11.6 ps at FF, and failed the electrical check
on one slew, 326.4 ps against 320 at the enable of a clock gate, which the
flow's own extraction had not shown. The drop passed on the 12 bumps. The
spare-cell check read 1.98% of cell area, under its 2% floor, and hold
buffers took 6.63%.

cp-route-2: chains linked by clock leaf
---------------------------------------

The tree stage now links each chain again by clock leaf before timing
repair (Halong-TCU plan, "Hold buffers and scan links"). The cross-leaf
links fell from 5,109 to 1,233, hold buffers from 6,826 to 3,140 cells
(6.63% to 3.19% of cell area), and with the room that they gave back the
routed setup rose from +18.6 to +31.3 ps at SS. Hold at FF read +11.8 ps on
the router's extraction. This run was made on seven cores, so seven
threads, and is not repeatable at eight.

cp-route-3: sign-off extraction, hold to 12 ps, spare grid at 18 um
-------------------------------------------------------------------

The last run takes every setting of the committed ``flow/compact.tcl``
(b487a97), on eight cores: the routed wires are extracted as sign-off
extracts them, hold repair works to 12 ps, and the spare grid is at
18 um. ``make compact-final`` rebuilt it from an empty folder byte for byte
(final.def 971221aa, final.v 47d040ab).

=======================================  ============  ============  ============
figure                                   cp-route-1    cp-route-2    cp-route-3
=======================================  ============  ============  ============
setup at SS, routed                      +18.6         +31.3         +25.4
setup at SS after the ECO                +20.1         +31.3         +25.4
hold at FF, routed, func / shift         +12.1         +11.8         +8.5 / +8.5
hold at FF after the ECO                 +12.1         +11.8         +11.1 / +11.3
congested gcells, before / after repair  not kept      1,644 / 506   1,173 / 444
extraction                               router's      router's      sign-off's
cross-leaf chain links                   5,109         1,233         1,225
hold buffers, share of cell area         6.63%         3.19%         3.22%
cells, cell area (um2)                   61,955,       58,287,       59,349,
                                         8,718         8,387         8,475
SLVT                                     17.1%         17.4%         17.4%
TBU port registers from their mean, SS   12.3 ps       13.0 ps       10.5 ps
routed DRC markers                       0             0             0
=======================================  ============  ============  ============

The ECO of cp-route-3 added 4 hold buffers, for the endpoints that the
sign-off extraction put under 11 ps. Its worst setup path is
tbu_rsp_ready to u_egress.port_payload_q[75] at +25.4 ps, and its worst
hold path a configuration cache response register into a walker at
+11.1 ps. The macros lead their registers by 38.7 ps at least at FF.
Of the 9,121 chain links, 1,225 still join two leaves: a chain that must
cover 571 flops of its group passes through 57 to 125 leaves. 1,224 hold
buffers sit on 714 of those links, and 40 on same-leaf links.

The project's own checks on cp-route-3 (before its sign-off run):

=========================  =======================================================
check                      result
=========================  =======================================================
floorplan                  70 of 70 items, against the derivative's own outline
spare cells                2.73% of cell area, no fault
hold buffers               3.42% (the check also counts delay cells)
SLVT share                 18.1%
utilization                64.04% against the 64% that sized the core
scan links                 1,225 cross-leaf links, the traced chains equal the list
=========================  =======================================================

The floorplan check first failed three chain items on this layout: its
trace through a scan link stopped after eight buffers, and hold repair had
strung more on a link between leaves. It now follows up to 64.

Floorplan drop for the bump placements
--------------------------------------

``flow/ir.tcl`` on cp-route-3's floorplan, uniform cell power, 83.0 mW, for
six placements of the bump array (the plan gives the table). The
placement with a VDD bump at (74.927, 78.3) um gave 1.17% on VDD and 1.27%
on VSS, against 1.04% and 0.95% for release 2.0's floorplan in the same
analysis, and is the one taken.

What was not checked
--------------------

- The outline trials were made from scripts that had not been committed:
  the outline, the channel width and the grade's delay buffers on
  tbu_rsp_ready's registers came from the environment and settings of the
  time, and A's spare step searched only the nine bins around a port tile,
  which found its bins. They are not rebuilt by any target.
- cp-route-1's sign-off check was stopped before its clock check ended,
  so its port skew was not read.
- cp-route-2 ran on seven threads.
