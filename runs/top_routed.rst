.. =====================================================================
.. top_routed.rst   clock tree, routing and GDS of the top
.. =====================================================================

==========================
Routed top
==========================

The top was taken from synthesis to GDS on the lane's routed views at
724.80 um. The die is 2967.84 by 1862.28 um, with a row for the decoder
ports' buffers above the lanes, and the cells fill 52.6% of the rows. The
band holds 21,209 cells of 358,515 um2 without fill, 476 of them antenna
diodes.

1 Clock tree
============

The lanes' views give their register tree as a max_clock_tree_path of
1.40 ns at the lane clock pin, so the tree reaches the lane pins about
1.4 ns before the top's flops. The map banks hang on the clock port through
a buffer and four delay cells ahead of the register tree. The following
table gives the tree at the end of the flow, from the flow's own report on
extracted wires.

=============================== ============ ============
Figure                          Slow corner  Fast corner
=============================== ============ ============
Top flops, mean arrival         1.912 ns     0.828 ns
Top flops, skew                 0.127 ns     0.048 ns
Lane clock pins, mean arrival   0.536 ns     0.240 ns
Lane registers, mean arrival    1.909 ns     0.859 ns
Port registers from the mean    0.035 ns     0.015 ns
Map banks ahead of their flops  1.075 ns     0.467 ns
=============================== ============ ============

Sign-off read the tree as 2.049 ns of latency, 0.119 ns of skew, 0.063 ns
of port register skew and a clock slew of 58 ps, against a limit of 300 ps
for the port registers. clk_reg has 26 buffers for its 133 flops and 13 ps
of skew. scan_en reaches the flops through the repair's buffer tree.

2 Monitor gate
==============

Synthesis gated the gate flop with test_mode in an ``sg13g2_nor2b_1``,
whose rising output trails its fall. The flow replaces it with an
``sg13g2_and2_2`` fed by an inverter of test_mode, puts a buffer beside
the flop for the flop's other loads, and places the three cells and the
flop just west of the halo in the row that faces the gate pin. The first
attempt without the buffer read -113.7 ps at the slow corner, because the
flop's output ran to its next-state logic and scan neighbour 0.12 pF away::

    0.1228  0.7786  0.8742  2.9352 ^ u_monitor_control.gate_flop$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    0.0080  0.0852  0.3930  3.3283 ^ monitor_gate_driver/X (sg13g2_and2_2)

The following table gives the gate pulse width error, the fall less the
rise arrival at the pin. The first two rows are estimates on placed wires,
the last is ``make pulsewidth`` on extracted wires.

========================== ============ ============
Layout                     Slow corner  Fast corner
========================== ============ ============
Placed top, NOR gate       -190.7 ps    -78.7 ps
AND gate, no buffer        -113.7 ps    -57.2 ps
Routed top, final          -23.9 ps     -10.1 ps
========================== ============ ============

The halo is a hard placement blockage and a routing obstruction on Metal1
to TopMetal1, with a window on Metal2 and Metal3 in front of the monitor's
pins. No net other than the monitor's 19 routes inside the halo in the
final DEF, and the only supply shapes there are the VDD_MON and VSS
TopMetal2 straps. The window is not tied to the monitor's nets, since the
router has no blockage for all nets but some, so another net could enter
it. It is a dead end between the closed ring and the monitor.

3 Routing
=========

The causes and fixes of the band's congestion are in the record of the
band congestion runs. Two more came with the clock tree. The decoder ports
need a buffer each, and no row was left above the lanes, so the first
buffers stood in the band with 0.4 pF of wire on each side. One row above
the lanes now holds them. Hold repair then padded the decoder ports, whose
hold slack is about 0.12 ns, with 522 buffers and delay cells and filled
that row::

    [INFO RSZ-0046] Found 46 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 522 hold buffers.
    [ERROR GRT-0232] Routing congestion too high.

The port buffers and their nets are now held, the hold margin is 0.03 ns,
and timing repair at global route runs only where a margin is missed. The
antenna diodes go beside every lane input and every gate that a lane drives
more than 20 um from the lane pin, which leaves out the port buffers right
above the lanes. Global routing ended with 7 gcell edges one track over the
adjusted capacity and none short of tracks. Detailed routing on 8 threads
ended with no violation and no antenna violation, with 1,599,365 um of wire
and 173,270 vias. The GDS merges the lanes' GDS, the map banks' and the
cells' layouts, and leaves the monitor an empty cell.

4 Timing and sign-off
=====================

The following table gives the figures of the final layout.

=============================== ============= =============
Figure                          Flow          Sign-off
=============================== ============= =============
Setup WNS, all modes            +2.071 ns     +1.931 ns
Setup TNS                       0.000 ns      0.000 ns
Hold WNS, all modes             +0.049 ns     +0.055 ns
Flat setup WNS (func, slow)     +1.984 ns
Flat hold WNS (func, fast)      +0.048 ns
=============================== ============= =============

Partial sign-off runs passed slack, electrical, clocks, placement, antenna,
grid, routing, macros, sdc, constrained and exceptions. Crossings failed on
89 crossings with no entry and passed once the register port's
synchronizers, its held command and read data, and the resets were listed.
drc, lvs, ir and the rest were not run in these partial runs.
