.. =====================================================================
.. release_2.0.rst   release 2.0 build and sign-off at 125 MHz
.. =====================================================================

==========================
Release 2.0
==========================

Release 2.0 is the 125 MHz speed grade of the block (specification,
section 12): ``clk_core`` at 8.0 ns, the RTL, testbench and cases of release
1.2, and both levels laid out again at the new period on the cell Liberty
that sign-off reads. It comes from commit 949635a, tagged ``v2.0``. A clean
clone of that commit, with an empty build folder, ran ``make signoff`` on
2026-12-23 from 19:50 to 20:52 UTC, which built both levels to GDS, signed
off each and ran the project's own checks, and then ``make handoff
handoff-check monitor-views``. The commits after the tag add only records
and the documents' figures.

The full commit id of release 2.0 is ``949635a5fbb1e4599e239eeab8f75984598f77d4``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v2.0`` on it.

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
      die_area_um2=5.5713e+06 core_area_um2=5.5345e+06 cell_area_um2=3.7984e+05
      wire_length_um=1.7238e+06 power_mw=58.909 period_ns=8 setup_slack_ns=0.55166
      hold_slack_ns=0.058362 timed_endpoints=17712 exceptions=26 excepted_endpoints=384 max_delays_ns=18

The top's own sign-off configuration holds the grade's goal of
``bench_coded_mbps`` of at least 2000 beside the locked 1600, and the bench
measures 2000 Mb/s, one word of 16 coded bits in every 8.0 ns cycle.

The following table gives both levels of releases 1.2 and 2.0 from the
sign-off of each release run, at each mode and corner, and the project's
own checks of the same runs.

=============================== ================ ================
Figure (ns unless given)        Release 1.2      Release 2.0     
=============================== ================ ================
Lane setup, func, slow          +2.006           +0.447
Lane setup, func, typical       +3.221           +1.302
Lane setup, func, fast          +3.382           +1.802
Lane setup, shift, slow         +25.673          +24.130
Lane setup, shift, typical      +27.242          +25.503
Lane setup, shift, fast         +28.128          +26.288
Lane hold, func, slow           +0.337           +0.383
Lane hold, func, typical        +0.233           +0.227
Lane hold, func, fast           +0.131           +0.129
Lane hold, shift, slow          +0.337           +0.383
Lane hold, shift, typical       +0.233           +0.227
Lane hold, shift, fast          +0.131           +0.129
Top setup, func, slow           +1.852           +0.552
Top setup, func, typical        +3.527           +1.573
Top setup, func, fast           +4.257           +2.142
Top setup, shift, slow          +8.587           +8.646
Top setup, shift, typical       +9.165           +9.193
Top setup, shift, fast          +9.482           +9.500
Top hold, func, slow            +0.381           +0.371
Top hold, func, typical         +0.226           +0.215
Top hold, func, fast            +0.125           +0.119
Top hold, shift, slow           +0.275           +0.243
Top hold, shift, typical        +0.139           +0.119
Top hold, shift, fast           +0.070           +0.058
Flat setup, top, worst          +1.702           +0.477
Flat hold, top, worst           +0.030           +0.058
Flat setup, lane, worst         +1.965           +0.447
Flat hold, lane, worst          +0.112           +0.129
Lane ``clk_core`` insertion     1.405            1.597
Lane ``clk_core`` skew          0.127            0.102
Lane port register skew         0.075            0.065
Top ``clk_core`` insertion      2.145            2.333
Top ``clk_core`` skew           0.125            0.121
Top port register skew          0.069            0.067
Lane power (mW)                 6.83             8.50
Top power (mW)                  47.40            58.91
Lane drop, ``VDD``              0.045 %          0.051 %
Lane drop, ``VSS``              0.052 %          0.060 %
Top drop, ``VDD``               0.144 %          0.177 %
Top drop, ``VSS``               0.068 %          0.130 %
Top drop, ``VDD_MON``           0.014 %          0.014 %
Lane synth_cells                7,863            7,838
Top synth_cells                 18,180           18,192
All levels, logic cells         46,252           46,546
Band utilization                0.5446           0.5460
Lane utilization                0.4004           0.3975
Global route overflow (edges)   99               115
Lane lines, branches (%)        100.0, 100.0     100.0, 100.0
Lane mutants, all and control   29/30, 20/20     29/30, 20/20
Top lines, branches (%)         98.8, 98.7       98.8, 98.7
Top mutants, all and control    29/30, 17/20     29/30, 17/20
=============================== ================ ================

