.. =====================================================================
.. release_1.2.rst   release 1.2 build and sign-off
.. =====================================================================

==========================
Release 1.2
==========================

Release 1.2 is the top built from sources into which the decoder stall
counters of releases 1.1 and 1.1.1 are merged (RTL, model, testbench and
cases), with the lane of release 1.0.1 unchanged. Its floorplan decisions
for the counters are in the specification, section 10.1, and the runs that
made them in ``runs/floorplan_1.2.rst``. It comes from commit 1c4b06a,
tagged ``v1.2``. A clean clone of that commit, with an empty build folder,
ran ``make signoff`` on 2026-12-23 from 09:37 to 10:31 UTC, which built both
levels to GDS, signed off each and ran the project's own checks, and then
``make handoff handoff-check monitor-views``. The commits after the tag add
only records and the documents' figures.

The full commit id of release 1.2 is ``1c4b06a3b538ae3d153464f0588c866c43ac7367``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v1.2`` on it.

1 Sign-off
==========

The two verdict lines read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults

and the figure lines::

    figures: bench_coded_mbps=1600 bench_cycles=24913 synth_cells=7863 die_area_um2=1.1548e+06
      core_area_um2=5.9091e+05 cell_area_um2=2.7112e+05 wire_length_um=7.045e+05 power_mw=6.8298
      period_ns=10 setup_slack_ns=2.0058 hold_slack_ns=0.13084 timed_endpoints=13058 exceptions=6
      excepted_endpoints=8 max_delays_ns=10

    figures: bench_coded_mbps=1600 bench_cycles=24913 synth_cells=18180 die_area_um2=5.5713e+06
      core_area_um2=5.5345e+06 cell_area_um2=3.8001e+05 wire_length_um=1.6707e+06 power_mw=47.404
      period_ns=10 setup_slack_ns=1.8519 hold_slack_ns=0.070452 timed_endpoints=17714 exceptions=25
      excepted_endpoints=388 max_delays_ns=10

The lane's final DEF has the sha256 0594207bc8ff... in this run, as in the
release 1.0.1 and 1.1.1 runs, so the lane's database is that of release
1.0.1. Its GDS differs from release 1.0.1's only in the stream's date, and
the lane's sign-off figures equal those of release 1.0.1. The top's
equivalence check passes with every register decided, since its netlist
is the new synthesis of the merged RTL.

The following table gives the top of releases 1.0.1, 1.1.1 and 1.2 from
the sign-off of each release run at each mode and corner.

=============================== ================= ================= =================
Figure (ns, mW)                 Release 1.0.1     Release 1.1.1     Release 1.2
=============================== ================= ================= =================
Setup, func, slow               +1.493            +1.431            +1.852
Setup, func, typical            +3.401            +3.373            +3.527
Setup, func, fast               +4.216            +4.179            +4.257
Setup, shift, slow              +8.574            +8.529            +8.587
Setup, shift, fast              +9.476            +9.464            +9.482
Hold, func, slow                +0.273            +0.236            +0.381
Hold, func, fast                +0.121            +0.047            +0.125
Hold, shift, slow               +0.250            +0.236            +0.275
Hold, shift, fast               +0.064            +0.047            +0.070
Flat setup, worst               +1.327            +1.173            +1.702
Flat hold, worst                +0.055            +0.015            +0.030
``clk_core`` insertion          2.303             2.341             2.145
``clk_core`` skew               0.119             0.192             0.125
Port register skew              0.066             0.117             0.069
Counters' worst setup path      -                 +1.431            +2.539 (1)
Power on the workload           47.09             47.58             47.40
Synthesized cells               17,659            18,180            18,180
Global route overflow           97 edges          97, ECO's 64      99 edges
Top ``clk_core`` chains         753, 754, 754,    795, 795, 795,    794, 795, 795,
                                754               794               795
Lines, branches covered (%)     98.8, 98.7        98.8, 98.7        98.8, 98.7
Mutants caught, all and control 29/30, 17/20      29/30, 17/20      29/30, 17/20
=============================== ================= ================= =================

(1) The counters' worst path in release 1.2 is the incrementer of counter
1 (``count[1]`` to ``count[31]``), timed with the flow's timer on sign-off's
slow SPEF. The top's worst path runs from the aligner's ``active_bank`` to
the register block's ``bank_address``. The counters' flops are balanced by
the tree builder with the rest, so the skew figure is the release's own
(0.125 ns against 0.119 ns).

2 Own checks and hand-off
=========================

The following table gives the project's own checks on the release 1.2
top, from the same run.

====================== ============================================ =======
Check                  Result                                       Verdict
====================== ============================================ =======
``fourstate``          no control output unknown after reset        pass
``utilization``        top band 0.5446 (limit 0.515 to 0.545),      pass,
                       lane 0.4004                                  lane listed
``halo``               0 cells, 0 foreign shapes                    pass
``scanshift-lane``     every lane chain, 3,008 flops                pass
``scanshift-top``      25 chains, 15,344 flops, longest 795         pass
``pulsewidth``         -23.7 ps slow, -9.7 ps fast on sign-off's    pass
                       parasitics
``flat-timing``, top   setup +1.702 ns, hold +0.030 ns, both modes  pass
                       at both corners
``flat-timing``, lane  setup +1.965 ns, hold +0.112 ns              pass
``stage3-masking``     k-induction, depth 8                         pass
``startup-window``     bounded proof, depth 34                      pass
====================== ============================================ =======

``make signoff`` exited 2, on the listed lane utilization alone.
``make stall-mutants`` was run on the same sources before the release
(commit d2a7fc4, whose ``rtl/``, ``tb/``, ``tests/`` and ``model/`` equal the release's)
and caught all ten stall counter mutations.

``make handoff handoff-check monitor-views`` then exited 0 in the same
clone. The slow and fast SPEF of both levels came from this run's sign-off
folders and the typical SPEF from the flow's extraction. The read-back
passed every group at every corner of both levels. The two output groups
that failed on release 1.1 hold by +1.128 and +0.458 ns at the slow corner,
+0.660 and +0.253 ns at the typical and +0.416 and +0.146 ns at the fast
(``demapper_ready`` and the decoder outputs).

3 Pending
=========

``signoff/pending`` holds these rows:

* ``utilization_fec_lane``: the lane starts at 40.0 %, as in release 1.0.1.
* ``global_route_overflow_stompbox_fec``: 99 gcell edges over the adjusted capacity
  by 111 tracks, at most 3 on one edge, none short of physical tracks, in
  the release 1.0.1 columns at x = 750 to 850, 1,000 to 1,150 and 1,400
  to 1,500 um and in the monitor's pin corridors. Detailed routing is
  clean.

The ECO's rows of releases 1.1 and 1.1.1 are gone with the ECO's
configuration.

4 Not run
=========

The top was built at 8 threads only. The kit's stricter antenna deck was
not run on the top's GDS. The chip's routing over the block and its drop up
to the block's pins were not checked.
