.. =====================================================================
.. release_1.1.rst   release 1.1 build and sign-off
.. =====================================================================

==========================
Release 1.1
==========================

Release 1.1 is the ECO of the decoder stall counters on the routed top of
release 1.0.1, with the lane of release 1.0.1 unchanged. It comes from
commit c9c71e3, tagged ``v1.1`` as well as ``v1.0.1``. A clean clone of that
commit, with an empty build folder, ran ``make signoff`` on 2026-12-23 from
03:10 to 04:52 UTC, which signed off the lane and the release 1.0.1 top
(``runs/release_1.0.1.rst``), built the ECO from that top (``make
eco-top``), ran the ECO's sign-off configuration and the project's own
checks on the ECO's database. ``runs/eco_decoder_stall.rst`` describes the
ECO. The commits after the tag add only records and the documents'
figures.

The full commit id of release 1.1 is ``c9c71e3f6d663e3f5093edcae01c80180bbb58d2``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v1.1`` on it.

1 Sign-off
==========

The three verdict lines read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN stompbox_fec_eco (not signed off): 31 passed; open: equiv; not applicable: rebuilt, faults

The ECO's figures read::

    figures: bench_coded_mbps=1600 bench_cycles=24913 synth_cells=18180 die_area_um2=5.5713e+06
      core_area_um2=5.5345e+06 cell_area_um2=3.8069e+05 wire_length_um=1.7664e+06 power_mw=47.371
      period_ns=10 setup_slack_ns=0.41559 hold_slack_ns=0.064853 timed_endpoints=17714 exceptions=25
      excepted_endpoints=388 max_delays_ns=10

and its frozen comparison against the release 1.0.1 top gives 925 cells
added, 153 removed, 0 resized, 0 moved and 2,127 nets rerouted. The open
item is::

    OPEN  equiv        5 of 6 items passed, 750 s
            error registers: 7 of 3312 registers' next states are undecided: u_correlator.stage3_end_high[4],
            u_correlator.stage3_end_high[5], u_correlator.stage3_end_low[4], u_correlator.stage3_end_low[5],
            u_correlator.stage3_end_low[6] and 2 more

All seven are registers of the marker correlator, which the ECO does not
touch. The row in ``signoff/pending`` starts with 'tool:', and ``make
eco-equivalence`` stands in for it (``runs/eco_decoder_stall.rst``,
section 3).

The following table gives the top before and after the ECO, both from this
run's sign-off at each mode and corner.

=============================== ================= =================
Figure (ns, mW)                 Release 1.0.1     Release 1.1
=============================== ================= =================
Setup, func, slow               +1.493            +0.416
Setup, func, typical            +3.401            +3.393
Setup, func, fast               +4.216            +4.173
Setup, shift, slow              +8.574            +8.533
Setup, shift, fast              +9.476            +9.465
Hold, func, slow                +0.273            +0.199
Hold, func, fast                +0.121            +0.091
Hold, shift, slow               +0.250            +0.199
Hold, shift, fast               +0.064            +0.065
Flat setup, func slow           +1.327            +0.258
Flat hold, func fast            +0.056            +0.040
Flat hold, shift fast           +0.055            +0.040
Power on the workload           47.09             47.37
Static drop, ``VDD``            1.76 mV           1.75 mV
Static drop, ``VSS``            0.89 mV           0.89 mV
Static drop, ``VDD_MON``        0.172 mV          0.172 mV
Clock insertion, skew           2.303, 0.119      2.381, 1.052
Lines, branches covered (%)     98.8, 98.7        98.8, 98.7
Mutants caught, all and control 29/30, 17/20      29/30, 17/20
=============================== ================= =================

The worst setup path of release 1.1 is the incrementer of a stall counter
(``g_stall_counter[0].count[1]`` to ``count[30]``), a ripple chain of 17
cells across the counter's spread flops. The skew figure counts the
counters' gated branch, whose flops arrive up to 0.6 ns after the mean,
which the port skew limit allows.

2 Own checks
============

The following table gives the project's own checks on the ECO's database
(``make eco-checks``), from the same run.

====================== ============================================ =======
Check                  Result                                       Verdict
====================== ============================================ =======
``fourstate``          patched RTL: no control output unknown       pass
``scanshift-top``      25 chains, 15,344 flops, longest 795         pass
``halo``               0 cells, 0 foreign shapes                    pass
``pulsewidth``         -23.7 ps slow, -9.7 ps fast on sign-off's    pass
                       parasitics (flow's: -23.6, -9.9 ps)
``flat-timing``        setup +0.258 ns, hold +0.040 ns, both modes  pass
                       at both corners
====================== ============================================ =======

The hand-off views were then collected from the ECO's database and read
back in the same clone by ``make handoff handoff-check monitor-views``
(30 s). The lane's views and the GDS checks of both levels passed, and the
monitor views passed, but the read-back of the top's Liberty views failed
at every corner on the hold of two output groups::

    FIGURE stompbox_fec_slow_demapper_ready_hold_ns -0.067
    FAIL  demapper_ready misses its budget at slow
    FIGURE stompbox_fec_slow_decoder_out_hold_ns -0.285
    FAIL  decoder_out misses its budget at slow

The read-back times each view with a virtual clock whose latency is the
view's longest clock tree path. In release 1.0.1 that path is the register
tree's (2.175 ns at the slow corner), and the same read-back of the release
1.0.1 views passed. In release 1.1 it is the counters' gated branch (2.735
ns), 0.56 ns later than the registers that launch the outputs, so the
output hold is judged against a clock that no output register sees.
Sign-off's own timing of the ECO with its port budgets passes. The
read-back is left as it is and stands as a listed miss: either the views
need a latency figure for the port registers, or the counters' clock must
be brought back to the mean by a tap nearer the root.

3 Pending
=========

``signoff/pending`` holds these rows:

* ``stompbox_fec_eco:equiv:registers``: 7 correlator registers undecided,
  as above.
* ``global_route_overflow_stompbox_fec_eco``: the ECO's incremental global
  route ends with 902 gcell edges over the adjusted capacity by 1,206
  tracks, all with free physical tracks, and detailed routing is clean.
* ``utilization_fec_lane`` and ``global_route_overflow_stompbox_fec``, as
  in ``runs/release_1.0.1.rst``.

4 Not run
=========

The ECO was not rebuilt at another thread count, and the stall counters'
32-bit wrap was not simulated. The kit's stricter antenna deck was not run
on the ECO's GDS. The chip's routing over the block and its drop up to the
block's pins were not checked.
