.. =====================================================================
.. lane_routed.rst   routed lane and its first sign-off runs
.. =====================================================================

==========================
Routed lane and sign-off
==========================

The lane at 699.84 um was taken through the clock tree, global and
detailed routing, a repair on extracted wires, the GDS stream and the
timing views. Global routing ended with no overflow and the tightest gcells
at 91% of what detailed routing can fill. Detailed routing reached no
violation after four passes. The repair on extracted wires added 381 hold
buffers, almost all on scan paths, to reach the 0.1 ns hold margin.

The first partial sign-off of slack, electrical and clocks could not read
the DEF. Sign-off reads layouts with the flow platform's technology LEF,
whose TopMetal1 via rule is named ``viagen56``, while the flow had used the
kit's LEF, whose rule is ``viaTop1Array``::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow was moved to the platform's LEF views from the floorplan on, and
the routed lane came out with the same figures. The top still reads the
kit's LEF views and will meet the same error at its own sign-off.

A finish stage that reported 0.012 ns of hold violation was found to have
timed the design without wires. The router's timer sees extracted
parasitics only once the SPEF is written and read back, and the stages
that time extracted wires now do both. The bank clock lead of 1.10 ns that
had been aimed for to make up for that reading was set back to 1.0 ns.

The following table gives the figures of the final layout, from the flow's
own extraction and from sign-off.

=============================== ============= =============
Figure                          Flow          Sign-off
=============================== ============= =============
Setup WNS, all modes            +2.048 ns     +2.060 ns
Hold WNS, all modes             +0.121 ns     +0.120 ns
Bank clock lead, slow           1.004 ns      -
Bank clock lead, fast           0.425 ns      -
Register skew, slow and fast    123, 57 ps    -
Cell area without fill          -             270,415 um2
Detailed route violations       0             0
DRC markers                     -             0
Static IR drop                  -             0.062%
Power                           -             8.74 mW
=============================== ============= =============

The whole sign-off run passed every layout, timing, equivalence, crossing,
DRC and LVS check. It failed only on the top's bench, through which the
lane is tested: the monitor test reads a stuck status and a wrong count,
and every gate-level run with a random start state reads ``reg_ack`` high
during the register port's reset at 13.70 ns. Both lie in the top's
register and monitor logic, and they stand in the pending list.
