.. =====================================================================
.. release_1.1.1.rst   release 1.1.1 build and sign-off
.. =====================================================================

==========================
Release 1.1.1
==========================

Release 1.1.1 is the ECO of the decoder stall counters on the routed top of
release 1.0.1, rebuilt with each counter placed as one group in the band's
free sites and its clock tapped and trimmed onto the register block's mean
arrival (``runs/eco_decoder_stall.rst``). The lane and the release 1.0.1
top are unchanged. It comes from commit b3c160c, tagged ``v1.1.1``. A clean
clone of that commit, with an empty build folder, ran ``make signoff`` on
2026-12-23 from 07:46 to 09:36 UTC, which signed off the lane and the release
1.0.1 top, built the ECO from that top (``make eco-top``), ran the ECO's
sign-off configuration and the project's own checks on both tops, and then
``make handoff handoff-check monitor-views``. The commits after the tag add
only records and the documents' figures.

The full commit id of release 1.1.1 is ``b3c160c554fb3fe2b79ddcd671b007c510bbf5e8``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v1.1.1`` on it.

1 Sign-off
==========

The three verdict lines read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN stompbox_fec_eco (not signed off): 31 passed; open: equiv; not applicable: rebuilt, faults

The ECO's figures read::

    figures: bench_coded_mbps=1600 bench_cycles=24913 synth_cells=18180 die_area_um2=5.5713e+06
      core_area_um2=5.5345e+06 cell_area_um2=3.8053e+05 wire_length_um=1.7234e+06 power_mw=47.584
      period_ns=10 setup_slack_ns=1.4315 hold_slack_ns=0.046624 timed_endpoints=17714 exceptions=25
      excepted_endpoints=388 max_delays_ns=10

and its frozen comparison against the release 1.0.1 top gives 875 cells added, 153 removed, 0 resized, 0 moved and 1,743 nets rerouted, with frozen 6 of 6 and goals 5 of 5 passed. The
open item is::

    OPEN  equiv        5 of 6 items passed, 655 s
            error registers: 6 of 3312 registers' next states are undecided: u_correlator.stage3_end_high[4],
            u_correlator.stage3_end_high[5], u_correlator.stage3_end_low[4], u_correlator.stage3_end_low[5],
            u_correlator.stage3_end_low[6] and 1 more

All of them are registers of the marker correlator, which the ECO does not
touch. The row in ``signoff/pending`` starts with 'tool:', and ``make
eco-equivalence`` stands in for it (``runs/eco_decoder_stall.rst``,
section 3).

The following table gives the top before the ECO and after it in releases
1.1 and 1.1.1, from the sign-off of each release run at each mode and
corner. Release 1.1's column comes from ``runs/release_1.1.rst``.

=============================== ================= ================= =================
Figure (ns, mW)                 Release 1.0.1     Release 1.1       Release 1.1.1
=============================== ================= ================= =================
Setup, func, slow               +1.493            +0.416            +1.431
Setup, func, typical            +3.401            +3.393            +3.373
Setup, func, fast               +4.216            +4.173            +4.179
Setup, shift, slow              +8.574            +8.533            +8.529
Setup, shift, fast              +9.476            +9.465            +9.464
Hold, func, slow                +0.273            +0.199            +0.236
Hold, func, fast                +0.121            +0.091            +0.047
Hold, shift, slow               +0.250            +0.199            +0.236
Hold, shift, fast               +0.064            +0.065            +0.047
Flat setup, func slow           +1.327            +0.258            +1.173
Flat hold, func fast            +0.056            +0.040            +0.015
Flat hold, shift fast           +0.055            +0.040            +0.015
``clk_core`` insertion          2.303             2.381             2.341
``clk_core`` skew               0.119             1.052             0.192
Port register skew              0.066             0.625             P0.192
Incremental route overflow      -                 902 edges         64 edges
Cells added, removed            -                 925, 153          875, 153
Nets rerouted                   -                 2,127             1,743
Top ``clk_core`` chains         753, 754, 754,    795, 795, 795,    795, 795, 795,
                                754               794               794
Power on the workload           47.09             47.37             47.58
Static drop, ``VDD``            1.76 mV           1.75 mV           1.75 mV
Static drop, ``VDD_MON``        0.172 mV          0.172 mV          0.172 mV
Lines, branches covered (%)     98.8, 98.7        98.8, 98.7        98.8, 98.7
Mutants caught, all and control 29/30, 17/20      29/30, 17/20      29/30, 17/20
=============================== ================= ================= =================

The worst setup path of release 1.1.1 is still a counter's incrementer
(``g_stall_counter[0].count[1]`` to ``count[31]``), now a chain of flops in
bit order within the counter's region. The counters' clock units end
between -0.069 and +0.064 ns of the register block's mean on the ECO's own
extraction at the slow corner (``runs/eco_decoder_stall.rst``, section 2),
so the skew figure is now set by the release's own spread and the
counters inside it.

2 Own checks and hand-off
=========================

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
``flat-timing``        setup +1.173 ns, hold +0.015 ns, both modes  pass
                       at both corners
====================== ============================================ =======

The hand-off views were then collected from the ECO's database and read
back in the same clone by ``make handoff handoff-check monitor-views``
(1 min). The slow and fast SPEF of both levels came from this run's
sign-off folders, and the typical SPEF from the flow's extraction. The
following table gives the hold margins of the two output groups that
failed in release 1.1, at each corner, in ns.

======================== ============= ============= =============
Output group             Slow          Typical       Fast
======================== ============= ============= =============
``demapper_ready``, 1.1  -0.067        -0.077        -0.057
``demapper_ready``       +0.471          +0.266          +0.152
Decoder outputs, 1.1     -0.285        -0.211        -0.129
Decoder outputs          +0.262          +0.142          +0.087
======================== ============= ============= =============

Every other group and corner of both levels, the GDS checks and the
monitor views passed as well, and the target exited 0. ``make signoff``
itself exited 2, on the listed lane utilization alone (0.4004), and every
own check of the release 1.0.1 top passed as in ``runs/release_1.0.1.rst``.
The flat hold margin of the ECO's top is 0.015 ns at the fast corner, 0.040
ns less than release 1.1's, and it is the smallest timing margin of the
release.

3 Pending
=========

``signoff/pending`` holds these rows:

* ``stompbox_fec_eco:equiv:registers``: correlator registers undecided at
  the check's conflict limit, as above.
* ``global_route_overflow_stompbox_fec_eco``: the ECO's incremental global
  route ends with 64 gcell edges over the adjusted capacity by 69 tracks,
  all with free physical tracks. 56 of the report's 61 entries carry an ECO
  net, most at x = 950 to 1,050 um, where the new cone of ``read_hold``
  meets the register block's read data at the edge of the west counters'
  regions, and at x = 800 to 850 um beside the release's overflow column.
  Detailed routing is clean.
* ``utilization_fec_lane`` and ``global_route_overflow_stompbox_fec``, as
  in ``runs/release_1.0.1.rst``.

4 Not run
=========

The ECO was not rebuilt at another thread count. The kit's stricter
antenna deck was not run on the ECO's GDS. ``make eco-mutants`` is not part
of ``make signoff``, and its table in ``runs/eco_decoder_stall.rst`` comes
from the run at commit 52c4aba, whose sources equal the release's. The
chip's routing over the block and its drop up to the block's pins were not
checked.
