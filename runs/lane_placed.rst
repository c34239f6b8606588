.. =====================================================================
.. lane_placed.rst   lane placement at 53 % and at the top's width
.. =====================================================================

==========================
Lane placement
==========================

The first lane floorplan took its width from the cell area at 53 %
utilization: 638.88 by 1583.82 um, the height set by the two turned
1024x64 banks. Placed with ideal clocks, setup met with 1.245 ns to spare
and hold missed by 0.689 ns on the banks' address and data inputs, which
have up to 1.38 ns of hold at the slow corner.

The top's aspect ratio of 1.6 to 1 then set the lane width. The die must
be 1.6 times as wide as it is high, and its height is the lane's column
plus the band, so each of the four lanes is about 700 um wide, and the
lane's utilization falls to 43.6 %. The specification's floorplan section
gives the derivation.

The second run, at 699.84 um, built the clock tree with each bank clocked
1.14 ns ahead of its interface flops at the slow corner (0.48 ns at the
fast corner), which cleared the hold misses. At global route setup met
with 1.818 ns and hold with 0.100 ns, with no overflow.

The following table compares the runs.

================ ============ ============ ============
Figure           53 %         699.84 um    Change
================ ============ ============ ============
Die width        638.88 um    699.84 um    +60.96 um
Utilization      0.530        0.436        -0.094
Setup WNS        +1.245 ns    +1.818 ns    +0.573 ns
Hold WNS         -0.689 ns    +0.100 ns    +0.789 ns
================ ============ ============ ============
