.. =====================================================================
.. release_1.0.rst   release 1.0 build and sign-off
.. =====================================================================

==========================
Release 1.0
==========================

Release 1.0 is commit 74af826, tagged ``v1.0``. A clean clone of that
commit, with an empty build folder, ran ``make signoff`` on 2026-12-22:
both levels from the RTL to GDS, the whole sign-off run of the lane and
then of the top on the final testbench, and the project's own checks. The
commits after the tag add only this record, the README and the documents'
figures, and change no input of the build.

The full commit id of release 1.0 is ``74af8267f3ee60ee4e8455a99130947469aef29f``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v1.0`` on it.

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
      core_area_um2=5.5345e+06 cell_area_um2=3.6336e+05 wire_length_um=1.5882e+06 power_mw=46.804
      period_ns=10 setup_slack_ns=1.7227 hold_slack_ns=0.061931 timed_endpoints=16722 exceptions=25
      excepted_endpoints=388 max_delays_ns=10

The following table gives the figures of both levels.

================================ ============== ==============
Figure                           ``fec_lane``   ``stompbox_fec``
================================ ============== ==============
Setup slack, worst (ns)          +2.006         +1.723
Hold slack, worst (ns)           +0.131         +0.062
Power on the workload (mW)       6.83           46.80
Static drop, ``VDD`` (%)         0.052          0.147
Static drop, ``VSS`` (%)         -              0.092
Static drop, ``VDD_MON`` (%)     -              0 (views at 0.4 uA, section 5)
Lines, branches covered (%)      100, 100       98.8, 98.7
Mutants caught, all and control  29/30, 20/20   29/30, 17/20
Router, DRC, LVS violations      0, 0, 0        0, 0, 0
Die area (um2)                   1,154,795      5,571,309
Clock insertion, skew (ns)       1.405, 0.127   2.423, 0.157
================================ ============== ==============

The top's surviving mutants are 4, 96, 100 and 102, and the lane's is 24.
Top 96 and 100 are shown masked by the proofs of ``make stage3-masking``
and ``make startup-window``, which the command does not count, and top 4,
top 102 and lane 24 are open (``runs/mutants.rst``).

2 Own checks
============

The following table gives the project's own checks of the same build.

====================== ============================================ =======
Check                  Result                                       Verdict
====================== ============================================ =======
``fourstate``          no control output unknown after reset        pass
``utilization``        top band 0.5220, lane 0.4004 (target 0.53)   lane fails
``halo``               0 cells, 0 foreign shapes                    pass
``scanshift-lane``     5 chains, 3,008 flops, longest 602           pass
``scanshift-top``      25 chains, 15,180 flops, longest 754         pass
``pulsewidth``         -23.8 ps slow, -9.9 ps fast (limit 150 ps)   pass
``flat-timing``        setup +1.566 ns, hold +0.048 ns              pass
lane ``flat-timing``   lane alone: setup +1.965 ns, hold +0.112 ns  pass
``stage3-masking``     k-induction at depth 8                       pass
``startup-window``     bounded check at depth 34                    pass
====================== ============================================ =======

``make signoff`` ran every own check and then exited with status 2,
because the lane's utilization misses::

    FAIL  utilization 0.4004, more than 0.015 from the specification's 0.53
    FIGURE utilization_stompbox_fec 0.5220

The hand-off views were then collected and read back in the same clone by
``make handoff handoff-check monitor-views``, which passed (30 s)::

    pass  fec_lane slow: abstract, netlist and view agree, every budget met
    pass  fec_lane: outline and every pin of the abstract found in the GDS
    pass  stompbox_fec fast: abstract, netlist and view agree, every budget met
    pass  stompbox_fec: outline and every pin of the abstract found in the GDS
    pass  monitor views: pins on the west edge, every edge of the model has an arc

``build/handoff/`` then held, for each level, ``LEVEL.gds``, ``LEVEL.lef``,
``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``,
``LEVEL_fast_1p32V_m40C.lib``, ``LEVEL.v``, ``LEVEL_power.v``,
``LEVEL.spef``, ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, with
``manifest.tsv``. The manifest marks the checkout as modified, because
the picture step of ``make signoff`` had redrawn the three top pictures in
``doc/images/``. The routed picture in the repository was redrawn from the
same layout after the tag, with the upper signal layers hidden so that the
macros and the band show.

3 Pending
=========

``signoff/pending`` holds two rows under the project's own keys, and no
row under a sign-off check:

* ``utilization_fec_lane``: 40.0 % against 53 %, because the lane's height
  is its bank column and four lanes span the 1.6:1 outline.
* ``global_route_overflow_stompbox_fec``: 85 gcell edges over the adjusted
  capacity (98 tracks, at most 3 on one edge), none short of physical
  tracks, with detailed routing clean.

4 Not run
=========

The lock check of both levels passed in this run. Sign-off's drop on
``VDD_MON`` reads 0 mV because the command assigns that supply no current,
and only a hand estimate (about 0.09 mV) stands in. The kit's stricter
antenna deck was not run on the top's GDS, and the monitor's pulse width
was read on the flow's own extraction, not on sign-off's. The hand-off views were built
and read back from the same build (``runs/handoff.rst``), but the chip's
own routing over the block and its drop up to the block's pins were not
checked.

5 Erratum
=========

The monitor's views of this release drew 0.4 uA from ``VDD_MON``, not the
specified 0.4 mA: the generator wrote the static power in pW as 4.0e5
times the voltage, a thousandth of the intended figure. Sign-off did assign
that current, and its ``ir/VDD_MON.log`` reads a total power of 4.80e-07 W
and a worst drop of 1.72e-07 V, so the statements above that sign-off
assigns ``VDD_MON`` no current and reads 0 mV are wrong. Release 1.0.1
corrects the views and reads the drop (``runs/release_1.0.1.rst``).

