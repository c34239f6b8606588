.. =====================================================================
.. top_routed.rst   clock tree, routing and GDS of the top
.. =====================================================================

==========================
Routed top
==========================

The top was taken from synthesis to GDS on the lane's routed views at
724.80 um. The figures below are those of the last layout, synthesized
from the RTL with the aligner's two-entry grant ring (334,149 um2 of cells
with scan flops). The die is 2973.60 by 1866.06 um, with a row for the
decoder ports' buffers above the lanes, and the cells fill 52.75% of the
rows. The band holds 21,896 cells of 368,993 um2 without fill, 475 of them
antenna diodes.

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
Top flops, mean arrival         2.035 ns     0.896 ns
Top flops, skew                 0.118 ns     0.062 ns
Lane clock pins, mean arrival   0.573 ns     0.262 ns
Lane registers, mean arrival    1.936 ns     0.874 ns
Port registers from the mean    0.029 ns     0.019 ns
Map banks ahead of their flops  1.052 ns     0.484 ns
=============================== ============ ============

On the layout before the RTL change, sign-off read the tree as 2.049 ns of
latency, 0.119 ns of skew, 0.063 ns of port register skew and a clock slew
of 58 ps, against a limit of 300 ps for the port registers. clk_reg has 23
buffers for its 133 flops and 10 ps of skew. scan_en reaches the flops
through the repair's buffer tree.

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
above the lanes. On the layout before the RTL change, global routing ended
with 7 gcell edges one track over the adjusted capacity. The larger netlist
brought the strip over the map banks back to 1203 edges over the adjusted
capacity by 1541 tracks, none short of physical tracks::

    [INFO GRT-9010] 1203 gcell edges exceed the adjusted capacity by 1541 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (979.2, 144.0) (1008.0, 172.8) um: 116% of what detailed routing can fill; 1.5% of the die is above 100%.

Detailed routing on 8 threads still ended with no violation and no
antenna violation, with 1,673,497 um of wire and 179,598 vias. The GDS merges the lanes' GDS, the map banks' and the
cells' layouts, and leaves the monitor an empty cell.

4 Timing and sign-off
=====================

The following table gives the figures of the final layout.

=============================== ============= =============
Figure                          Flow          Sign-off
=============================== ============= =============
Setup WNS, all modes            +1.713 ns     +1.761 ns
Setup TNS                       0.000 ns      0.000 ns
Hold WNS, all modes             +0.048 ns     +0.054 ns
Flat setup WNS (func, slow)     +1.761 ns
Flat hold WNS (func, fast)      +0.047 ns
=============================== ============= =============

Before the whole run, partial runs passed slack, electrical, clocks,
placement, antenna, grid, routing, macros, sdc, constrained and
exceptions. Crossings failed on 89 crossings with no entry and passed once
the register port's synchronizers, its held command and read data, and the
resets were listed.

The first whole run, on the layout before the RTL change, failed structure
and rtl on one net::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
    fail macros: 1 of 762 macro inputs differ from the RTL: u_registers.u_map_bank0.u_macro/A_BIST_DIN[0]

Synthesis drives ``scan_out[0]`` through a buffer from the tie net of the
map banks' BIST inputs. Taking out the synthesis buffers joined the port to
that net under the port's name, and the scan stitch then moved the port to
its chain and left the tie net with the port's name, so that reading the
DEF back joined them again. The stitch now renames such a net. That run
was stopped after the RTL changed, and the whole run on the last layout
gave::

    SIGNOFF OPEN stompbox_fec (not signed off): 29 passed; open: levels

levels stays open because the lane's sign-off predates the RTL that both
levels read. The run with ``--record`` wrote the top's row of
``runs/signoff.csv``. It measured 47.9 mW on the workload, a static drop of
0.15% (1.7 mV), a clock latency of 2.174 ns with 0.173 ns of skew, 0.103 ns
of port register skew, no DRC or LVS error, and no router violation.