The top's clock insertion rose with the lane's own tree, which carries the
codeword memories' longer clock lead (specification, section 12.5), since
the top balances its registers to the lanes' registers. The derate share of
the band's long paths therefore grew as well. The band's tree was not
changed, because the rebuilt top meets 8.0 ns with it.

2 Path classes
==============

The speed study of release 1.2 (``runs/speed_study.rst``, section 5)
listed the path classes that fail or nearly fail at 8.0 and 7.0 ns. The
following table gives the worst path of each class in release 2.0, timed by
``make speed-study PERIOD=8.0 RELEASE_BUILD=build`` in the release clone on
sign-off's parasitics at the slow corner in functional mode, against the
study's figure for release 1.2 as built at 8.0 ns. The study calibrates
against sign-off at the release's own period.

===== ====================================== ====== ========= ====== ============ ====== ========== ===== ===== =====
Level Class                                  1.2 at Endpoints 2.0    Latency,     Launch Cells      Cell  Wire  Span
                                             8.0 ns           (ns)   launch and   delay  (buffers,  delay delay (um)
                                                                     capture (ns) (ns)   delays)    (ns)  (ns)
===== ====================================== ====== ========= ====== ============ ====== ========== ===== ===== =====
top   aligner to control registers           -0.148 1         +5.197 2.47, 2.23   0.59   6 (2, 0)   1.51  0.010 15
top   demapper inputs to skid buffer         +0.190 137       +1.088 2.45, 2.21   4.01 i 8 (5, 1)   2.02  0.023 156
top   correlator to correlator               +0.395 76        +1.159 2.46, 2.19   0.36   29 (10, 0) 5.52  0.146 1199
top   control registers to aligner           +0.401 116       +0.552 2.47, 2.19   0.62   15 (6, 0)  5.77  0.271 1097
top   aligner to aligner                     +0.606 564       +1.341 2.42, 2.25   0.52   17 (8, 0)  5.38  0.085 868
top   control registers to control registers -      311       +1.051 2.43, 2.19   0.40   28 (0, 0)  5.85  0.022 162
top   shifter to correlator                  -      152       +1.249 2.42, 2.21   0.48   18 (13, 0) 5.21  0.334 1801
top   clock gating                           -      17        +2.212 2.49, 1.75   0.36   11 (9, 0)  3.80  0.237 229
top   shifter to aligner                     -      336       +1.440 2.42, 2.21   0.48   24 (16, 0) 5.31  0.095 741
top   shifter to dispatcher                  -      386       +1.318 2.43, 2.19   0.63   15 (12, 0) 5.22  0.079 204
top   skid buffer to aligner                 -      284       +1.383 2.44, 2.20   0.39   21 (10, 0) 5.21  0.161 1394
flat  aligner to control registers           -0.148 1         +5.197 2.47, 2.23   0.59   6 (2, 0)   1.51  0.010 -
flat  lanes: codeword bank read              +0.008 512       +0.480 1.13, 2.15   7.69 s 1 (1, 0)   0.23  0.029 -
flat  demapper inputs to skid buffer         +0.275 137       +1.168 2.37, 2.21   4.01 i 8 (5, 1)   2.02  0.023 -
lane  codeword bank read                     +0.006 128       +0.478 0.45, 1.53   7.69 s 1 (1, 0)   0.23  0.029 570
lane  input FIFO to credit output            +0.923 1         +2.610 1.63, 1.68   0.78   1 (1, 0)   0.31  0.043 675
lane  decoder ready input to output stage    +1.000 99        +0.447 1.68, 1.48   5.01 i 11 (9, 0)  1.69  0.023 329
lane  input FIFO to deinterleaver            +1.106 194       +1.203 1.64, 1.48   0.44   28 (6, 0)  5.59  0.055 662
===== ====================================== ====== ========= ====== ============ ====== ========== ===== ===== =====

In the launch column, i marks an input delay and s a memory access, with
the 5% derate. The flat run gives no span. The 1.2 column is the study of
release 1.2 at 8.0 ns, where
a dash marks a class that it listed at 7.0 ns only. In release 2.0 the
aligner's paths to ``bank_address`` are no longer the worst into those
registers: the worst path into them starts at the control registers' own
``cfg_run`` and falls in the class of control registers to control
registers.

No class needed a change of RTL, placement regions or the clock tree. The
paths were closed by building at 8.0 ns, so that repair worked against the
real period, on the library that sign-off reads, which alone recovers 6 to
149 ps of setup (specification, section 12.2), and, for the codeword memory
read, by the longer clock lead.

3 Layout runs
=============

