RTL freeze
==========

The RTL is frozen at commit ``cb683f7``: the files that ``design.json``
lists have not changed since. ``design.json`` itself has changed in its
bench section only, where three runs were added (commit ``7d4074e``). From here on a
change to them is an ECO, made as the specification asks, with a patch and
a sign-off configuration of its own.

We froze it once the routed design of route-7 had been judged in full and no
report called for a change. On the RTL and on the routed netlist of route-7:

- the bench's nine runs pass on the RTL (bench, 18 items) and on the
  routed netlist (gatesim, 18 items);
- equiv and rtl prove the routed netlist against the synthesized netlist and
  the RTL, with scan_en at 0 and the group clock multiplexers on their
  functional clock;
- the scan shift simulation passes on all 16 chains and through the
  test-mode exit, the IJTAG simulation reaches every segment and runs BIST
  on each of the ten macros, and the four-state reset run leaves no control
  output unknown;
- coverage is 99.1% of lines and 97.5% of branches, and the mutant scores
  are 96.7% over all modules and 95.0% in control.

Outline
-------

The outline is the one that the 54% starting utilization gives for the
synthesized netlist of NUM_WALKERS = 12, as "Floorplan" in the plan derives
it. It is fixed from here on.

================  =======================  ===============
                  size (um)                area (um2)
================  =======================  ===============
die               234.900 x 156.600        36,785.3
core              225.288 x 152.280        34,306.9
================  =======================  ===============

The starting utilization is (6,541.6 + 11,986.0) / 34,306.9 = 54.01%, the
synthesized cell area and the macro area over the core. The die area can be
added to the limits as a goal::

    [[goal]]
    figure = "die_area_um2"
    max = 36785.3

Figures from sign-off run ``signoff-2`` on route-7 (layout built at
``7542f41``; see "Sign-off of route-7").
