.. =====================================================================
.. top_placed.rst   first placement and global route of the top
.. =====================================================================

==========================
Top placement
==========================

The top was placed with the four lanes as hardened blocks, from a lane
abstract written from the placed lane. The die is 2937.60 by 1835.82 um
(aspect 1.6002), the band 234.36 um high, and the band's utilization
0.5297. Setup met with 1.494 ns at the slow corner with ideal clocks, and
hold missed by 0.560 ns before any hold repair.

The first global route showed the band's demand that design review item R4
predicted. The following table gives the router's figures.

========== ======= ======================
Layer      Usage   Congested gcell edges
========== ======= ======================
Metal2     28.7 %  9
Metal3     45.2 %  743
Metal4     14.6 %  2
Metal5     39.9 %  256
TopMetal1  9.4 %   0
========== ======= ======================

The worst area lies over the east map bank near the die's middle, where the
lane buses of lanes 0 and 1 turn north. It was taken into the next run's
floorplan and grid.
