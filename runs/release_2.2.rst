.. =====================================================================
.. release_2.2.rst   release 2.2: spare cells and revision byte
.. =====================================================================

==========================
Release 2.2
==========================

Release 2.2 is the 125 MHz grade prepared for changes in metal alone
(specification, section 14): spare cell groups at both levels, the low
byte of ``ID`` on tie cells that a metal change can rewire, two-drive
clock leaves in the lane, and both levels laid out again at 8.0 ns. The
outline, pins, lane budgets, clocks, constraints, testbench and cases and
every locked limit are those of release 2.1. It comes from commit 057d0a9,
tagged ``v2.2``. A clean clone of that commit in a folder beside the
project, with an empty build folder, ran ``make signoff`` on 2026-12-24
from 04:16 to 04:58 UTC, which built both levels to GDS, signed off
each, split the top's power by group and ran the project's own checks, and
then ``make handoff handoff-check monitor-views``. The commits after the
tag add only records, documents, pictures, the pending list and the
metal-only trial of section 6, which changes no file that the release's
build reads.

The full commit id of release 2.2 is ``057d0a94689c8fdb0e3d32e8a189af2d9fec167f``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v2.2`` on it.

1 Sign-off
==========

The two verdict lines read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults

and the figure lines::

    figures: bench_coded_mbps=2000 bench_coded_bits_per_cycle=16 bench_cycles=25314 synth_cells=7838
      die_area_um2=1.1548e+06 core_area_um2=5.9091e+05 cell_area_um2=2.7308e+05
      wire_length_um=7.0906e+05 power_mw=8.4434 period_ns=8 setup_slack_ns=0.56972 hold_slack_ns=0.12721
      timed_endpoints=13098 exceptions=6 excepted_endpoints=8 max_delays_ns=8

    figures: bench_coded_mbps=2000 bench_coded_bits_per_cycle=16 bench_cycles=25314 synth_cells=18168
      die_area_um2=5.5713e+06 core_area_um2=5.5345e+06 cell_area_um2=3.8574e+05
      wire_length_um=1.7237e+06 power_mw=57.578 period_ns=8 setup_slack_ns=0.75056
      hold_slack_ns=0.050948 timed_endpoints=17745 exceptions=26 excepted_endpoints=386 max_delays_ns=18

The release run's netlists, DEFs and views are identical, byte for byte, to
those of the project's own build of the same commit, on which the sign-off
record (``runs/signoff.csv``) was renewed.

The lane's spare flops, which have no observable output in functional
mode, are judged by the command's ``equiv`` and ``rtl`` checks, which pass
at both levels. The placed lane netlist with its spares is also proved
equal to the RTL in CI.

The following table gives both releases from the sign-off of each release
run, at each mode and corner, and the project's own checks of the same
runs. The 2.1 column is that of ``runs/release_2.1.rst``.

=============================================== ================ ================
Figure (ns unless given)                        Release 2.1      Release 2.2
=============================================== ================ ================
Lane setup, func, slow / typical / fast         +0.447 (1)       +0.570 / +1.411
                                                                 / +1.867
Lane hold, func, slow / typical / fast          +0.129 (1)       +0.393 / +0.221
                                                                 / +0.127
Lane setup, shift, slow / typical / fast        -                +23.971 /
                                                                 +25.409 /
                                                                 +26.216
Lane hold, shift, slow / typical / fast         -                +0.393 / +0.221
                                                                 / +0.127
