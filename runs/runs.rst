Runs
====

One row for each run of the flow that decided something. WNS and TNS are
func-mode setup at SS with 5% OCV: with ideal clocks at placement, and on
extracted parasitics after routing. Hold is the worst of func and shift
mode at FF. Overflow is that of global routing and DRC the router's count.
Area is the standard-cell area without taps and fill. The runs route-1 to
route-6 were made with the stage scripts as committed in c93d31c, each run
changing the clock-tree settings that its record names. route-7 is the
committed flow built from an empty folder.

=============  =======  =============  ==========  ==========  =====  ========  =====  ===========
run            commit   stage reached  WNS (ps)    TNS (ps)    hold   overflow  DRC    area (um2)
=============  =======  =============  ==========  ==========  =====  ========  =====  ===========
walker-sizing  bbf9017  synthesis      see record  see record  --     --        --     4,225-6,542
floorplan-1    bbf9017  floorplan, IR  --          --          --     --        --     5,021
place-1        d97e99f  detailed       -18.9       -281.5      --     --        --     not kept
                        placement
place-2        485621a  detailed       +32.6       0           --     --        --     7,790.7
                        placement
route-1        c93d31c  GDS            +25.2       0           +7.1   0         0      8,497.6
route-2        c93d31c  GDS            +45.8       0           +7.8   0         0      8,489.6
route-3        c93d31c  GDS            +37.2       0           +5.2   0         0      8,480.5
route-4        c93d31c  GDS            +41.3       0           +5.9   0         0      8,479.1
route-6        c93d31c  GDS            +36.8       0           +7.4   0         0      8,449.4
route-7        7542f41  GDS, ECO       +36.8       0           +7.4   0         0      8,449.4
eco-trial      7542f41  ECO at 10 ps   +39.6       0           +12.9  0         0      8,549.1
                        hold margin
route-8        c41e355  GDS, ECO       +39.8       0           +11.0  0         0      8,519.9
route-9        26e5434  GDS, ECO       +45.5       0           +11.1  0         0      8,539.8
route-10       fad4e26  GDS, ECO       +33.0       0           +11.1  0         0      8,515.5
eco1-1         f3fa2cf  ECO 1 on       +33.0       0           +11.1  0         0      8,515.5
                        route-10, GDS
g1-place-1     aa9b1b5  detailed       +5.7        0           --     --        --     see record
                        placement
g1-route-1     aa9b1b5  GDS, ECO       -3.9        -18.0       +11.1  0         0      8,471.5
g1-place-2     c9fcf47  detailed       +41.9       0           --     --        --     see record
                        placement
g1-route-2     c9fcf47  GDS, ECO       +20.6       0           +11.2  0         0      8,420.8
g1-route-3     c9fcf47  GDS, ECO       +24.8       0           +11.3  0         0      8,460.7
g1-route-4     c9fcf47  GDS, ECO       +31.2       0           +11.2  0         0      8,437.8
g1-route-5     see      GDS, ECO       +40.8       0           +11.1  0         0      8,409.7
               record
g1-route-7     47b2fe1  GDS, ECO       +42.1       0           +11.0  0         0      8,405.8
g1-route-8     61454f6  GDS, ECO       +39.4       0           +13.2  0         0      8,459.3
cp-outline-a   see      detailed       +23.2       0           +12.7  1,090     0      8,454.0
               record   route
cp-outline-b   see      detailed       +20.1       0           +9.9   744       0      8,432.6
               record   route
cp-outline-c   see      detailed       +26.5       0           +13.1  452       0      8,559.2
               record   route
cp-route-1     see      GDS, ECO       +20.1       0           +12.1  --        0      8,548.6
               record
cp-route-2     see      GDS, ECO       +31.3       0           +11.8  506       0      8,217.1
               record
cp-route-3     b487a97  GDS, ECO       +25.4       0           +11.1  444       0      8,250.0
eco2-trial-a   see      ECO 2 routed,  -21.5       --          -45.8  --        0      --
               record   repair stopped
eco2-trial-b   see      ECO 2 routed,  +6.3        --          -54.5  --        0      --
               record   repair stopped
eco2-1         see      ECO 2, GDS     +21.3       0           +11.1  --        0      --
               record
eco2-2         b26c61d  ECO 2, GDS     +22.2       0           +11.1  --        0      8,334.6
r31-route-1    73b4127  GDS, ECO       +53.5       0           +11.3  --        0      --
r31-route-2    see      GDS, ECO       +74.0       0           +10.9  --        0      --
               record
r31-route-3    b73c690  GDS, ECO       +55.4       0           +11.4  --        0      8,504.9
r32-route-1    4a145ee  GDS, ECO       +44.4       0           +11.3  --        0      8,478.6
r33-route-1    9992d57  GDS, ECO       -183.1      -4,201.4    +11.6  --        0      --
r33-route-2    see      GDS, ECO       -116.0      -1,824.7    +11.4  --        0      --
               record
r33-route-3    see      GDS, ECO       -129.8      -2,332.7    +11.5  --        0      --
               record
r33-route-4    see      GDS, ECO       -41.3       -237.6      +11.1  --        0      --
               record
r33-route-5    see      clock tree     --          --          --     --        --     --
               record
r33-route-6    see      GDS, ECO       +13.6       0           +11.5  --        0      --
               record
r33-route-7    see      GDS, ECO       +48.3       0           +11.3  --        0      --
               record
