.. =====================================================================
.. release_2.1.rst   release 2.1: the band's rows and clock trunk
.. =====================================================================

==========================
Release 2.1
==========================

Release 2.1 is the 125 MHz grade with the top laid out again
(specification, section 13): the band's top row restored, the band's
registers on a hand-built clock trunk, and the top's power recovered. The
RTL, the testbench and cases, the lane and its database, the outline, the
pins and every locked limit are those of release 2.0. It comes from commit
c94d8f7, tagged ``v2.1``. A clean clone of that commit in a folder beside
the project, with an empty build folder, ran ``make signoff`` on
2026-12-24 from 00:51 to 01:33 UTC, which built both levels to GDS, signed
off each, split the top's power by group and ran the project's own checks,
and then ``make handoff handoff-check monitor-views``. The commits after the
tag add only records, documents, pictures and the pending list.

The full commit id of release 2.1 is ``c94d8f7feb7e40f0dc8b68c9d42d1cd40ba3dc0f``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v2.1`` on it.

1 Sign-off
==========

The two verdict lines read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults

and the figure lines::

    figures: bench_coded_mbps=2000 bench_coded_bits_per_cycle=16 bench_cycles=25314 synth_cells=7838
      die_area_um2=1.1548e+06 core_area_um2=5.9091e+05 cell_area_um2=2.7069e+05
      wire_length_um=6.8214e+05 power_mw=8.5034 period_ns=8 setup_slack_ns=0.44703 hold_slack_ns=0.12852
      timed_endpoints=13058 exceptions=6 excepted_endpoints=8 max_delays_ns=8

    figures: bench_coded_mbps=2000 bench_coded_bits_per_cycle=16 bench_cycles=25314 synth_cells=18192
      die_area_um2=5.5713e+06 core_area_um2=5.5345e+06 cell_area_um2=3.8412e+05
      wire_length_um=1.7613e+06 power_mw=57.812 period_ns=8 setup_slack_ns=0.62545
      hold_slack_ns=0.061264 timed_endpoints=17713 exceptions=26 excepted_endpoints=386 max_delays_ns=18

The lane's netlist, DEF, abstract and three timing views are identical,
byte for byte, to those of release 2.0 rebuilt from its tag
(``runs/rebuild_2.0.rst``): MD5 ``49472a11`` (``synth.v``), ``1a31c33a``
(``final.def``), ``41fa8c7d`` (LEF), ``45d15ff9``, ``8063869e`` and
``7f3c5463`` (slow, typical and fast views). The top's two more excepted
endpoints are the input pin of an antenna diode (``ANTENNA_3``) that antenna
repair put on one of the monitor's count nets; the monitor's exceptions
cover it, and no register is added to an exception.

The following table gives both releases from the sign-off of each release
run, at each mode and corner, and the project's own checks of the same
runs. The 2.0 column is that of ``runs/release_2.0.rst``; its unshared clock
path and power split were measured on release 2.0 rebuilt from its tag
(``runs/rebuild_2.0.rst``, section 3).

=============================================== ================ ================
Figure (ns unless given)                        Release 2.0      Release 2.1
=============================================== ================ ================
Lane, every figure                              as 2.0           identical
Top setup, func, slow                           +0.552           +0.625
Top setup, func, typical                        +1.573           +1.649
Top setup, func, fast                           +2.142           +2.222
Top setup, shift, slow                          +8.646           +8.576
Top setup, shift, typical                       +9.193           +9.154
Top setup, shift, fast                          +9.500           +9.480
Top hold, func, slow                            +0.371           +0.258
Top hold, func, typical                         +0.215           +0.144
Top hold, func, fast                            +0.119           +0.073
Top hold, shift, slow                           +0.243           +0.246
Top hold, shift, typical                        +0.119           +0.122
Top hold, shift, fast                           +0.058           +0.061
Flat setup, top, worst                          +0.477           +0.475
Flat hold, top, worst                           +0.058           +0.029
Flat setup, lane, worst                         +0.447           +0.447
Flat hold, lane, worst                          +0.129           +0.129
Top ``clk_core`` insertion, slow (sign-off)     2.333            2.334
Top ``clk_core`` insertion, fast (sign-off)     0.978            0.944
Top ``clk_core`` skew (sign-off)                0.121            0.140
Top register skew, slow (clock report)          0.141 (1)        0.119
Top port register skew (sign-off)               0.067            0.085
Lane registers' mean, slow, fast (report)       2.181, 0.961 (1) 2.244, 0.998
Lane clock pin spread, slow / fast              -                0.013 / 0.017
Lane exchange registers from lanes' mean        -                0.041 slow,
                                                                 0.075 fast
