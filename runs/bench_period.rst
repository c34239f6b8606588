.. =====================================================================
.. bench_period.rst   testbench runs at other clk_core periods
.. =====================================================================

===================================
Testbench at other clk_core periods
===================================

The testbench and its cases are to stay the reference for a later speed
grade with a shorter ``clk_core`` period, so they must be right at any
period. The sign-off bench check applies the first clock's ``period_ns``
of the design description to every run as ``+period_ns``. Each study run
below used a copy of the design description with only the ``clk_core``
period and target changed, and a copy of the sign-off configuration with
the same limits file that names it (``scripts/period_config.py``), and ran
``signoff run CONFIG --only bench --out DIR -j 6``. The RTL, constraints,
layout and sign-off limits are those of release 1.2. The changes are in
commits b0c05de, 89bdd76 and a793666, and the datapath bench's in
commits 2963e88, adf7291 and 90f6d22.

1 Fault
=======

The sources of release 1.2 pass the bench check at 10 ns and fail it at
every other period that was tried. The following table gives the runs of
those sources at each period.

====== ================ ================ ===================== ===========
Period Top runs passed  Lane runs passed MONITOR_RESULT read,  Expected
(ns)                                     window of 100 cycles
====== ================ ================ ===================== ===========
6.0    10 of 12         10 of 11         0x1b6 (438)           0x2d8-0x2da
7.0    10 of 12         10 of 11         0x1ff (511)           0x2d8-0x2da
8.0    10 of 12         10 of 11         0x248 (584)           0x2d8-0x2da
12.5   10 of 12         10 of 11         0x390 (912)           0x2d8-0x2da
====== ================ ================ ===================== ===========

The runs ``test=monitor`` and ``test=decoder_stall`` failed, for example
at 8.0 ns::

    fail run/test=monitor: BENCH FAIL, after: ERROR at 13133.70 ns: read 014 gave 80000248,
        expected 800002d8 to 800002da under mask 8000ffff

