.. =====================================================================
.. release_2.4.2.rst   release 2.4.2: acknowledge decision and ID
.. =====================================================================

==========================
Release 2.4.2
==========================

Release 2.4.2 repairs the register port of release 2.4.1 and lays the top
out again (specification, section 18). A core reset asserted at the
``clk_reg`` edge that took an acknowledge kept ``reg_ack`` low but loaded
``reg_rdata`` with the cancelled access's read data. One flop,
``acknowledge_deliver``, now decides at that edge whether the acknowledge
is delivered, and ``reg_ack`` and ``reg_rdata`` load from it at the next
edge. ``ID`` reads 0x5BFEC004. The lane is release 2.2's. It comes from
commit a9bbff4, tagged ``v2.4.2``, whose full id is
``a9bbff42b660cb64112583d964c9461f224ecaae``. A clean clone of it in a
folder beside the project, with an empty build folder, ran ``make
signoff`` on 2026-12-25 from 08:20 to 08:55 UTC, which built and signed
off the lane and the top, split the top's power by group and ran the own
checks. The same clone then ran ``make handoff handoff-check
monitor-views`` in the same build folder with exit 0.
The commits after the tag add records, documents, pictures and the pending
list, and drop the release number from a comment of the Makefile's
``signoff`` target; they change no rule, script or source that the
release's build reads.

1 Sign-off
==========

The two verdict lines read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults

and the top's figure line::

    figures: bench_coded_mbps=2000 bench_coded_bits_per_cycle=16 bench_cycles=25674
      synth_cells=22665 die_area_um2=5.5713e+06 core_area_um2=5.5345e+06
      cell_area_um2=4.5425e+05 wire_length_um=1.8931e+06 power_mw=61.332 period_ns=8
      setup_slack_ns=0.61342 hold_slack_ns=0.07808 timed_endpoints=19621 exceptions=26
      excepted_endpoints=388 max_delays_ns=18

The top's ``record`` check passed against ``runs/signoff.csv``, renewed
before the tag from a sign-off run of the same layout in the project's own
build. ``make signoff`` exited 2, on the listed misses of both levels'
utilization and of the overflow beside the spare groups.

The following table gives both releases from the sign-off of each release
run, at each mode and corner, and the project's own checks of the same
runs. The 2.4.1 column is that of ``runs/release_2.4.1.rst``.

=============================================== ================ ================
Figure (ns unless given)                        Release 2.4.1    Release 2.4.2
=============================================== ================ ================
Lane setup / hold, every mode and corner        +0.570 / +0.127  +0.570 / +0.127
                                                                 (the same lane)
Top setup, func, slow / typical / fast          +0.502 / +1.705  +0.613 / +1.725
                                                / +2.245         / +2.248
Top setup, shift, slow / typical / fast         +8.305 / +8.990  +8.458 / +9.093
                                                / +9.368         / +9.438
Top hold, func, slow / typical / fast           +0.295 / +0.166  +0.290 / +0.164
                                                / +0.079         / +0.078
Top hold, shift, slow / typical / fast          +0.295 / +0.156  +0.290 / +0.164
                                                / +0.079         / +0.078
Flat setup / hold, top, worst                   +0.501 / +0.079  +0.569 / +0.078
Flat setup / hold, lane, worst                  +0.569 / +0.127  +0.569 / +0.127
Smallest lane budget share, top                 +0.021           +0.044
Top ``clk_core`` insertion, slow (sign-off)     2.5140           2.4378
Top ``clk_core`` skew (sign-off)                0.12839          0.11214
Top port register skew (sign-off)               0.0679           0.0620
Top register skew, slow / fast (clock report)   0.079 / 0.049    0.095 / 0.051
Lane exchange registers from lanes' mean        0.077 slow,      0.065 slow,
                                                0.047 fast       0.073 fast
Lane clock pin spread, slow / fast              0.016 / 0.017    0.008 / 0.008
Unshared clock path, 20 worst band paths,       0.890            0.872
sign-off's slow SPEF
Clock cells and area (um2)                      779, 8,834       767, 8,889
Lane power (mW)                                 8.439            8.373
Top power (mW)                                  61.664           61.332
Top less its lanes (mW)                         27.909           27.841
Clock network with register clock pins (mW)     19.947           19.914
Registers without clock pins (mW)               4.595            4.826
Combinational logic (mW)                        2.885            2.621
Map memories, monitor (mW)                      0.002, 0.480     0.002, 0.480
Lanes, four (mW)                                33.755           33.491
Top drop, ``VDD`` / ``VSS`` / ``VDD_MON``       0.242 / 0.231 /  0.174 / 0.213 /
                                                0.014 %          0.014 %
Band utilization (``make utilization``)         0.6438           0.6426
Synthesized cells, top (sign-off)               22,813           22,665
Wire length, top (um, sign-off)                 1,944,547        1,893,100
Cell area placed, top (um2, sign-off)           452,713          454,250
Global route overflow, band (edges, tracks)     487, 570         338, 382
Overflowing edges by cell (``make               350; 19          273; 10
spare-congestion``); within 20 um of a group
Top chains (``clk_core``, ``clk_reg``)          751, 752, 752,   751, 752, 752,
                                                752, 752; 131    752, 752; 132