Unshared clock path, 20 worst band paths        1.065            0.861
Derate cost on those paths, at most             0.105            0.083
Clock cells (buffers, gates) and area (um2)     556, 9,845       714, 8,894
Top power (mW)                                  58.909           57.812
Clock network with register clock pins (mW)     17.891           16.720
Registers without clock pins (mW)               4.075            4.049
Combinational logic (mW)                        2.448            2.548
Map memories (mW)                               0.002            0.002
Monitor (mW)                                    0.480            0.480
Lanes, four (mW)                                34.014           34.014
Top drop, ``VDD``                               0.177 %          0.175 %
Top drop, ``VSS``                               0.130 %          0.103 %
Top drop, ``VDD_MON``                           0.014 %          0.014 %
Band rows                                       67               68
Row area, band and port row (um2)               637,925          649,181
Band utilization, floorplan report              0.5437           0.5343
Band utilization, ``make utilization``          0.5460           0.5365
Global route overflow after repair (edges)      115              97
Global route overflow, first routes (edges)     123              177
Top chains (``clk_core``, ``clk_reg``)          794, 795, 795,   794, 795, 795,
                                                795; 133         795; 133
Top lines, branches (%)                         98.8, 98.7       98.8, 98.7
Top mutants, all and control                    29/30, 17/20     29/30, 17/20
=============================================== ================ ================

(1) From the final clock report of release 2.0 rebuilt from its tag
(``runs/rebuild_2.0.rst``); release 2.0's record gives no figure for it. The clock report counts
each register midway between its early and late arrival on the flow's
extraction, and the lanes' registers at each lane pin's arrival plus its
view's longest clock path.

The top's worst setup path in release 2.0, on sign-off's parasitics at
the slow corner in functional mode, ran from ``u_registers.cfg_run`` to
``u_aligner.fetch_done`` (+0.552 ns), launched at 2.349 ns and captured
at 2.306 ns of clock latency, parting 1.285 ns after the port. In release
2.1 it runs from the core reset's synchronizer ``u_reset_core.stage2`` to
the enable of stall counter 0's clock gate (+0.625 ns, a gating check),
launched at 2.456 ns on the band's tree and checked at the gate's clock pin
at 1.220 ns on the gate tap, which leads the band by design (section 13.2
of the specification). The worst path between two band registers is
``u_registers.bank_capture[0][7]`` to ``u_aligner.fetched[47]`` (+0.661 ns),
launched at 2.334 ns and captured at 2.310 ns, parting at the band's tree
root 1.509 ns after the port.

2 Path classes
==============

The following table gives the worst path of each class of the speed
study's class table (``runs/release_2.0.rst``, section 2), timed by ``make
speed-study PERIOD=8.0 STUDY_LEVELS="lane top flat"`` on the release's
databases and sign-off's parasitics at the slow corner in functional mode.
The study's ``lane_scaled`` level was left out: it times release 1.2's
lane budgets, which its pattern looks for in the constraints, and it
stops on the budgets of release 2.0. Latencies are those of the launch and
the capture clock.

===== ====================================== ========= ====== ====== ============
Level Class                                  Endpoints 2.0    2.1    Latency,
                                                       (ns)   (ns)   launch and
                                                                     capture (ns)
===== ====================================== ========= ====== ====== ============
top   aligner to control registers           20        +5.197 +1.639 2.50, 2.22
top   demapper inputs to skid buffer         137       +1.088 +0.631 2.45, 2.22
top   correlator to correlator               86        +1.159 +1.097 2.45, 2.23
top   control registers to aligner           89        +0.552 +0.662 2.45, 2.19
top   aligner to aligner                     737       +1.341 +1.060 2.43, 2.25
top   control registers to control registers 292       +1.051 +1.003 2.43, 2.19
top   shifter to correlator                  15        +1.249 +1.130 2.43, 2.23
top   clock gating                           17        +2.212 +0.625 2.46, 1.22
top   shifter to aligner                     11        +1.440 +1.923 2.43, 2.22
top   shifter to dispatcher                  126       +1.318 +1.200 2.43, 2.23
top   skid buffer to aligner                 160       +1.383 +1.401 2.45, 2.23
flat  lanes: codeword bank read              512       +0.480 +0.480 1.19, 2.21
flat  demapper inputs to skid buffer         137       +1.168 +0.667 2.42, 2.22
lane  codeword bank read                     128       +0.478 +0.478 0.45, 1.53
lane  input FIFO to credit output            1         +2.610 +2.610 1.64, 1.68
lane  decoder ready input to output stage    99        +0.447 +0.447 1.68, 1.48
lane  input FIFO to deinterleaver            194       +1.203 +1.203 1.64, 1.48
===== ====================================== ========= ====== ====== ============

