.. =====================================================================
.. utilization.rst   both levels held to the starting utilization
.. =====================================================================

==========================
Utilization
==========================

1 Check
=======

The specification asks for a starting utilization of 53 % at the top and in
each lane. Utilization is the standard-cell area of the synthesized netlist
with scan flops, without fill, tap or decap cells, over the placeable area,
which is the core less macros, partitions, halos and the monitor keep-out.
``make utilization`` measures both levels and allows 0.015 either side of
the target.

The check used to hold the lane to the figure that its own floorplan
derived for its width (0.4023) and the band to the flow's setting, so it
could not fail on the requirement. Both levels are now held to 0.53. The
lane's die width is still compared with its setting.

2 Result
========

Both levels were rebuilt from the same checkout and measured with the old
and the new check. The following table gives the figures.

================ =========== ============= ============= =========
Level            Measured    Old target    New target    New check
================ =========== ============= ============= =========
``fec_lane``     0.4004      0.4023        0.53          fails
``stompbox_fec`` 0.5231      0.53          0.53          passes
================ =========== ============= ============= =========

The new check gives these lines::

    info  fec_lane: cells 236607 um2 of the netlist, 252441 um2 placed, rows 590908 um2, placeable 590908 um2
    info  fec_lane: utilization 0.4004 at the floorplan, 0.4272 as placed
    FIGURE utilization_fec_lane 0.4004
    FAIL  utilization 0.4004, more than 0.015 from the specification's 0.53
    info  stompbox_fec: cells 331649 um2 of the netlist, 331649 um2 placed, rows 636591 um2, placeable 633991 um2
    info  stompbox_fec: utilization 0.5231 at the floorplan, 0.5231 as placed
    FIGURE utilization_stompbox_fec 0.5231
    pass  stompbox_fec utilization against the specification's 0.53

After the map banks moved to the band's southwest corner, the top measured
0.5220 and passed, and the lane again failed at 0.4004.

``make utilization`` runs both levels and exits non-zero because the lane
misses. ``make signoff`` runs its own checks with ``make -k``, so every
check prints its result before the run exits non-zero.

3 Cause
=======

The lane's height is set by its column of two turned 1024x64 banks
(1583.82 um), and its width is the top outline's share of a 1.6:1 die
(729.12 um), so its rows hold 590,908 um2 for 236,607 um2 of cells. At
53 % the lane would be about 640 um wide, and the die would miss its aspect
ratio. The design holds 49,111 cells at synthesis (7,863 in each lane and
17,659 at the top) against the estimate of 76,000, with the lane input FIFO
at 20 entries, the top of its accepted range. No logic is added to reach a
size, so the miss stands in ``signoff/pending`` with its figure.
