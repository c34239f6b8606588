.. =====================================================================
.. top_signoff.rst   whole sign-off and flat timing of the top
.. =====================================================================

==========================
Top sign-off
==========================

The top was signed off whole with ``signoff run signoff/stompbox_fec.toml
--record`` on the layout built from commit 897fc83, with the lane signed
off on its own layout of the same RTL. The project's own checks then ran
on the same databases and extraction. That floorplan had the map banks in
the middle of the band. The release's floorplan and its sign-off are
recorded in ``top_congestion.rst`` (section 3) and ``release_1.0.rst``.

1 Flat timing before the fix
============================

The whole run on the layout before 897fc83 passed, but flat timing across
both levels on the sign-off's extraction missed hold at the fast corner::

    info  func   fast  setup WNS    4.155 TNS     0.000  hold WNS   -0.008 TNS    -0.008 ns
    FAIL  stompbox_fec func_fast

The path runs from ``scan_in[0]`` to the first flop of chain 0. The port
budgets give every input a mean arrival that flat timing reads earlier
than the top's own timing, and only the demapper inputs had been padded
for it. The clock tree stage now finds every register within six cells of
an input port (1,205 registers) and repairs hold on them against 0.15 ns
more uncertainty. The flow then ended with setup slack +1.843 ns, hold
slack +0.026 ns and no router violation.

2 Whole run
===========

The following lines are taken from the run's log.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 57 s
   PASS  crossings    8 of 8 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  clocks       16 of 16 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  gatesim      22 of 22 items passed, 135 s
   PASS  power        4 of 4 items passed, 220 s
   PASS  routing      6 of 6 items passed, 246 s
   PASS  ir           3 of 3 items passed, 254 s
   PASS  rtl          7 of 7 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 307 s
   PASS  lvs          11 of 11 items passed, 320 s
   PASS  drc          3 of 3 items passed, 865 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_coded_mbps=1600 synth_cells=17659 die_area_um2=5.5713e+06
            power_mw=47.389 setup_slack_ns=1.9485 hold_slack_ns=0.093866
   SIGNOFF PASS stompbox_fec: 30 passed; not applicable: frozen, rebuilt,
   faults, record

The following table gives the run's main figures.

=================================== ============================================
Figure                              Value
=================================== ============================================
Setup WNS, func, slow               +1.948 ns (``dm_valid`` to the skid buffer)
Hold WNS, func and shift, fast      +0.094 ns (lane 1 ``dec_data[52]`` to port)
Clock latency, ``clk_core``, slow   2.235 ns, skew 0.148 ns
Port register skew, slow            0.045 ns (``clk_core``), 0.004 ns (``clk_reg``)
Power, workload, typical            47.39 mW (27.32 mW in macros)
Static drop                         VDD 0.147 %, VSS 0.087 %, VDD_MON 0 %
Router violations, DRC, LVS         0, 0, 0
Coverage                            98.78 % of lines, 98.48 % of branches
Mutants                             27 of 30, 17 of 20 in control logic
=================================== ============================================

3 Own checks
============

The following table gives the project's own checks on the same layout.

=================================== ============================================
Check                               Result
=================================== ============================================
``make flat-timing``, func slow     setup +1.895 ns, hold +0.254 ns
``make flat-timing``, func fast     setup +4.167 ns, hold +0.026 ns
``make flat-timing``, shift slow    setup +8.891 ns, hold +0.254 ns
``make flat-timing``, shift fast    setup +9.570 ns, hold +0.026 ns
``make pulsewidth``                 -23.9 ps slow, -10.0 ps fast (150 ps)
``make utilization``                top band 0.5231, lane 0.4004
``make scanshift-lane``             5 chains, 3,008 flops
``make scanshift-top``              25 chains, 15,180 flops
``make fourstate``                  no control output unknown after reset
=================================== ============================================

4 Open
======

The whole run's mutant check passed its bars with six top-level survivors
and one in the lane. The bank switch case then gained a switched map whose
first grant lies in word 16 of its frame, and the testbench drives random
demapper data between words. Runs of lock, design, bench, mutants and
coverage on that testbench caught top mutant 30 (28 of 30, 17 of 20 in
control logic; lane 29 of 30, 20 of 20), and gate-level runs of both
levels on the signed-off netlists passed (22 of 22 items each). The whole
runs were not repeated on that testbench. The remaining survivors are
followed up in the record of surviving mutants (``runs/mutants.rst``),
with these outcomes:

* top 21 is caught by a core reset pulse in ``test_mode`` (29 of 30),
* top 96 is proved masked by the stage 3 flags,
* top 100 is proved masked, because lane 2 takes no word until its
  start-up credits are back,
* top 4 and 102 and lane 24 stay open, with no port test found and no
  proof finished.

Global routing of the band still ends with 1,318 gcell edges over the
router's adjusted capacity, in the strip between x = 1,000 and 1,500 um
where the shifter's outputs, the aligner's last stage and the dispatcher's
descriptor buses cross. No edge is short of physical tracks, and detailed
routing ends with no violation.