The endpoint counts are those of release 2.1. Every class passes. The
classes between band registers lost up to 0.3 ns against release 2.0 where
the paths themselves grew with the new placement, and the derate on their
unshared clock fell (0.083 ns at most on the 20 worst band paths, against
0.105). The aligner's paths into the control registers are no longer held
behind ``cfg_run``'s path, and the clock gating class now checks its
enables against the gate tap, which leads the band's registers by the
gates and their trees. The demapper inputs carry a delay cell for hold from
the flow's repair on the input registers, as in release 2.0.

3 Layout runs
=============

The following table gives the runs that decided the 2.1 layout, in the
order they were made, each from a clean top build at the commit of its
time. Setup and hold are the flow's at the slow and fast corners, or
sign-off's where the stage column says so (then only ``--only
power,slack`` and related groups ran); overflow is after repair; power is
sign-off's. Rows marked "not kept" were undone.

=========== =================== ======== ======= ========= ==================================================
Run         Stage reached       Setup    Hold    Overflow  Finding
=========== =================== ======== ======= ========= ==================================================
lanes up    power grid          -        -       -         Lanes at the outline's y = 270.90 um: a 1.98 um
                                                           TopMetal1 channel above them stopped the grid
                                                           (PDN-0179). Not kept.
balanced    clock tree          +0.363   +0.040  -         Trunk with the tree builder's own tree balance:
                                                           band tree 15 levels, 0.76 to 2.39 ns, skew 0.85 ns.
repeat      clock tree          +0.404   +0.047  -         Gate tap; lane branch with repeaters: lane pins at
                                                           1.115 ns slow on placement estimates.
branch      clock tree          +0.696   +0.048  -         Lane branch without repeaters: pins at 0.891 ns.
estimate    global route        +0.532   +0.083  -         Gates balanced on unrouted delay cells: groups
                                                           left up to 0.35 ns early, skew 0.45 ns.
routed      global route        +0.539   +0.083  -         Each change routed before it is judged: skew
                                                           0.162 ns.
rounds      GDS                 +0.609   +0.068  71        Routed clock stage on extracted wires: skew 0.130,
                                                           exchange registers 0.140 ns off at slow.
window      GDS                 +0.789   +0.068  71        Trunk chosen by the exchange registers at both
                                                           corners: 0.087 / 0.097 ns.
repeatGR    GDS                 +0.788   +0.068  65        Incremental routing rounds after repair.
after       GDS, sign-off       +0.550   +0.063  71        Delay cells after the gates: 58.908 mW, but setup
                                                           under 2.0's +0.552. Not kept alone.
buf_8       GDS                 +0.694   +0.069  119       Lane branch of buf_8: overflow 119, skew 0.168.
                                                           Not kept.
slew        GDS                 +0.684   +0.071  125       Leaf slew aim 120 ps: overflow 125. Not kept.
resize      GDS                 +0.538   +0.067  71        Branch's outer cells sized down on the routed
                                                           layout: exchange registers 0.129 ns off. Not kept.
attach      GDS                 +0.291   +0.046  88        Gates on the leaf tree without a tap: skew 0.42,
                                                           unshared path 1.45 ns. Not kept.
margin 0    GDS, sign-off       +0.646   +0.060  118       No flat hold margin on input registers:
                                                           58.891 mW, overflow 118, skew 0.164. Not kept.
0.05        GDS, sign-off       +0.707   +0.071  82        Margin 0.05 ns: 58.934 mW, over 2.0's. Not kept.
leaves      GDS, sign-off       +0.505   +0.065  125       Two-drive leaves, margin 0.15: 57.80 mW,
                                                           setup +0.505. Not kept.
kept        GDS, sign-off       +0.626   +0.061  97        Two-drive leaves, margin 0.05: 57.79 mW.
budgets     GDS, sign-off       +0.625   +0.061  97        Lane budget shares held on the routed layout:
                                                           flat shares all positive, 57.81 mW. The release.
=========== =================== ======== ======= ========= ==================================================

The overflow count moved between 65 and 125 edges with changes to the
band's clock cells alone, which leave its logic and placement density as
they are, so the runs were judged on the clock and timing targets, and the
overflow was held under release 2.0's 115.

4 Clock
=======

The following figures come from the top's clock reports of the release
build on the flow's extraction (``reports/final_tree.rpt``,
``final_lane_alignment.rpt`` and ``final_shared_clock.rpt``), and the
unshared clock path also from sign-off's slow parasitics.

* Trunk: seven ``sg13g2_buf_4`` stages at x = 1,827 to 1,831 um; the gate
  tap fed five stages ahead of the band's tap; 77 delay cells after the 17
  clock gates.
* Lane branch: pins at 0.686 ns slow and 0.302 ns fast, spread 0.013 and
  0.017 ns; the lanes' registers at 2.244 and 0.998 ns.
* Band: registers from 2.189 to 2.308 ns at the slow corner, mean 2.236,
  skew 0.119; fast 0.918 to 1.004, mean 0.940.