Top setup, func, slow                           +0.625           +0.751
Top setup, func, typical                        +1.649           +1.708
Top setup, func, fast                           +2.222           +2.244
Top setup, shift, slow                          +8.576           +8.540
Top setup, shift, typical                       +9.154           +9.125
Top setup, shift, fast                          +9.480           +9.449
Top hold, func, slow                            +0.258           +0.234
Top hold, func, typical                         +0.144           +0.122
Top hold, func, fast                            +0.073           +0.051
Top hold, shift, slow                           +0.246           +0.234
Top hold, shift, typical                        +0.122           +0.122
Top hold, shift, fast                           +0.061           +0.051
Flat setup, top, worst                          +0.475           +0.569
Flat hold, top, worst                           +0.029           +0.065
Flat setup, lane, worst                         +0.447           +0.569
Flat hold, lane, worst                          +0.129           +0.127
Top ``clk_core`` insertion, slow (sign-off)     2.334            2.463
Top ``clk_core`` insertion, fast (sign-off)     0.944            1.000
Top ``clk_core`` skew (sign-off)                0.140            0.181
Top register skew, slow (clock report)          0.119            0.169
Top port register skew (sign-off)               0.085            0.092
Lane registers' mean, slow, fast (report)       2.244, 0.998     2.348, 1.034
Lane clock pin spread, slow / fast              0.013 / 0.017    0.008 / 0.007
Lane exchange registers from lanes' mean        0.041 slow,      0.080 slow,
                                                0.075 fast       0.055 fast
Unshared clock path, 20 worst band paths,       0.861            0.907
sign-off's slow SPEF
Unshared clock path, flow's extraction          0.787            0.832
Clock cells (buffers, gates) and area (um2)     714, 8,894       700, 8,706
Lane power (mW)                                 8.503            8.443
Top power (mW)                                  57.812           57.578
Top less its lanes (mW)                         23.798           23.805
Clock network with register clock pins (mW)     16.720           16.863
Registers without clock pins (mW)               4.049            3.998
Combinational logic (mW)                        2.548            2.462
Map memories (mW)                               0.002            0.002
Monitor (mW)                                    0.480            0.480
Lanes, four (mW)                                34.014           33.773
Lane drop                                       0.060 %          0.060 %
Top drop, ``VDD``                               0.175 %          0.177 %
Top drop, ``VSS``                               0.103 %          0.104 %
Top drop, ``VDD_MON``                           0.014 %          0.014 %
Spare cells, lane: groups, cells, area (um2)    -                10, 260, 3,338.5
Spare cells, band: groups, cells, area (um2)    -                16, 400, 4,325.5
Lane utilization, netlist / with spares         0.3975           0.3977 / 0.4034
Band utilization, netlist / with spares         0.5365           0.5363 / 0.5430
Cell area placed, lane / top (um2, sign-off)    270,694 /        273,084 /
                                                384,119          385,743
Global route overflow, band (edges, tracks)     97, 109          82, 97
Overflowing edges within 20 um of a group       -                0
Lane chains                                     601, 602, 601,   605, 606, 605,
                                                602, 602         606, 606
Top chains (``clk_core``, ``clk_reg``)          794, 795, 795,   799, 799, 799,
                                                795; 133         798; 133
DRC violations, lane / top (sign-off)           0 / 0            0 / 0
Router violations, lane / top                   0 / 0            0 / 0
Top lines, branches (%)                         98.8, 98.7       98.8, 98.7
Top mutants, all and control                    29/30, 17/20     29/30, 17/20
Lane mutants, all and control                   29/30, 20/20     29/30, 20/20
=============================================== ================ ================

(1) Release 2.1's record gives the lane's worst setup and hold over every
mode and corner; its lane was that of release 2.0.

The lane's worst setup path in release 2.1 ran from its ``dec_ready`` input
to ``u_output.dec_data[55]`` (+0.447 ns), under the input budget. In
release 2.2 it is a codeword bank read, ``u_bank1.u_bank.u_macro`` to
``u_bank1.read_data[5]`` (+0.570 ns); the ``dec_ready`` paths gained with
the new placement, so there is no loss to explain. The top's worst setup
path in release 2.1 ran from ``u_reset_core.stage2`` to the enable of stall
counter 0's clock gate (+0.625 ns, a gating check). In release 2.2 it is
the decoder ready input of lane 2, ``dec2_ready`` to ``u_lane2``'s
``dec_ready`` pin (+0.751 ns): the input arrives 4.5 ns after the latest
port register clock (2.587 ns), and the lane's pin is captured at 0.692 ns
on the lane branch with its view's setup of 0.431 ns. The top's worst hold
path is the demapper input ``dm_llr[44]`` to ``u_input.skid_data[44]``
(+0.051 ns at the fast corner).

