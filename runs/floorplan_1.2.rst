.. =====================================================================
.. floorplan_1.2.rst   stall counters in a full build of the top
.. =====================================================================

=====================================
Stall counters in a full top build
=====================================

Release 1.2 builds the top from RTL that holds the decoder stall counters of
the specification, section 11, in place of the ECO of release 1.1. The runs
below took the top from synthesis to the global route after the clock tree
on 4 threads, with the lane's release database and views unchanged, and
judged each change there against the release 1.0.1 top. Its global route
figures come from a rebuild of release 1.0.1 whose sign-off figures equal
the release's.

1 First build
=============

The first build ran the release flow unchanged on the merged RTL.
Synthesis gave 18,180 cells against 17,659, with 14,375 um2 more cell area
with scan flops. The placer needed no guidance for the new logic.

* Each stall gate came to the port row above its lane, 2 to 41 um from its
  ``decN_ready`` pin.
* Each ``stall_sample`` flop came to the top row of the band at the foot of
  the gap west of its lane, so the stall net runs only down that gap.
  Lane 0 takes the 4.3 um strip between the die edge and the lane, where
  the routed net lies on Metal4 at x = 3.36 um.
* The counters and the read register came to x = 1,117 to 1,283 um,
  beside the bridge's ``read_hold`` and east of the event counters, which
  is where the read path is.

The stall paths had 3.550 to 3.798 ns of setup slack against the decoder
ports' 4.5 ns budget and at least 0.144 ns of hold, the paths from the
samples to the counters' clock gates over 7.3 ns, and the worst counter
path, the incrementer from ``count[1]`` to ``count[31]``, 2.311 ns. The
router's count fell to 23 gcell edges over the adjusted capacity, against
97 in release 1.0.1, and the columns at 1,075 to 1,100 and 1,400 to 1,425
um were gone.

Two figures were worse. The top's clock skew at the global route was 0.216
ns against 0.134 ns, and hold missed by 0.095 ns on ``dec1_data[52]``,
because lane 1's registers were clocked 0.17 ns ahead of the top's mean
arrival at the fast corner. The floorplan had also grown by two band rows,
to 2997.60 by 1873.62 um (5,616,364 um2), past the die area limit of
5,572,000 um2.

2 Clock tree
============

The four counters' gated branches were not the cause. At the global route
their mean arrivals lay 0.021 to 0.032 ns after the mean of all 3,179
``clk_core`` registers. The tree's own report on placement estimates read
0.097 ns of skew, with every 200 um column of the band within 0.02 ns of
the mean. On the global routes the band's west end, over and beside the map
banks, became late. The following table gives the mean arrival in ns at
the slow corner of the registers in the band's north half, in columns 200
um wide that start at the x given.

============ ========== ========== ========== ========== ==========
Stage        x = 0      400        1,000      1,800      2,600 um
============ ========== ========== ========== ========== ==========
Tree built   2.114      2.113      2.104      2.122      2.114
Global route 2.390      2.401      2.333      2.281      2.244
============ ========== ========== ========== ========== ==========

Past the point where the trunk splits, each stage of buffer and wire on
the path to a west flop gained 0.015 to 0.048 ns from the estimate to the
global routes, and each stage on the path to an east flop 0.012 ns at
most. The global route stage now balances the trees again on the routes,
within the tree's skew limit of 0.15 ns, before hold is repaired. The
rounds are judged by skew alone. The top's worst setup path is the demapper
input into the skid buffer at the west end, which gains from the late west
clock, so a round that brings the west end back to the mean loses setup
there and would be refused if rounds were judged by slack. That variant
was not run. On the first build's placement the balance took the skew
from 0.216 to 0.113 ns and hold from -0.095 to -0.065 ns, for 0.10 ns of
setup on the demapper input.

3 Outline
=========

The floorplan script derives the band from the cell area at 53%, so the
counters' cells grew it from 68 to 70 rows. No outline of 69 or 70 rows
fits the die area limit, which the outline of RTL freeze meets by 689 um2.
The band is now held at those 68 rows, and the floorplan report gives the
height that the target would need beside it::

    band height                            257.04 um
    band height at target                  262.33 um
    die height                            1866.06 um
    die width                             2985.60 um
    utilization                            0.5424

