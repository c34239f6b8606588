.. =====================================================================
.. port_groups.rst   lane port groups in flat timing, and the pin table
.. =====================================================================

================================
Lane port groups and pin table
================================

1 Runs
======

Both levels were rebuilt at commit 999ef8e on 2026-12-22 with
``make finish-lane views-lane finish-top`` at two threads, with the map
banks in the band's southwest corner and the lane buses held to Metal4 and
above. The layout flow ended with setup slack +2.188 ns and hold slack
+0.064 ns at the top. ``make flat-timing``
then ran on that build in both scopes. No sign-off extraction of this
layout existed, so both levels were read with the flow's own extraction,
and every line says so::

    info  stompbox_fec func slow (flow extraction): build/fec_lane/final.spef, build/stompbox_fec/final.spef
    info  func   slow  u_lane0 registers at 1.857 ns mean clock arrival
    info  port_group in_bus    setup func  slow  flat   5.818  top   0.431  lane   5.201  (u_lane0/input2340/A)
    info  port_group dec_out   hold  func  fast  flat   0.108  top  -0.012  lane   0.119  (u_lane2/u_output.dec_data[52]$_DFFE_PP_/CLK)
    FIGURE flat_slack_ns 0.105

The worst figures of each group are given in the specification, section
9.1. The whole flat run passed in every mode and corner, with a worst
setup slack of +1.989 ns and a worst hold slack of +0.105 ns. The same
run on the build of commit 9d5f3eb, before the lane buses were held to
Metal4, gave +1.989 ns and +0.112 ns.

2 Split of the slack
====================

The first version read the path points from the timer's path objects.
After a few searches the points came back as objects without a pin, and
the script stopped. The paths are now read from the text of the timing
report with the input pins shown, and the first lane pin of a path into
the lane, or the last of a path out of it, is its boundary. Taken at the
output of the lane's input buffer instead of its input, the top's share on
``in_*`` had read -0.768 ns, because the buffer's delay was counted for the
top.

The following table compares the lane's share in the flat run with the
lane's own slack at its budgets, both at the slow corner in functional
mode, as a check of the split.

=============== ========== ============ ============
Group           Check      Flat share   Lane alone
=============== ========== ============ ============
``in_*``        setup      5.201        5.307
``in_credit``   setup      2.213        2.832
``dec_*`` out   setup      3.981        3.951
``dec_ready``   setup      3.007        2.955
``scan_in``     setup      4.225        4.380
=============== ========== ============ ============

The shares agree within about 0.16 ns, except on ``in_credit``, whose
driver carries the wire back to the dispatcher in the flat run instead of
the 10 fF of the lane's constraints.

3 Failure on bad input
======================

Both new checks were run once on a broken input. A copy of the top's
netlist of the build at commit 22c36f6, in which ``u_lane0`` has its ``dec_ready`` tied to 1 gave::

    FAIL  stompbox_fec func_slow: no setup path through dec_ready of u_lane0
    FAIL  stompbox_fec func_slow: no hold path through dec_ready of u_lane0

and the script exited 1. The pin table script, given a copy of the routed
DEF in which the pin ``dm_ready`` was renamed, and then a DEF that does
not exist, gave::

    FAIL  misc_ready belongs to no interface
    FAIL  dm_ready has no pin shape
    FAIL  cannot read /tmp/docs_bad/none.def: ORD-0003

and exited 1 each time.

4 Not run
=========

Sign-off was not run on this build, so flat timing on the sign-off's
corner extraction, the drops, DRC and LVS of this floorplan are open. The
scan shift and four-state simulations were not run on it.