2 Spare cells and revision byte
===============================

The following table gives the spare cells of each level from the release
build's spare reports, floorplan checks and utilization script.

===================================== ========================= =========================
Figure                                Lane                      Top (band)
===================================== ========================= =========================
Groups, flops a group                 10, 2                     16, 1
Cells a group, total cells            26, 260                   25, 400
Area, against the netlist's cells     3,338.5 um2, 1.42 %       4,325.5 um2, 1.25 %
Tie cells a group, most loads         6, 8                      6, 8
Farthest row place from a group       265.2 um                  295.4 um
Scan flops in chains                  3,028                     3,328 (3,195 on
                                                                ``clk_core``)
===================================== ========================= =========================

The lane's abstract keeps release 2.1's outline (729.12 by 1583.82 um) and
the shapes, layers and directions of all 219 pins; only the antenna
figures of 65 pins differ, since the wiring inside the lane changed.

``make check-lane`` and ``make check-top`` pass on the release's placed
layouts, and ``make check-spares-top`` on the top before placement, as in CI.
The same check failed on a copy of the top's layout before placement with
group 5 left out (its 25 cells and 6 tie nets removed); the reach then
read 298.9 um, still within 300 um, so the group count caught it::

    FAIL  15 spare groups, 16 expected
    spare check: 1 failures in /tmp/spares_missing_g05.def

``make spare-congestion`` failed on a copy of the final congestion report
with one overflowing edge added 3.4 um east of group 10::

    FIGURE overflow_edges_near_spares 1
    FAIL  1 overflowing edges within 20 um of a spare group

The hand-off spare view failed on copies of the databases with a spare
input opened, with every spare removed, and with a revision bit on both or
neither of its cells, and ``make handoff-check`` failed on a view one row
short of its DEF.

The revision block stands at x = 984.96 um, y = 151.20 um, beside its
eight readers (within 24.1 um of its centre), and the top's floorplan check
reads the byte 0x01 from its connections. The hand-off spare view lists
every spare instance with its pins, and the revision pairs with the cell
that holds each bit's net.

3 Layout runs
=============

The following table gives the runs that decided the 2.2 layout, in the
order they were made, each from a clean top build at the commit of its
time. Setup and hold are the flow's at the slow and fast corners, or
sign-off's where the stage column says so; overflow is the band's after
repair; power is sign-off's.

=========== =================== ======== ======= ========= ==================================================
Run         Stage reached       Setup    Hold    Overflow  Finding
=========== =================== ======== ======= ========= ==================================================
lane 1      GDS, sign-off       +0.509   +0.120  0 (lane)  Lane with spares and the tree builder's own
                                                           leaves: 682 clock cells, leaves of four to six
                                                           sinks, 8.823 mW. Not kept.
leaves      GDS, sign-off       +0.502   +0.131  0 (lane)  Two-drive leaves: 8.361 mW at ``--only
                                                           power,slack``.
spares      GDS                 +1.020   +0.079  125       Band groups on lines at 20 % and 75 % of the band,
                                                           columns cleared by 20 um. One edge 19.7 um from
                                                           group 0; exchange registers 0.101 ns off. Two
                                                           stall gates left a site past their lane's edge.
revision    GDS                 +0.820   +0.067  121       Revision block placed by query; stall gates held
                                                           over their lanes. An edge 19.1 um over group 10.
lines       GDS                 +0.915   +0.077  138       Upper line at 70 %, columns cleared by 40 um: no
                                                           edge near a group.
synth       GDS                 +0.885   +0.087  103       The revision module moved into the register unit's
                                                           file: three edges at group 10 (x = 940 um).