The following table gives the runs that decided the 8.0 ns layout, in the
order they were made, at the top's global route after the clock tree
unless the row says otherwise. Overflow is the count of gcell edges over
the adjusted capacity in the router's last report after repair. Slack is
the flow's worst setup slack at the slow corner after the global route.

=================================================== ========= ========= ==========
Run                                                 Overflow, Overflow, Setup
                                                    last      after     (ns)
                                                    round     repair
=================================================== ========= ========= ==========
First build at 8.0 ns, density 0.60                 557       -         +0.519 (1)
Lane rebuilt on its revised hold budgets            -         -         +0.060 (1)
Stall gates held from placement on                  553       -         +0.280 (1)
Routability target 0.85 instead of 0.90             572       -         +0.407
Density 0.56                                        310       -         +0.296
Density 0.55                                        124       -         +0.278
Density 0.55, upper-layer span 200 um               124       -         +0.278
Density 0.55 in the main build                      124       -         +0.240 (1)
Lane 0's stall net down the channel                 135       -         +0.368 (1)
Lane buses allowed on Metal3                        130       -         +0.508
Upper-layer span 1000 um                            138       -         +0.495
Port buffers added and held                         105       95        +0.326 (1)
Lane bus budget 4.00 ns (lane rebuilt)              -         125       +0.280 (1)
Lane ``scan_out`` budget 5.10 ns, the release       123       115       +0.646 (1)
=================================================== ========= ========= ==========

(1) The flow's worst setup after detailed routing, where the run went that
far. The other rows stopped at the global route. The rows with lane
buses on Metal3 and with a span of 1000 um were tried from the density
0.55 and stall net state and not kept.

The first build at 8.0 ns packed the aligner's window logic (the cells on
``queue_window``, ``switch0_window`` and ``next0_window``) into a column at
x = 1,100 to 1,300 um at a target density of 0.60, and global routing
overflowed there on 553 edges. A target of 0.55, the band's use, spreads
the logic and took it to 124. A lower routability target (0.85) and a
shorter span for the nets held to the upper layers (200 um) did not help.
After that, every run left the band's logic as it was and still moved the
count between 95 and 135 edges, in the columns where the dispatcher's
buses to lanes 0 and 1 cross the band on Metal5. The release's count is
listed in ``signoff/pending``.

The same runs found three faults of the flow, which are fixed:

* Repair remapped lane 2's stall gate into the band during placement, so
  its ``dec2_ready`` net ran 1,684 um down the lane. The stall gates are now
  held from placement on, and the floorplan check (``make check-top``)
  failed on the remapped gate.
* The held gates kept ``buffer_ports`` off the decoder ready ports, and
  repair left logic on the core reset's port net. Sign-off's ``electrical``
  check failed on ``rst_core_n``. Each such input now gets a buffer at its
  pin, and every buffered port net is held.
* The lane bus and the lane's ``scan_out`` budgets of the first derivation
  left the rebuilt top's share negative on those groups (-0.631 and
  -0.253 ns in flat timing), because the top's flow times those paths only
  against the lane's view. The budgets are 4.00 and 5.10 ns.

Lane 0's stall net now runs along the port row and down the channel
between lanes 0 and 1, with its sample flop at the channel's foot, and the
strip between the die edge and lane 0 is obstructed for routing.

4 Lane
======

The lane is new in release 2.0. The following table gives its placement
and global route against the lane of release 1.2 (which is that of release
1.0.1), from the flow's reports of each release run.

=================================== ============= =============
Figure                              Release 1.2   Release 2.0
=================================== ============= =============
Cell area after placement (um2)     780,333       779,167
Worst setup after placement (ns)    +1.230        -0.635
Final placement HPWL (um)           501,559       497,768
Worst setup after global route (ns) +1.816        +0.341
Worst hold after global route (ns)  +0.100        +0.100
Global route overflow, last report  1 edge        12 edges
Codeword memory clock lead (ns)     0.971         1.130
Register tree skew, slow (ns)       0.117         0.111
=================================== ============= =============

Before the clock tree the lane's worst setup is the codeword memory read,
which the clock lead only fixes at the tree. The lead came out at 1.130 ns at
the slow corner (1.2: 0.971 ns). The read's slack after routing is
+0.478 ns at the slow corner on sign-off's parasitics (section 2),
against the target of at least 0.100 ns. The lane's worst setup path in
sign-off is the decoder ready input, at +0.447 ns.

5 Own checks and hand-off
=========================

The following table gives the project's own checks on the release 2.0
build, from the same run.