r33-route-8    db48a4a  GDS, ECO       +49.0       0           +10.3  --        0      8,310.0
=============  =======  =============  ==========  ==========  =====  ========  =====  ===========

The g1 rows are the 1 GHz grade, timed at its own period. Their areas are
the flow's report less the 180.6 um2 of spare cells. g1-route-2 and
g1-route-3 ran with the settings that their record names, which c9fcf47
holds as they were for g1-route-4 but for the delay buffers' registers.

The cp rows are the compact derivative, timed at 1.0 ns, their areas the
flow's report less the spare cells. Their overflow is the count of gcells
over their adjusted capacity in the router's congestion report after
repair at global route, which the earlier rows did not record.
cp-route-3 is timed on the sign-off extraction, the others on the
router's.

The r31 rows are release 3.1's layouts, timed at 1.0 ns by sign-off
(signoff-19, signoff-20 and signoff-21). r31-route-3's area is sign-off's
cell area less its 229.5 um2 of spare cells, which the first two were not
counted for. r31-route-2 was made from the working tree between b2975ff
and 377b129.

The r32 row is release 3.2's layout, timed at 1.0 ns by sign-off
(signoff-23 and signoff-24), its area sign-off's cell area less the same
229.5 um2 of spare cells.

The r33 rows are release 3.3's layouts, timed at 1.0 ns. r33-route-8 is
timed by sign-off (signoff-26), its area sign-off's cell area less its
220.9 um2 of spare cells, and the others by the flow on the sign-off extraction.
r33-route-2 to r33-route-7 were made from the working tree between 9992d57
and db48a4a, each with the RTL or flow change that the record names, and
r33-route-5 was stopped after the clock tree.

The eco2 rows are ECO 2 on cp-route-3, timed at 1.0 ns on the sign-off
extraction, the trials at the input of the derivative's repair and the
others after it. eco2-2's area is the flow's report less the same spare
cells.

Records:

- walker-sizing: "Walker sizing".
- floorplan-1: "Floorplan and power grid sizing".
- place-1 and place-2: "First placements".
- route-1 to route-6: "First routes" (route-5 was stopped).
- The first whole sign-off run, on route-6: "First sign-off".
- route-7, its sign-off runs and eco-trial: "Sign-off of route-7" and
  "ECO trial".
- route-8 to route-10, the frozen outline, the integration margins and the
  spare cells, with the sign-off run signoff-5: "Closure for hand-off".
- ``make release`` from a fresh clone of release 1.0, signoff-6, and its
  hand-off set: "Release 1.0".
- eco1-1, ECO 1 on route-10 by spare cells and metal, its sign-off run
  signoff-7 and the routing attempts before it: "ECO 1 on route-10".
- g1-place-1 to g1-route-8, the 1 GHz grade's runs, the sign-off slack
  checks of g1-route-3 and g1-route-4, signoff-9 on g1-route-4 and
  signoff-10 on g1-route-7: "1 GHz grade: closure". g1-route-6 was
  stopped. signoff-11 recorded g1-route-8's figures, and ``make release``
  of all three levels, signoff-12, signed it off: "Release 2.0" in the
  release record.
- cp-outline-a to cp-route-3, the compact derivative's outlines and runs:
  "Compact derivative: closure". signoff-13 signed off cp-route-3 and
  recorded its figures. signoff-14, the first ``make release`` of four
  levels, ran two levels side by side and was stopped when the kernel
  killed one for memory; signoff-15 stopped on a full disk and, invoked
  again, was cut off when the machine was replaced; signoff-16, ``make
  release`` of all four levels in a fresh clone on the new machine, is
  release 3.0: "Release 3.0" in the release record.
- eco2-trial-a to eco2-2, ECO 2 on cp-route-3, and signoff-17 on eco2-2:
  "ECO 2 on cp-route-3".
- r31-route-1 to r31-route-3, release 3.1's layouts, with signoff-19 to
  signoff-21: "Release 3.1: five corrections and a new layout". signoff-22,
  ``make release SIGNOFF_LEVELS=r31`` in a fresh clone of b73c690, is
  release 3.1: "Release 3.1" in the release record.
- r32-route-1, release 3.2's layout, with signoff-23 and signoff-24:
  "Release 3.2: the AR channel under any arready pattern". signoff-25,
  ``make release SIGNOFF_LEVELS=r32`` in a fresh clone of f9dc3a1, is
  release 3.2: "Release 3.2" in the release record.
- r33-route-1 to r33-route-8, release 3.3's layouts, with signoff-26:
  "Release 3.3: a walker free on the launch edge". signoff-27, ``make
  release SIGNOFF_LEVELS=r33`` in a fresh clone of 798191e, ran before the
  bench's BIST section, and signoff-28, the same in a fresh clone of
  a79928a, is release 3.3: "Release 3.3" in the release record.
- ``make release`` of both levels from a fresh clone of release 1.1,
  signoff-8, and the hand-off set of eco1-1: "Release 1.1" (in the release
  record) and "Release 1.1" of the model check's record.
- The project's own checks of route-7: "Project checks on route-7".
- The RTL freeze and the outline: "RTL freeze".
- ``make signoff`` from a fresh clone, signoff-3: "First SIGNOFF PASS".
- The early sign-off of the constraints: "Early sign-off of the constraints".
- The hand-off set of route-7 and the check of its timing models: "Hand-off
  set and model check of route-7".
- The synchronizers' resolution time constant, window and MTBF on route-10
  and g1-route-8, ``make mtbf``: "Synchronizer MTBF".