g10 west    GDS                 +1.029   +0.068  149       Upper line also clear of 900 to 1,000 um: the
                                                           overflow followed group 10 to x = 720 um, 14 edges
                                                           within 20 um, at the TopMetal1 strap columns.
ring 10     GDS                 +0.772   +0.061  82        A ring of 10 um at 30 % density round each group:
                                                           two edges within 20 um of group 10.
ring 20     GDS                 +0.762   +0.077  88        Ring of 20 um: one edge 19.7 um from group 10.
20 %        GDS, sign-off       +0.803   +0.053  82        Ring of 20 um at 20 %: no edge within 20 um,
                                                           57.578 mW. The release.
=========== =================== ======== ======= ========= ==================================================

The overflow follows the groups: a group is a fixed block of full density
in the band, and the cells it displaces crowd the gcell columns of the
TopMetal1 straps beside it, whose via stacks take vertical tracks. The
rings of low density round each group give those columns back, and the
band's overflow fell below release 2.1's.

4 Clock
=======

The following figures come from the top's clock reports of the release
build on the flow's extraction, and the unshared clock path also from
sign-off's slow parasitics.

* Lane branch: pins spread 0.008 ns slow and 0.007 ns fast; the lanes'
  registers at 2.348 and 1.034 ns.
* Band: registers from 2.277 to 2.445 ns at the slow corner, mean 2.362,
  skew 0.169 ns. The earliest are the gated groups of event counter 0 and
  stall counter 0, 0.074 to 0.080 ns before the band's ungated registers
  (2.310 ns at the earliest); the routed clock stage left them, because a
  delay cell there adds 0.166 ns. The latest are registers near the map
  banks' east halo at x = 867 to 943 um.
* Lane exchange registers (420): -0.015 to +0.080 ns from the lanes' mean
  at the slow corner, -0.055 to -0.010 at the fast one.
* Unshared clock path of the 20 worst band-to-band setup paths: 0.832 ns at
  most on the flow's extraction, 0.907 ns on sign-off's.
* Map bank lead: 1.094 ns slow, 0.436 ns fast.

The skew of 0.181 ns by sign-off and 0.169 ns by the clock report is over
the 0.15 ns that the specification, section 13.3, set for release 2.1.
Sign-off's ``clocks`` check passes, and it is listed in the README.

5 Own checks and hand-off
=========================

The following table gives the project's own checks on the release 2.2
build, from the same run.

====================== ============================================ =======
Check                  Result                                       Verdict
====================== ============================================ =======
``fourstate``          no control output unknown after reset        pass
``utilization``        top band 0.5363 (limit 0.515 to 0.545),      lane
                       lane 0.3977; spare area reported beside      listed
``halo``               0 cells, 0 foreign shapes                    pass
``spare-congestion``   80 edges in the final report, none within    pass
                       20 um of a group
``scanshift-lane``     every lane chain, 3,028 flops                pass
``scanshift-top``      25 chains, 15,440 flops, longest 799         pass
``pulsewidth``         -23.8 ps slow, -9.9 ps fast on sign-off's    pass
                       parasitics
``flat-timing``, top   setup +0.569 ns, hold +0.065 ns, both modes  pass
                       at both corners
``flat-timing``, lane  setup +0.569 ns, hold +0.127 ns              pass
``stage3-masking``     k-induction, depth 8                         pass
``startup-window``     bounded proof, depth 34                      pass
``check-lane``         10 spare groups, reach 265.2 um, chains      pass
``check-top``          68 band rows, 16 spare groups, reach 295.4   pass
                       um, revision block, chains 798 to 799 and
                       133
``power-split``        57.578 mW, as sign-off                       done
====================== ============================================ =======

``check-lane``, ``check-top`` and ``check-spares-top`` are not part of
``make signoff`` and were run in the same clone after it. The router's
summary line counts 82 edges over, and the congestion report that
``spare-congestion`` reads lists 80 entries.

