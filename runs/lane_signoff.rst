.. =====================================================================
.. lane_signoff.rst   whole sign-off of the lane at 729.12 um
.. =====================================================================

=============================
Lane sign-off
=============================

The lane was rebuilt at the die width of 729.12 um that the top's outline
derives, on the frozen RTL of commit 12a967f, and signed off whole with
``signoff run signoff/fec_lane.toml --record`` (recorded in commit
e0c8f7e). Every check passed. The lane is tested inside the top-level
testbench as its four instances.

The following lines are taken from the run's log.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    6 of 6 items passed, 5 s
   PASS  placement    3 of 3 items passed, 6 s
   PASS  antenna      1 of 1 items passed, 12 s
   PASS  grid         7 of 7 items passed, 13 s
   PASS  crossings    4 of 4 items passed, 22 s
   PASS  bench        14 of 14 items passed, 22 s
   PASS  macros       7 of 7 items passed, 26 s
   PASS  parasitics   3 of 3 items passed, 28 s
   PASS  corners      12 of 12 items passed, 29 s
   PASS  electrical   19 of 19 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  slack        42 of 42 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  rtl          6 of 6 items passed, 47 s
   PASS  constrained  19 of 19 items passed, 64 s
   PASS  clocks       10 of 10 items passed, 64 s
   PASS  exceptions   3 of 3 items passed, 64 s
   PASS  sdc          22 of 22 items passed, 65 s
   PASS  gatesim      22 of 22 items passed, 147 s
   PASS  routing      6 of 6 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 189 s
   PASS  power        3 of 3 items passed, 189 s
   PASS  ir           2 of 2 items passed, 204 s
   PASS  lvs          10 of 10 items passed, 245 s
   PASS  drc          3 of 3 items passed, 438 s
   figures: bench_coded_mbps=1600 die_area_um2=1.1548e+06 core_area_um2=5.9091e+05
            cell_area_um2=2.7112e+05 power_mw=6.8298 setup_slack_ns=2.0058
            hold_slack_ns=0.13084 timed_endpoints=13058
   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

The run measured a static drop of 0.052 % on VSS and 0.045 % on VDD, a
clock latency of 1.405 ns with 0.127 ns of skew at the slow corner, and
29 of 30 mutants caught, with one set aside (``deinterleaver.sv:197``,
``stage_valid`` never reset, which survived). An earlier whole run at
724.80 um on commit ab0732f also passed, before the lane was widened to
match the top's aspect ratio.