DRC violations, lane / top (sign-off)           0 / 0            0 / 0
Router violations, top                          0                0
Top lines, branches (%)                         99.7, 99.7       99.7, 99.7
Top mutants, all and control                    29/30, 16/20     29/30, 16/20
=============================================== ================ ================

The lane's power falls by 0.066 mW with the same layout because the
bench's workload, which gives the activity, now runs with the register
port's acknowledge one ``clk_reg`` cycle later. The top's worst setup
path is the bank address decode from ``u_registers.cfg_run`` to
``u_registers.bank_address[0][6]`` (+0.613 ns at the slow corner), whose
gates drive 80 to 210 fF of wire, so the top meets release 2.0's +0.552
ns again. The worst hold path is ``u_registers.g_bank_interface[1]``
``.write_data[21]`` to the scan input of
``u_registers.g_grant_record[1].last_flag[3]`` at the fast corner (+0.078
ns). The surviving mutants are release 2.4.1's 5, 99, 104, 106 and 107,
numbered 6, 99, 104, 106 and 107 in this draw.

2 Runs that decided
===================

Each run below is the whole top flow from synthesis to GDS on the lane of
release 2.2, with setup at the slow corner and hold at the fast corner.
The flow column is the flow's final report, and the sign-off column
sign-off's ``slack`` check on the same layout in the project's own build.

========== ====================================== ============== ============== ======== ===========================================
Run        Change                                 Flow setup,    Sign-off       Overflow Decision
                                                  hold           setup, hold
========== ====================================== ============== ============== ======== ===========================================
decide     the repaired RTL on release 2.4.1's    -              -              409      The routed stage stopped at extraction with
           flow                                                                          12 open nets: a setup repair that kept no
                                                                                         change had taken their wires off, and the
                                                                                         round then saw no change to route.
wires      nets left without wires are routed     +0.729 /       +0.680 /       409      Hold +0.039 ns misses the top's +0.050 ns
           again                                  +0.037         +0.039                  target, on a scan path from the third
                                                                                         counter group into the fourth, two gated
                                                                                         groups whose clocks are trimmed apart.
hold       the routed stage repairs hold to       +0.732 /       +0.684 /       409      Crossings fail: 63 unlisted paths from
           +0.08 ns                               +0.098         +0.097                  ``rst_core_n``. Synthesis had built the
                                                                                         access path's reset select as an AND-OR that
                                                                                         ``test_mode`` = 0 does not block.
select     the selects placed as kit cells        +0.803 /       +0.502 /       338      Crossings pass. Sign-off reads the bank
                                                  +0.098         +0.097                  address decode 0.30 ns worse than the flow:
                                                                                         its slow SPEF scales capacitance by 1.12.
scaled     the routed stages time copies scaled   +0.634 /       +0.613 /       338      Kept. The flow now reads 21 ps above
           by 1.12 (slow) and 0.88 (fast), setup  +0.095         +0.078                  sign-off in setup and 17 ps in hold.
           repair to +0.62 ns
========== ====================================== ============== ============== ======== ===========================================

In ``select`` the flow read +0.80 ns on the nominal extraction, and the
same database read +0.512 ns in the flow on copies scaled as sign-off's
SPEF gives its corners (``*C_UNIT 1.12 PF`` slow, ``0.88 PF`` fast),
within 10 ps of sign-off's +0.502 ns. The routed stage's earlier aim of
+0.90 ns on the nominal reading stood in for that difference. On the
scaled copies its setup repair sized two cells in ``scaled`` and its hold
repair added 169 delay cells over three rounds.