* Lane exchange registers (420): -0.041 to +0.035 ns from the lanes' mean
  at the slow corner, -0.075 to -0.040 at the fast one.
* Unshared clock path of the 20 worst band-to-band setup paths: 0.787 ns at
  most on the flow's extraction, 0.861 ns on sign-off's.
* Map bank lead: 1.074 ns slow, 0.441 ns fast.

The global route stage's own alignment report, on its estimates, read the
lane pins 0.042 ns (slow) and 0.038 ns (fast) apart and the exchange
registers 0.107 ns off at the slow corner; ``make signoff``'s log prints
those lines as it builds. The final stage checks the pins on extraction,
and the routed clock rounds set the trunk there.

5 Own checks and hand-off
=========================

The following table gives the project's own checks on the release 2.1
build, from the same run.

====================== ============================================ =======
Check                  Result                                       Verdict
====================== ============================================ =======
``fourstate``          no control output unknown after reset        pass
``utilization``        top band 0.5365 (limit 0.515 to 0.545),      lane
                       lane 0.3975                                  listed
``halo``               0 cells, 0 foreign shapes                    pass
``scanshift-lane``     every lane chain, 3,008 flops                pass
``scanshift-top``      25 chains, 15,344 flops, longest 795         pass
``pulsewidth``         -23.5 ps slow, -9.8 ps fast on sign-off's    pass
                       parasitics
``flat-timing``, top   setup +0.475 ns, hold +0.029 ns, both modes  pass
                       at both corners
``flat-timing``, lane  setup +0.447 ns, hold +0.129 ns              pass
``stage3-masking``     k-induction, depth 8                         pass
``startup-window``     bounded proof, depth 34                      pass
``check-top``          68 band rows, chains 794 to 795 and 133      pass
``power-split``        57.812 mW, as sign-off                       done
====================== ============================================ =======

The following table gives the worst top and lane shares of each lane port
group from the top's flat timing, over both modes and both corners, in ns.
Every share is positive.

=============== ====== ======= ======= =======
Group           Check  Flat    Top     Lane
=============== ====== ======= ======= =======
``in_*``        setup  +2.879  +0.500  +2.030
``in_*``        hold   +0.221  +0.035  +0.156
``in_credit``   setup  +3.056  +0.933  +2.019
``in_credit``   hold   +0.403  +0.166  +0.238
``dec_*`` out   setup  +1.730  +0.154  +1.563
``dec_*`` out   hold   +0.242  +0.135  +0.105
``dec_ready``   setup  +0.703  +0.233  +0.469
``dec_ready``   hold   +0.254  +0.071  +0.183
``scan_in``     setup  +2.062  +0.152  +1.693
``scan_in``     hold   +0.232  +0.015  +0.202
``scan_out``    setup  +1.101  +0.398  +0.076
``scan_out``    hold   +0.285  +0.078  +0.194
``rst_core_n``  setup  +6.151  +0.815  +24.083
``rst_core_n``  hold   +0.434  +0.222  +0.193
=============== ====== ======= ======= =======

The reset's split is from shift; its flat setup is from functional mode,
where both levels bound it by a maximum delay. The top's worst output hold
at the fast corner is +0.145 ns (``reg_rdata``), and the decoder ports'
hold is met with their buffers held as in release 2.0.

``make signoff`` exited 2, on the listed lane utilization alone. ``make
handoff handoff-check monitor-views`` then exited 0 in the same clone. The
slow and fast SPEF of both levels came from this run's sign-off folders and
the typical SPEF from the flow's extraction. The read-back passed every
group at every corner of both levels, with each budget read from the
committed constraints.

6 Pending
=========

At the tag, ``signoff/pending`` still held release 2.0's three rows; no
check or verdict of the run reads it. The commit after the tag brings it to
these rows:

* ``utilization_fec_lane``: 39.8 % (0.3975) against the specification's 53 %, structural, as in release 2.0.
* ``global_route_overflow_stompbox_fec``: 97 gcell edges over the adjusted capacity after repair (109 tracks, at most 3 on one edge), none short of physical tracks (release 2.0: 115), in the neck over the map banks' east halo at x = 800 to 900 um, the dispatcher's columns at x = 1,050 to 1,200 and 1,400 to 1,500 um and the monitor's pin corridors. Detailed routing ends with 0 violations. The congestion map is ``doc/images/stompbox_fec_congestion.png``.

``utilization_stompbox_fec`` left the list.

7 Not run
=========

The top was built at 8 threads only. No layout was built at 7.0 ns. The
kit's stricter antenna deck was not run on the top's GDS. The chip's
routing over the block and its drop up to the block's pins were not
checked. ``make stall-mutants`` and ``make unit`` were not run on the
release clone, since ``rtl/`` and ``tb/`` are those of release 2.0. The
speed study's ``lane_scaled`` level was not run (section 2). The overflow
neck over the map banks was not worked on.
