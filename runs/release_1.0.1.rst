.. =====================================================================
.. release_1.0.1.rst   release 1.0.1 build and sign-off
.. =====================================================================

==========================
Release 1.0.1
==========================

Release 1.0.1 is commit c9c71e3, tagged ``v1.0.1``. A clean clone of that
commit, with an empty build folder, ran ``make signoff`` on 2026-12-23 from
03:10 to 04:52 UTC: both levels from the RTL to GDS, the whole sign-off
run of the lane and then of the top, the ECO of release 1.1 on that top
with its own sign-off run (``runs/release_1.1.rst``), and the project's own
checks on both tops. Release 1.0.1 is the top that ``make finish-top``
builds, and this record covers the lane and that top. The commits after
the tag add only records and the documents' figures.

The full commit id of release 1.0.1 is ``c9c71e3f6d663e3f5093edcae01c80180bbb58d2``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v1.0.1`` on it.

The release differs from 1.0 in three things.

* The monitor's Liberty views draw the specified 0.4 mA from ``VDD_MON`` at
  every corner. Release 1.0 drew 0.4 uA, because the generator wrote the
  static power in pW as 4.0e5 times the voltage (erratum in
  ``runs/release_1.0.rst``). ``make monitor-views`` now fails on a view
  whose current is more than 1% from 0.4 mA, and it failed on the old views
  (``VDD_MON draws 0.0004 mA at 1.08 V``).
* ``make pulsewidth`` reads the gate pulse width on the parasitics that the
  top's sign-off run extracted at each corner, checks by the run's report
  that it read this very ``final.def``, and fails without them. The flow's
  own extraction is read beside it.
* The top's layout parts from release 1.0's in one repair choice after
  placement (2,800 buffers inserted for 2,799), which follows from the
  monitor's changed leakage. Setup slack is 0.23 ns lower, and
  ``runs/signoff.csv`` holds the new figure. A guide for the shifter was
  tried and not kept (``runs/top_congestion.rst``, section 4), so the
  floorplan and the flow are unchanged.

1 Sign-off
==========

Both levels end with SIGNOFF PASS. The verdict lines and main figures of
the two runs read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_coded_mbps=1600 bench_cycles=24913 synth_cells=7863 die_area_um2=1.1548e+06
      core_area_um2=5.9091e+05 cell_area_um2=2.7112e+05 wire_length_um=7.045e+05 power_mw=6.8298
      period_ns=10 setup_slack_ns=2.0058 hold_slack_ns=0.13084 timed_endpoints=13058 exceptions=6
      excepted_endpoints=8 max_delays_ns=10

    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults
    figures: bench_coded_mbps=1600 bench_cycles=24913 synth_cells=17659 die_area_um2=5.5713e+06
      core_area_um2=5.5345e+06 cell_area_um2=3.6383e+05 wire_length_um=1.5943e+06 power_mw=47.089
      period_ns=10 setup_slack_ns=1.4934 hold_slack_ns=0.064173 timed_endpoints=16722 exceptions=25
      excepted_endpoints=388 max_delays_ns=10

The following table gives the figures of both levels.

================================ ============== ==============
Figure                           ``fec_lane``   ``stompbox_fec``
================================ ============== ==============
Setup slack, worst (ns)          +2.006         +1.493
Hold slack, worst (ns)           +0.131         +0.064
Power on the workload (mW)       6.83           47.09
Static drop, ``VDD``             0.54 mV        1.76 mV, 0.147 %
Static drop, ``VSS``             0.63 mV        0.89 mV, 0.074 %
Static drop, ``VDD_MON``         -              0.172 mV, 0.014 %
Lines, branches covered (%)      100, 100       98.8, 98.7
Mutants caught, all and control  29/30, 20/20   29/30, 17/20
Router, DRC, LVS violations      0, 0, 0        0, 0, 0
Die area (um2)                   1,154,795      5,571,309
Clock insertion, skew (ns)       1.405, 0.127   2.303, 0.119
================================ ============== ==============

The top's power is 0.29 mW above release 1.0's: the monitor now draws
0.48 mW, and the rest of the rebuilt block 0.19 mW less. On ``VDD_MON`` sign-off's drop analysis reads::

    Total power      : 4.80e-04 W
    Maximum current    : 4.00e-04 A
    Worstcase IR drop: 1.72e-04 V

``ir/VDD_MON.current.csv`` shows the current entering at the block's
``VDD_MON`` pin on TopMetal2 and leaving at the monitor's ``VDD_MON`` pin,
through the strap and its vias only, so the figure is the drop on
``VDD_MON`` alone, against the specification's 2%.

2 Own checks
============

The following table gives the project's own checks of the same run on the
release 1.0.1 top.

====================== ============================================ =======
Check                  Result                                       Verdict
====================== ============================================ =======
``fourstate``          no control output unknown after reset        pass
``utilization``        top band 0.5220, lane 0.4004 (target 0.53)   lane fails
``halo``               0 cells, 0 foreign shapes                    pass
``scanshift-lane``     5 chains, 3,008 flops, longest 602           pass
``scanshift-top``      25 chains, 15,180 flops, longest 754         pass
``pulsewidth``         -23.7 ps slow, -9.7 ps fast on sign-off's    pass
                       parasitics (flow's: -23.6, -9.9 ps)
``flat-timing``        setup +1.327 ns, hold +0.055 ns              pass
lane ``flat-timing``   lane alone: setup +1.965 ns, hold +0.112 ns  pass
``stage3-masking``     k-induction at depth 8                       pass
``startup-window``     bounded check at depth 34                    pass
====================== ============================================ =======

``make signoff`` then exited with status 2, because the lane's utilization
misses::

    FAIL  utilization 0.4004, more than 0.015 from the specification's 0.53
    FIGURE utilization_stompbox_fec 0.5220

``make handoff`` now takes the top from the ECO's database, so the read-back
of release 1.0.1's own views was run in the same clone with that folder
pointed at the release top (``make handoff handoff-check
HANDOFF=build/handoff_101 HANDOFF_DIR_stompbox_fec=build/stompbox_fec
CHECK_LEVELS=stompbox_fec``), and it passed at all three corners::

    pass  stompbox_fec slow: abstract, netlist and view agree, every budget met
    pass  stompbox_fec fast: abstract, netlist and view agree, every budget met
    pass  stompbox_fec: outline and every pin of the abstract found in the GDS

3 Pending
=========

``signoff/pending`` holds these rows for the lane and the top:

* ``utilization_fec_lane``: 40.0 % against 53 %, because the lane's height
  is its bank column and four lanes span the 1.6:1 outline.
* ``global_route_overflow_stompbox_fec``: 97 gcell edges over the adjusted
  capacity (108 tracks, at most 3 on one edge), none short of physical
  tracks, with detailed routing clean.

The rows of the ECO are given in ``runs/release_1.1.rst``.

4 Not run
=========

The lock check of both levels passed in this run. The kit's stricter
antenna deck was not run on the top's GDS. The chip's own routing over the
block and its drop up to the block's pins were not checked.