The overflow by 100 um column (``make spare-congestion``, 273 edges in the
report's cells) lies at x = 1,700 to 1,800 um (86 edges), 1,800 to 1,900
um (41), 400 to 500 um (57), 500 to 600 um (23), 600 to 700 um (18) and
300 to 400 um (16), with 32 elsewhere. Of the ten edges within 20 um of a
group, seven lie beside spare group 09 and one beside group 10 over the
map banks, one beside group 03 and one beside group 12.

3 Source
========

Each change comes with a test or a check that was seen to fail before it:

* ``reg_rdata`` on a cancelled acknowledge: the bench checks at every
  ``clk_reg`` edge of every case that ``reg_rdata`` changes only where
  ``reg_ack`` rises, or to 0 under the ``clk_reg`` reset, and the case
  ``acknowledge_sweep`` sweeps a 46 ns core reset in 0.7 ns steps from
  10.35 to 279.85 ns after ``reg_req`` rises, across a read of ``ID``
  after a read of ``START_THRESHOLD`` (0x257), a write, and a read of
  ``START_THRESHOLD`` after a read of ``ID``. On release 2.4.1's RTL it
  fails with 174 changes of ``reg_rdata`` without an acknowledge in
  Verilator (171 in the four-state simulator), the first::

      ERROR at 46093.70 ns: reg_rdata changed from 00000257 to 5bfec003 at the clk_reg edge at 46073.70 ns with reg_ack 0 before and 0 after it, rst_reg_n 1, rst_core_n 1

  On the repair every run passes in both simulators. Of the 772 reads in
  Verilator, 514 were delivered before the reset and 258 performed again
  after it, and 84 acknowledges rose at the first edge after the reset.
  A copy whose deciding flop ignores the reset port fails it.
* ``ID``: the cases ``registers`` and ``resets``, the unit benches and the
  four-state bench expect 0x5BFEC004, and fail on release 2.4.1's RTL with
  ``read 000 gave 5bfec003, expected 5bfec004``.
* The reset sweeps' rule that no ``reg_ack`` rises in a core reset now
  allows the rise at the first edge after the reset, as interface 9 gives,
  and the old rule failed on the repair at delays 103.6 to 118.4 ns.
  The bench's new check of the reset's length found a ``reset_sweep``
  step whose reset lasted exactly 40.000 ns, since a ``clk_core`` edge at
  the reset's own instant was counted. The bench no longer counts it.
* The access path's reset selects: the sign-off ``crossings`` check, which
  failed with 63 unlisted paths before them.

The existing cases differ only in their three ``ID`` words. The sign-off
bench joins ``acknowledge_sweep`` to the ``reset_sweep`` run, since it
holds twelve runs at most, and all runs take 21 s together in Verilator.
With ``clk_core`` at 17 ns and slower, ``acknowledge_sweep`` fails on both
RTLs (README, section 2); it passed at every period tried from 4.0 to 16 ns
and at 20 ns.

4 Lane
======

The lane's RTL, flow and settings are release 2.2's, and the release
build's ``final.def`` has the SHA-256 of release 2.4's
(``1503f078f56d9005`` in its first sixteen digits). Its bench's file list
names the two clocked synchronizers of the top's RTL, so that sign-off
builds the top's bench for the lane with the kit cells' models.

The top's ``final.def`` has the SHA-256
``5269e990f055553db4f3f41838065b6d590d70fa9a07b3d6eb41cd322b9c7ef4``,
equal to that of the project's own build of the same commit, and
``runs/release_digests.tsv`` now holds it for release 2.4.2.

5 Own checks and hand-off
=========================

The following table gives the own checks of ``make signoff`` on the
release build, from the same run.

=============================== ============================================ =======
Check                           Result                                       Verdict
=============================== ============================================ =======
``power-split``                 61.332 mW, as sign-off                       done
``fourstate``                   no control output unknown after reset        pass
``utilization``                 band 0.6426, lane 0.3977                     both
                                                                             listed
``halo``                        0 cells, 0 foreign shapes                    pass
``spare-congestion``            273 edges by cell, 10 within 20 um of        listed
                                groups 03, 09, 10 and 12
``scanshift-lane``              every lane chain, 3,028 flops                pass
``scanshift-top``               26 chains, 16,003 flops, longest 752         pass
``pulsewidth``                  -24.0 ps slow, -10.0 ps fast on sign-off's   pass
                                parasitics
``flat-timing``, top            setup +0.569 ns, hold +0.078 ns, both modes  pass
                                at both corners; every share positive
``flat-timing``, lane           setup +0.569 ns, hold +0.127 ns              pass
``clock-signoff``               unshared clock path 0.872 ns                 pass
``reset-reach``                 0 offenders                                  pass
``reset-reach-cases``           13 cases, each as expected                   pass
``stage3-masking``              k-induction, depth 8                         pass
``startup-window``              bounded proof, depth 34                      pass
``merge-equivalence``           both proofs equivalent                       pass
``merge-equivalence-one-gate``  not equivalent against release 2.3           pass
``backpressure-mutants``        14 caught, 0 survived                        pass
``revision-trial``              byte 0x07 (bits 0 and 1 moved);              pass
                                ``[frozen]`` passes
``picture-lane``,               ``doc/images/*_placed.png``,                 done
``picture-top``                 ``*_routed.png``, ``*_congestion.png``
=============================== ============================================ =======

The read-back of the hand-off passed at every corner of both levels, each
spare view lists as many spare instances as its level's final DEF (260 and
400) with every one free, and the top's view reads the revision byte 0x04.
The manifest gives the top's SPEF the sign-off run that read its
``final.def``. Its rows read ``modified`` because the pictures of ``make
signoff`` rewrite the three committed top pictures in the clone; they are
byte-identical to the pictures committed after the tag.

6 Not run or not checked
========================

* The 7.0 ns build, the strict antenna deck and chip-level checks, as in
  release 2.4.
* A gate-level timing simulation of a core reset near an acknowledge. The
  crossing list and ``make reset-reach`` judge the structure instead.
* A minimum core reset in ``clk_core`` cycles, which the specification
  does not give (README, section 2).
* The tests of the release 2.5 plan's review (design review, section 10).
