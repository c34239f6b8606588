.. =====================================================================
.. halo.rst   monitor halo kept for the monitor's own nets
.. =====================================================================

==========================
Monitor halo
==========================

1 Keep-out
==========

The specification's floorplan section asks that the 20 um halo round the
process monitor hold no cells and no signal routing but the monitor's own
nets. The earlier keep-out closed Metal1 to TopMetal1 over the halo but
left a window 4 um beyond the signal pins open on Metal2 and Metal3, about
20 by 41.8 um on each layer. Any net could be routed through that window,
so the halo held only as long as the router chose not to use it.

The keep-out now leaves one corridor for each signal pin and nothing else.
A corridor is the pin's own Metal3 track, straight west from the pin to the
halo's outer edge. Its sides lie one pitch (0.42 um) from the track, so the
tracks beside it are closed. The sides of the two outermost corridors face
the wide rest of the ring, whose spacing rule is 0.60 um, and lie 0.70 um
from the track. Metal2 and Metal4 are closed over every corridor, so
another net can enter a corridor only at its open end, cannot cross the
halo through it and cannot turn inside it. The monitor's pins all lie on
Metal3 tracks (their pitch of 1.68 um is four tracks), and the flow stops
with an error if a pin is off its layer's tracks.

The floorplan stage reports the keep-out as follows::

    before  monitor keep-out: placement blockage and 26 routing obstructions
    after   monitor keep-out: placement blockage, 43 routing obstructions, 19 pin corridors

2 Routing
=========

Both runs rebuilt the top from the same lane views and RTL, with the old
and the new keep-out, through GDS. Detailed routing ended without
violations in both, and every monitor net reaches its pin. Each of the 19
monitor nets is now a single straight Metal3 wire inside the halo, where
the window had let them jog (37 shapes before).

The following table compares the two runs. Slack is the worst setup and
hold slack that the finishing stage reports.

=============================== ============ ============
Figure                          Window       Corridors
=============================== ============ ============
Routing obstructions            26           43
Detailed route violations       0            0
Antenna violations, routed      0            0
Overflow, last global route     1376 edges   1329 edges
Wire length                     1,676,507 um 1,671,791 um
Setup WNS                       +1.843 ns    +2.027 ns
Hold WNS                        +0.026 ns    +0.083 ns
Monitor net shapes in the halo  37           19
Foreign shapes in the halo      0            0
=============================== ============ ============

The corridors were built again after the map banks moved to the band's
southwest corner. Detailed routing again ended without violations, with
setup WNS +2.180 ns, hold WNS +0.069 ns and 65 overflowing edges, and the
check below passed. The gate pulse width error on the flow's extraction
was -23.6 ps at the slow corner and -9.9 ps at the fast corner, against
the specification's 150 ps.

The window was not used by any other net in the earlier run either, so
the change closes a path that the router had left alone. The differences
in slack and overflow come from the router's different start and are not
claimed as gains.

3 Check
=======

``make halo`` reads the routed top (``build/stompbox_fec/final.odb``) and
fails on any instance other than the monitor whose box overlaps the halo,
and on any routing shape inside it of a net other than the monitor's
signal nets. The halo is the monitor's box grown by 20 um and cut at the
die edge, so it also holds the core margin east and south of the monitor.
Shapes that only touch its edge are outside. It also fails when a monitor
signal pin has no net or no wire of its net on the pin.

Supply shapes are held to the power grid of the specification's floorplan
section. Inside the halo, ``VSS`` and ``VDD_MON`` may have TopMetal2
shapes (the ``VSS`` strap over the monitor and the ``VDD_MON`` strap to the
east die edge), and TopVia2 cuts that lie on the monitor's own pin of
their net. Every other supply shape fails, any core ``VDD`` shape and any
Metal1 rail included. The routed top has 14 such shapes.

The check was run on the routed top and on copies of it, each with one
fault. The following table gives the result of each run.

============================================ ========== ================================
Layout                                       make halo  Result
============================================ ========== ================================
Routed top, corridors                        passes     ``pass``
Routed top, window (earlier keep-out)        passes     ``pass``
Gate flop moved to x = 2845 um               fails      ``halo_cells 1``
Metal4 wire of a dispatcher net added        fails      ``halo_foreign_shapes 1``
``VDD`` TopMetal1 stripe added               fails      ``halo_foreign_shapes 1``
Layout file missing                          fails      ``cannot read``
============================================ ========== ================================

The output lines of the passing run and of two failing runs follow::

    info  halo (2841.76 0.00) to (2985.60 113.78) um round u_monitor
    info  19 monitor signal nets with 19 shapes in the halo, 14 VSS and VDD_MON strap and via shapes
    FIGURE halo_cells 0
    FIGURE halo_foreign_shapes 0
    pass  no cell and no foreign routing in the monitor halo

    FAIL  u_monitor_control.gate_flop$_DFFE_PP0P_ (sg13g2_sdfrbpq_1) at (2845.00 56.70) to (2861.80 60.48) um
    FIGURE halo_cells 1

    FAIL  u_dispatcher.credit_count\[0\] Metal4 at (2850.14 99.90) to (2850.34 130.10) um
    FIGURE halo_foreign_shapes 1

4 Not checked
=============

The faulty copies were made by a short script on the routed database and
are not kept. The check allows no supply via below TopMetal2 in the halo,
so a grid that joins the monitor's supplies on a lower layer will fail it
until the rule is widened. Sign-off's routing and DRC checks
were not run on the new layout here.