The window is counted in ``clk_core`` cycles and the model's ring period
is fixed at 1.37 ns, so the count follows the period and the RTL is right.
The case generator wrote the expected range as a count for 10 ns
(``window * 10000 // 1370``).

With that expectation mended, the two ``ready_drops`` runs were run at 22
periods from 5.0 to 20 ns and showed a second fault. They failed at 5.5,
7.4, 8.5, 9.0, 9.5, 14 and 16 ns, either with ``dm_ready fell while every
lane had room`` or with ``dm_ready did not fall with ports 1110 held``.
The case holds and releases decoder ports to fill the lanes' stores, and
its waits between these steps were counted in ``clk_reg`` cycles. The
holds also began when the map load of frame 2 ended, which in
``clk_core`` cycles depends on the period, and at 10 ns six codewords of
the first two frames were still in the lanes then. The random ready drops were drawn
in every cycle from time 0, so they fell on other words at another
period.

2 Change
========

The bench now works out every expectation that depends on time from the
period that it applies. The following table lists the changes to the
top-level testbench and its cases.

=============================== ============================================================
Item                            Change
=============================== ============================================================
Monitor result                  Operation 11 carries the window in ``clk_core`` cycles, a
                                tolerance of one count and the mask. The bench expects the
                                window times its period over the ring period, rounded down
                                as the generator did, within the tolerance.
Ring period                     Held once, in the package ``process_monitor_timing`` of
                                ``tb/models/process_monitor_model.sv``. The model's
                                parameter defaults to it and the benches import it. The
                                bench may not reach inside ``dut`` under the sign-off
                                rules, so the model's instance parameter is not read.
Throughput                      The sustained run fails unless one word is accepted in
                                every cycle from the first accepted word to the last, and
                                prints ``FIGURE coded_bits_per_cycle``. ``FIGURE
                                coded_mbps`` follows the period.
``ready_drops``                 Waits in ``clk_core`` cycles (operation 12), frame 2 only
                                after frame 1 has drained, ready drops drawn only in cycles
                                with a word offered. The case now runs the same cycles at
                                every period.
``clk_reg`` phase               3.7 ns, moved by half the greatest common divisor of the two
                                half periods where 3.7 ns is a multiple of it, so that no
                                ``clk_reg`` edge meets a ``clk_core`` edge (7.4 ns gives
                                3.75 ns).
Reset at start                  A tenth of a period after time 0 instead of 1 ns.
``tb/run.sh``                   Period from the design description instead of 10.
=============================== ============================================================

The throughput target is 16 LLRs of coded bits in every ``clk_core``
cycle, which is 1.6 Gb/s at 100 MHz. The goal ``bench_coded_mbps`` of at
least 1600 reads ``floor(16000 W / (10 C))``, where ``W`` words are
accepted over ``C`` cycles, and at 10 ns it holds exactly when ``W = C``.
The new check asks for ``W = C`` at any period, so it is as strict as the
goal at 10 ns.

The unit benches of the register bridge, the monitor control and the stall
counters, the lane bench, the datapath bench and the four-state bench take
the period from ``+period_ns``, with 10 ns as the default, and ``make
unit`` and the four-state script pass the design description's value. Their
expected monitor counts, gate widths, core reset lengths and watchdogs
follow the period. Delays that sweep across a register access stay in ns,
because the access is paced by ``clk_reg``. ``clk_reg`` (20 ns) and the
shift clock (40 ns) are separate clocks and were left as they are. The
only ties of ``clk_reg`` to a 10 ns ``clk_core`` were the phase above and
the ``ready_drops`` waits.

3 Runs at each period
=====================

The following table gives the bench check of both levels at each period
on the changed sources, with the figure ``bench_coded_mbps`` of each level
and the MONITOR_RESULT count read for a window of 100 cycles.

====== ========= ========= ========= ========= ========== ==========
Period Top runs  Top       Lane runs Lane      Count read Expected
(ns)   passed    (Mb/s)    passed    (Mb/s)
====== ========= ========= ========= ========= ========== ==========
6.0    12 of 12  2666      11 of 11  2666      438        436-438
7.0    12 of 12  2285      11 of 11  2285      511        509-511
8.0    12 of 12  2000      11 of 11  2000      584        582-584
10.0   12 of 12  1600      11 of 11  1600      730        728-730
12.5   12 of 12  1280      11 of 11  1280      912        911-913
====== ========= ========= ========= ========= ========== ==========

``bench_coded_bits_per_cycle`` is 16 in every run. At 10 ns the monitor
case reads the counts of release 1.2 at the same times, and
``bench_cycles`` is 24,913 as before.
The ``reset_sweep`` case put 56 to 66 of its 144 resets before the
acknowledge at every period.

The twelve runs were also run directly at 26 periods from 4.0 to 25 ns
(4.0, 4.5, 5.0, 5.5, 6.0, 6.1, 6.5, 7.0, 7.3, 7.4, 7.5, 8.0, 8.5, 9.0, 9.5,
10, 11, 12, 12.5, 13.3, 14, 15, 16, 18, 20 and 25), and all 312 passed.
The ``ready_drops`` runs stalled the input at the same words after the
same numbers of cycles at every period. The most cycles in a run were
66,253 at 4.0 ns, against a watchdog of 200,000 or 400,000.

4 Bad inputs
============

Each new check was run once on a bad input. The following table gives
what was changed and where it failed, and the failing lines follow it.

=== =============================================== ==========================================
No. Bad input                                       Failed run
=== =============================================== ==========================================
1   Bench expecting a window one cycle short        ``test=monitor``, ``test=decoder_stall``
2   Cases with a tolerance of 0                     ``test=monitor``, ``test=decoder_stall``
3   One idle cycle inside the workload's input      ``test=workload``
4   Register bridge bench expecting 29 cycles       ``make unit`` (``register_bridge``)
5   Monitor control bench expecting one cycle more  ``make unit`` (``monitor_control``)
6   Design description missing from a copy          ``tb/run.sh`` and ``make unit``
7   Period of 0, configuration without design line  ``scripts/period_config.py``
=== =============================================== ==========================================

Items 1 to 5 ran at 8.0 ns on a copy of the sources, items 1 to 3 as the
bench check. The failing lines were::

    1  read 014 gave 80000248, expected 80000241 to 80000243 under mask 8000ffff (window 100 cycles of 8.000 ns)
    2  read 014 gave 80000248, expected 80000247 to 80000247 under mask 8000ffff (window 100 cycles of 8.000 ns)
    3  21117 words accepted over 21118 cycles, expected one a cycle
    4  monitor result 0x800000af, expected valid and 169 +-1
    5  gate width 800.000 ns for window 100
    6  FileNotFoundError: [Errno 2] No such file or directory: 'designs/stompbox_fec.json'
       Makefile:30: *** no clk_core period in .../designs/stompbox_fec.json.  Stop.
    7  period_config: the period must be above 0 ns, not 0
       period_config: signoff/stompbox_fec.toml has 0 design lines, not one

The tolerance of one count is needed, because the ring may start in either
phase and the count read is the rounded-down value or one more (584
against 583.9 at 8.0 ns). In item 3 ``FIGURE coded_mbps`` read 1999, above
the goal of 1600, so the goal in Mb/s can't stand in for the per-cycle
check at another period.

5 Sign-off at 10 ns
===================

The standard configurations ran ``--only bench,coverage,mutants`` on the
changed sources. The following table gives them against release 1.2.

================================= ================ ================ ================ ================
Figure                            Top, release 1.2 Top, now         Lane, release    Lane, now
                                                                    1.2
================================= ================ ================ ================ ================
Runs passed                       12 of 12         12 of 12         11 of 11         11 of 11
Lines, branches covered (%)       98.8, 98.7       98.8, 98.7       100, 100         100, 100
Mutants caught, all and control   29/30, 17/20     29/30, 17/20     29/30, 20/20     29/30, 20/20
``bench_coded_mbps``              1600             1600             1600             1600
================================= ================ ================ ================ ================

The top's survivors are the four of release 1.2 (4, 96, 100 and 102) and
the lane's is 24. ``make unit`` passed, and ``make stall-mutants`` caught
10 of the 10 stall counter mutations. The three unit benches also passed
at 6.0, 7.0, 8.0 and 12.5 ns, where the register bridge bench read counts
of 131, 153, 175 and 274 for its 30-cycle window.

6 Continuous integration
========================

The CI step ``ci-bench-8ns`` writes the 8.0 ns copy of the top's design
description and configuration into ``build/ci/period_8.0`` and runs the
bench check on it with CI's four threads. From a clean clone of the
change as first committed, whose bench, cases and CI files are those of
commit a793666, with an empty build folder, ``make ci-bench-8ns`` passed
in 16.8 s, and in 15 s within the whole of ``.ci/run`` on a clean clone of
commit f130d22. The same clone with the bench expecting a window one cycle long
failed the step with ``SIGNOFF FAIL`` on ``test=monitor`` and
``test=decoder_stall``.

7 Datapath bench
================

The datapath bench ``tb/top/burst_datapath_tb.sv`` checks the skid buffer,
correlator, aligner, shifter and dispatcher against a model of the map
banks and the lanes. With the two races of release 1.2 removed it passed at
6.0, 7.0, 8.0, 10 and 12.5 ns in the four-state simulator, and failed in
Verilator at each of them with::

    %Error: burst_datapath_tb.sv:562: Assertion failed in burst_datapath_tb: run armed before the first grants arrived

The stimulus set the inputs right at the rising edge with nonblocking
assignments in its initial block. Verilator runs these as blocking
assignments, and its build said so 19 times (``INITIALDLY``). A log of the
first edges at 10 ns showed the effect. The aligner's registers took
``cfg_run`` as high at the edge at which the bench set it, one edge early,
while the map read request, which is combinational from ``cfg_run``, was
sampled at that edge before it had been recomputed. The head reads of the
rise never reached the map bank model, so no grant had arrived when run
was armed. An earlier trial of the same file with a constant 5 ns half
period had passed, so the outcome rested on the order in which Verilator
woke the processes at the edge.

Every input of the datapath now changes a quarter period after the rising
edge (the task ``next_cycle``), so that each edge samples values that have
stood for a quarter period in either simulator. The stimulus no longer
reads ``dm_ready`` after an edge. It reads ``word_accepted``, which an
``always_ff`` block loads with ``dm_valid && dm_ready`` at the edge, and
which therefore holds the same handshake that the former bench read. The
immediate assertions on ``switch_pending`` and ``active_bank`` now read the
state after the edge at which a frame's last word is taken instead of
before it. The next frame's start is not offered until later, so neither
flag can change at that edge. No check or expected value was changed.

The four-state simulator had also warned that ``errors``, ``cycle``,
``credits_owed``, ``starts`` and ``expected`` had a second writer beside an
``always_ff`` block, which the language does not allow. The three checking
blocks that share the expected words, start cycles and error count with the
stimulus are now plain ``always`` blocks on the same edge, and the credits
start from their declaration. The warnings are gone.

In the four-state simulator at 10 ns, seed 1, every input of the datapath,
its ready, lane valids and credits and its four arming flags were logged at
each edge for the former and the new bench. The two logs agree at all
109,195 edges, and the new log has one edge more at its end because the
run now stops a quarter period after the last edge. The control columns of
the new bench in Verilator agree with the four-state log for the first
29,932 edges, until the two simulators' random gaps and credit delays
part.

The following table gives the runs of the bench at each period. The former
bench ran once in each simulator, and the new one with seeds 1, 2 and 3 of
each simulator (``+verilator+seed+N`` and the four-state simulator's
``--seed``).

====== =============== =============== ============== ====================
Period Verilator,      Four-state,     Verilator, now Four-state, now
(ns)   before          before
====== =============== =============== ============== ====================
6.0    fail            pass            3 of 3 pass    3 of 3 pass
7.0    fail            pass            3 of 3 pass    3 of 3 pass
8.0    fail            pass            3 of 3 pass    3 of 3 pass
10.0   fail            pass            3 of 3 pass    3 of 3 pass
12.5   fail            pass            3 of 3 pass    3 of 3 pass
====== =============== =============== ============== ====================

Each run checked 61,181 words of 113 codewords with 67 delayed last words
and a worst start latency of 7 cycles. For each simulator and seed the
stall count was the same at every period (45,536, 45,519 and 45,457 in
Verilator and 45,279, 44,907 and 44,733 in the four-state simulator), so
the bench runs the same cycles at any period. Seed 1 also passed at 4.0,
7.4, 13.3 and 25 ns in both simulators.

``make datapath-bench`` runs ``tb/top/run.sh`` in Verilator and in the
four-state simulator at the design description's period. A run passes only
with a zero exit and ``BENCH PASS`` as its last line of its own. The
following table gives the bad inputs that were tried and the failing
lines. Items 1 to 4 failed in both simulators, and item 5 concerns the
four-state run alone.

=== ============================================== ======================================================
No. Bad input                                      Failing line
=== ============================================== ======================================================
1   Aligner copy arming run at ``run_age >= 6``    ``run armed in cycle 7 of its rise``, and in the
                                                   four-state simulator also ``run armed before the
                                                   first grants arrived``
2   Bench copy bounding the start latency by 6     ``burst at word 4: first word left after 7 cycles``
3   Bench copy printing ``BENCH DONE``             ``FAIL  burst datapath at 10 ns (exit 0, ...)``
4   Design description missing from a clone       ``FAIL  no clk_core period in designs/stompbox_fec.json``
5   Four-state command empty                       ``FAIL  SIMULATOR is set but empty``
=== ============================================== ======================================================

Items 1 and 2 ran at 8.0 and 10 ns, item 1 also through ``make ci`` with
only the new step, which printed ``ci-datapath-bench FAIL 11 s``.

The CI step ``ci-datapath-bench`` runs ``make datapath-bench`` with CI's
four threads. From a clean clone with an empty build folder it passed in
11 s and 12 s in two runs, of which the Verilator build takes most and each
run under a second.

8 Open points and what was not run
==================================

* The locked goal ``bench_coded_mbps`` of at least 1600 is the
  specification's throughput in Mb/s. At 12.5 ns ``--only bench,goals``
  fails it with ``1280 (at least 1600)``, because one word a cycle at
  80 MHz carries 1280 Mb/s. The goal holds at 10 ns and at any shorter
  period, and the bench's own check asks for one word in every cycle at
  any period.
* The datapath bench runs in CI at the design description's period only.
  The other periods of section 7 were run by hand.
* The lane bench ``tb/lane/fec_lane_tb.sv`` is not run by any make target.
  Run by hand, its four tests passed at each of the five periods with the
  same cycle counts.
* The four-state check passed through ``make fourstate`` at 10 ns and, run
  by hand, at 6.0, 7.4, 8.0 and 12.5 ns.
* At 7.4 ns the 3.7 ns steps of ``reset_sweep`` fall on only two phases
  of ``clk_core``. Where the two half periods in ps have no common divisor
  above 1, no phase keeps the clocks' edges apart, and the bench says so.
* Gate-level runs, timing and every layout check were not run at another
  period, and the scan shift benches were left at their 40 ns clock.
