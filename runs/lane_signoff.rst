.. =====================================================================
.. lane_signoff.rst   whole sign-off of the lane at 724.80 um
.. =====================================================================

=============================
Lane sign-off
=============================

The lane was rebuilt at the width of 724.80 um that the top's outline
derives and signed off whole with ``signoff run signoff/fec_lane.toml
--record`` on commit ab0732f. Every check passed. The lane is tested
inside the top-level testbench as its four instances.

The following lines are taken from the run's report.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  structure    6 of 6 items passed, 11 s
   PASS  placement    3 of 3 items passed, 23 s
   PASS  antenna      1 of 1 items passed, 23 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  crossings    4 of 4 items passed, 36 s
   PASS  bench        14 of 14 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 37 s
   PASS  macros       7 of 7 items passed, 41 s
   PASS  parasitics   3 of 3 items passed, 42 s
   PASS  corners      12 of 12 items passed, 42 s
   PASS  electrical   19 of 19 items passed, 45 s
   PASS  slack        42 of 42 items passed, 47 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  rtl          6 of 6 items passed, 56 s
   PASS  constrained  19 of 19 items passed, 73 s
   PASS  exceptions   3 of 3 items passed, 73 s
   PASS  clocks       10 of 10 items passed, 73 s
   PASS  sdc          22 of 22 items passed, 73 s
   PASS  gatesim      22 of 22 items passed, 145 s
   PASS  routing      6 of 6 items passed, 181 s
   PASS  power        3 of 3 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 187 s
   PASS  ir           2 of 2 items passed, 197 s
   PASS  lvs          10 of 10 items passed, 234 s
   PASS  drc          3 of 3 items passed, 423 s
   figures: bench_coded_mbps=1600 die_area_um2=1.148e+06 core_area_um2=5.841e+05
            cell_area_um2=2.7211e+05 power_mw=7.0341 setup_slack_ns=2.0064
            hold_slack_ns=0.13149 timed_endpoints=13058
   SIGNOFF PASS fec_lane: 28 passed; not applicable: frozen, rebuilt,
   levels, goals, faults, record

An earlier run on the same layout failed only because a pending row for the
gate-level runs no longer matched a failure, after the testbench started
from a real reset edge. A run before that failed the bench, coverage and
mutant checks while the cases and the bench's table depth changed under it,
and was stopped.