====================== ============================================ =======
Check                  Result                                       Verdict
====================== ============================================ =======
``fourstate``          no control output unknown after reset        pass
``utilization``        top band 0.5460 (limit 0.515 to 0.545),      fail,
                       lane 0.3975                                  listed
``halo``               0 cells, 0 foreign shapes                    pass
``scanshift-lane``     every lane chain, 3,008 flops                pass
``scanshift-top``      25 chains, 15,344 flops, longest 795         pass
``pulsewidth``         -24.6 ps slow, -10.2 ps fast on sign-off's   pass
                       parasitics
``flat-timing``, top   setup +0.477 ns, hold +0.058 ns, both modes  pass
                       at both corners
``flat-timing``, lane  setup +0.447 ns, hold +0.129 ns              pass
``stage3-masking``     k-induction, depth 8                         pass
``startup-window``     bounded proof, depth 34                      pass
====================== ============================================ =======

The following table gives the worst top and lane shares of each lane port
group from the top's flat timing, over both modes and both corners, in ns.
Every share is positive.

=============== ====== ======= ======= =======
Group           Check  Flat    Top     Lane
=============== ====== ======= ======= =======
``in_*``        setup  +2.496  +0.349  +2.066 
``in_*``        hold   +0.276  +0.092  +0.184 
``in_credit``   setup  +4.142  +2.302  +1.840 
``in_credit``   hold   +0.296  +0.063  +0.233 
``dec_*`` out   setup  +1.736  +0.159  +1.567 
``dec_*`` out   hold   +0.215  +0.105  +0.108 
``dec_ready``   setup  +0.713  +0.232  +0.477 
``dec_ready``   hold   +0.282  +0.096  +0.186 
``scan_in``     setup  +2.124  +0.255  +1.712 
``scan_in``     hold   +0.266  +0.063  +0.203 
``scan_out``    setup  +1.300  +0.507  +0.221 
``scan_out``    hold   +0.303  +0.081  +0.189 
``rst_core_n``  setup  +24.771 +0.777  +23.995
``rst_core_n``  hold   +0.412  +0.188  +0.224 
=============== ====== ======= ======= =======

The reset has no split in functional mode, where both levels bound it by a
maximum delay, and its rows are from shift.

``make signoff`` exited 2, on the listed utilization of both levels alone.
``make handoff handoff-check monitor-views`` then exited 0 in the same
clone. The slow and fast SPEF of both levels came from this run's sign-off
folders and the typical SPEF from the flow's extraction. The read-back
passed every group at every corner of both levels, with each budget read
from the committed constraints.

6 Pending
=========

``signoff/pending`` holds these rows:

* ``utilization_fec_lane``: 39.8 % (0.3975) against the specification's 53 %. The lane's height is its bank column and four lanes span the 1.6:1 outline, and the design holds 49,111 cells against the estimate of 76,000 with the lane FIFO at 20 entries, the top of its range
* ``global_route_overflow_stompbox_fec``: 115 gcell edges over the adjusted capacity (134 tracks, at most 3 on one edge; Metal2 0.65, Metal3 0.50, upper layers 0.15), none short of physical tracks, in columns across the band at x = 800 to 900, 1,050 to 1,150 and 1,450 to 1,550 um, where the dispatcher's buses to lanes 0 and 1 cross the band's logic on Metal5, and in the monitor's pin corridors. This is a rise from release 1.2's 99 edges. At 8.0 ns the placer packed the aligner's window logic into one column until its target density was set to the band's use (553 edges at 0.60, 124 at 0.55), and the count then moved between 95 and 135 edges with changes that leave the band's logic as it is (the lane's budgets, lane 0's stall net), as recorded in runs/release_2.0.rst. The router ends its rounds once every overflowing edge has free physical tracks. Detailed routing ends with 0 violations
* ``utilization_stompbox_fec``: the band starts at 0.5460, 0.0010 above the upper tolerance of 0.545 around the specification's 53 % (release 1.2: 0.5446). The top synthesized at 8.0 ns holds more cell area than at 10 ns, and the outline is held at the band of RTL freeze by the die area goal. No unit was shrunk and no lane moved

7 Not run
=========

The top was built at 8 threads only. No layout was built at 7.0 ns. The
typical corner is timed by sign-off but the study's classes are not. The
kit's stricter antenna deck was not run on the top's GDS. The chip's
routing over the block and its drop up to the block's pins were not
checked. ``make stall-mutants`` and ``make unit`` were not run on the
release clone, since ``rtl/`` and ``tb/`` are those of release 1.2.