The following table gives the worst top and lane shares of each lane port
group from the top's flat timing, over both modes and both corners, in ns.
Every share is positive.

=============== ====== ======= ======= =======
Group           Check  Flat    Top     Lane
=============== ====== ======= ======= =======
``in_*``        setup  +2.499  +0.219  +2.055
``in_*``        hold   +0.251  +0.087  +0.151
``in_credit``   setup  +4.009  +2.146  +1.863
``in_credit``   hold   +0.341  +0.075  +0.266
``dec_*`` out   setup  +1.766  +0.205  +1.556
``dec_*`` out   hold   +0.251  +0.116  +0.129
``dec_ready``   setup  +0.862  +0.220  +0.630
``dec_ready``   hold   +0.262  +0.082  +0.179
``scan_in``     setup  +2.132  +0.220  +1.765
``scan_in``     hold   +0.261  +0.057  +0.198
``scan_out``    setup  +1.098  +0.370  +0.306
``scan_out``    hold   +0.397  +0.051  +0.232
``rst_core_n``  setup  +5.961  +0.729  +23.797
``rst_core_n``  hold   +0.510  +0.279  +0.198
=============== ====== ======= ======= =======

``make signoff`` exited 2, on the listed lane utilization alone. ``make
handoff handoff-check monitor-views`` then exited 0 in the same clone. The
read-back passed every group at every corner of both levels, each spare
view lists as many spare instances as its level's final DEF (260 and 400),
and the top's view reads the revision byte 0x01.

6 Metal-only trial
==================

``make revision-trial`` makes the change that the integration notes,
section 11, describe, on the routed top of this release: bit 1 of the
revision byte is cut from its tie-low cell and joined to the output of its
tie-high cell (``eco/revision_bit/revision_bit.tcl``), and the detailed
router reroutes that one net with no violation. The spare view of the
changed database reads the byte 0x03, so ``ID`` would read 0x5BFEC003. The
sign-off command then judged the change against the release's final DEF
with its ``[frozen]`` table (``signoff/stompbox_fec_revision.toml``,
``--only frozen``)::

    PASS  frozen       3 of 3 items passed, 28 s
    figures: cells_added=0 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1

``base_layers``, ``pins`` and ``outline`` each read 0 changes. Both DEFs
hold the same 46,963 components; the changed one has one net fewer, the
open net that the tie-high cell's output carried, which the trial removes
and which the command counts as ``cells_removed``. The trial was run on
the project's build of commit 057d0a9, whose layouts are identical to the
release run's, and it is not a release. Only the ``frozen`` group was run;
the changed layout was not signed off as a whole.

7 Pending
=========

At the tag, ``signoff/pending`` still held release 2.1's two rows; no check
or verdict of the run reads it. The commit after the tag brings it to
these rows:

* ``utilization_fec_lane``: 39.8 % (0.3977) against the specification's 53 %, structural, as in release 2.1.
* ``global_route_overflow_stompbox_fec``: 82 gcell edges over the adjusted capacity after repair (97 tracks), none short of physical tracks and none within 20 um of a spare group (release 2.1: 97), at the TopMetal1 strap columns of the neck over the map banks' east halo at x = 600 to 900 um, in the dispatcher's columns at x = 1,000 to 1,200 and 1,400 to 1,500 um and in the monitor's pin corridors. Detailed routing ends with 0 violations. The congestion map, with the spare groups marked, is ``doc/images/stompbox_fec_congestion.png``.

8 Not run
=========

The top was built at 8 threads only. No layout was built at 7.0 ns. The
speed study's path classes were not timed on release 2.2. The kit's
stricter antenna deck was not run on the top's GDS. The metal-only trial
of section 6 was judged by the ``frozen`` group alone, and no trial used a
spare cell. The chip's routing over the block and
its drop up to the block's pins were not checked. ``make stall-mutants``
was not run on the release clone; ``make unit`` and ``make lane-bench``
ran in CI at the release commit.