The utilization check counts 0.5446, which passes its tolerance of 0.015
around 53% by 0.0004. The denser band brought the overflow back to 102
edges after the first route and 99 after repair, in the release's columns
(of the 90 edges in the congestion report, 24 at x = 775 to 850 um, 22 at
1,000 to 1,150 um, 28 at 1,400 to 1,500 um and 10 in the monitor's pin
corridors), with none short of physical tracks. The stall gates and the
samples stood as in the first build, and the counters within 30 um of
their first place. Without the balance step the same floorplan read 0.215
ns of skew at the global route, and with it 0.142 ns. The remaining spread is
inside the register block, where the gated branch of the start threshold
register (10 flops) arrives 0.093 ns after the mean.

4 Stall gate check
==================

The floorplan check of the placed top now fails when a stall gate stands
outside the port row or above another lane, because both of its inputs are
decoder port nets that are held against repair once the port buffers stand.
It passed on the build of section 3, and failed on two edited copies of its
placed DEF, one with lane 1's gate moved into the band and lane 2's into
the port row above lane 1, and one with lane 2's gate taken off the
``dec2_ready`` net::

    FAIL  stall gate _29798_ of u_lane1 at x 796.80, y 200.34, in the port row above its lane
    FAIL  stall gate _29799_ of u_lane2 at x 1000.32, y 1858.50, in the port row above its lane
    FAIL  u_lane2 has 0 cells on both its dec_valid and dec_ready nets, one stall gate expected

5 Result
========

The following table gives the runs against release 1.0.1. Setup is at the
slow corner and hold at the fast corner over both modes. Skew and the tree
figures are the flow's tree report of the top's ``clk_core`` registers at
the slow corner. Overflow is the router's count of gcell edges over the
adjusted capacity after the first route and after repair. Run times are
wall time on 4 threads.

============================== ============== ============== ============== ============== ==============
Figure                         1.0.1          First build    Balance        Balance and    Same, routed
                                                                            68 rows        and sign-off
============================== ============== ============== ============== ============== ==============
Setup (ns)                     +1.910         +2.072         +1.974         +2.203         +1.852
Hold (ns)                      -0.021         -0.095         -0.065         +0.046         +0.070
Skew (ns)                      0.134          0.216          0.113          0.142          0.122, 0.125
Tree min (ns)                  2.184          2.208          2.218          1.996          1.970
Tree max (ns)                  2.318          2.424          2.331          2.137          2.092
Tree mean (ns)                 2.258          2.298          2.266          2.044          2.043
Overflow (edges)               97, 83         23, 24         23, 26         102, 99        -
Counters' worst path (ns)      -              +2.311         +2.367         +2.272         -
Stall paths, setup (ns)        -              +3.550         +3.446         +3.617         -
Stall paths, hold (ns)         -              +0.144         +0.170         +0.240         -
synth_cells                    17,659         18,180         18,180         18,180         18,180
Die area (um2)                 5,571,311      5,616,364      5,616,364      5,571,311      5,571,311
Band utilization               0.5199         0.5214         0.5214         0.5424         0.5424
Run time                       -              55 s           19 s           49 s           21 s, 207 s
============================== ============== ============== ============== ============== ==============

The 1.0.1 column is the global route of its rebuild, where sign-off read
+1.493 ns of setup, +0.064 ns of hold and 0.119 ns of skew. The last column
gives the routed top on the flow's extraction and on sign-off's
(``--only timing,clocks``), except for setup and hold, which are sign-off's.
Detailed routing ended with no violation and the flow read +2.164 ns of
setup and +0.058 ns of hold. Sign-off read 2.145 ns of insertion delay and
0.069 ns of port register skew, passed the clock slew at 64 ps and kept the
decoder ports' budgets unchanged. Its worst hold is the core reset's
removal in shift mode at the fast corner, and its worst output hold is
+0.148 ns on ``reg_rdata[30]``. The first build's time includes synthesis
(7 s), the balance column is the global route stage alone, and the last
column gives detailed routing with the final extraction, then the sign-off
run.

6 Not run
=========

Only the timing and clock checks of sign-off were run, on one routed top.
The stall counters' function, the scan shift, equivalence, antennas, DRC,
LVS and the drop analysis were not run on this layout, and neither was
flat timing across both levels. Each figure comes from one placement. The
two builds with the balance step, which differ only in the band's two
rows, differ by 0.23 ns in setup, 0.11 ns in hold and a factor of four in
overflow, so the figures carry that much of the placer's spread. The flow
was run on 4 threads only, and the flow's default is 8. The stall net of lane 0 runs 1.6
mm along the die edge inside the core margin, which the router accepted
and which a chip integration that reserves the block's edge would have to
allow. The band's utilization leaves 0.0004 of the check's tolerance.
