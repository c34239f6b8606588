.. =====================================================================
.. mutants.rst   surviving mutants of both levels and their outcome
.. =====================================================================

==========================
Surviving mutants
==========================

The mutant check of the sign-off left five survivors at the top and one
in the lane on commit 22c36f6, and the RTL has not changed since. Each
was taken from the check's own list (``mutants/mutants.csv``) and either
given a test that fails on it or a proof run, where one was finished. Both levels were rebuilt from the
committed files, and the check ran as ``signoff run signoff/NAME.toml -j 4
--only lock,design,bench,mutants,coverage`` before and after the change.

1 Survivors
===========

The following table gives each survivor, its change as the check reports
it and the outcome.

====== ===== ========================================================== ==========================
Level  No.   Change                                                     Outcome
====== ===== ========================================================== ==========================
top    4     ``input_skid_buffer.sv:36``, ``skid_valid`` stuck at 1 in  open, section 5
             ``pop & skid_valid`` (``load_output``)
top    21    ``lane_output.sv:133``, ``u_lane3.u_output.access_valid``  caught by ``resets``
             is never reset
top    96    ``marker_correlator.sv:275``, ``stage3_valid`` stuck at 1  proved masked, section 3
             in ``advance & stage3_valid`` (``step3``)
top    100   ``lane_input_fifo.sv:192``, ``u_lane2`` ``startup_count``  proved masked, section 4
             bit 1 stuck at 1
top    102   ``lane_dispatcher.sv:110``, ``send[0]`` inverted in        open, section 5
             ``else if (send[n])`` (``lane_scale``)
lane   24    ``deinterleaver.sv:197``, ``stage_valid`` is never reset   open, section 5
====== ===== ========================================================== ==========================

2 Reset pulse in test mode
==========================

A flop that loses its reset but is loaded from reset logic in every cycle
(top 21, lane 24) differs only when a reset ends with no clock edge
inside it. The synchronizers prevent that in functional mode. In
``test_mode`` each reset follows its port, so a core reset pulse between
two clock edges resets every other flop and leaves these two holding
their last value.

The ``resets`` case now runs a third traffic segment and, half way
through it, raises ``test_mode`` at a falling edge, pulses ``rst_core_n``
low for a quarter of a period between two rising edges and keeps
``test_mode`` for three more edges. The script marks the step with bit 0
of the core reset operation's flags. The case checks the same outcome as a
core reset alone (interface description, section 9).

With top 21, ``access_valid`` stays high across the pulse, the read stage
runs one extra step and the decoder ports give a word that no codeword
holds. A copy of the RTL with that reset removed in every lane failed::

    ERROR at 147835.00 ns: port 1 codeword 28 word 0: data 11b7ba88e7817ae8, expected 47a148637661a788
    ERROR at 147835.00 ns: port 3 codeword 28 word 0: data e6c4d2ab6860a8de, expected c12aca57cfe356f3

The sign-off then listed mutant 21 as caught by ``test=resets``. The same
copy with lane 24's reset removed passed the case, as section 5 explains.
The ``resets`` run grew from 163 to 186 us of simulated time (0.39 to
0.45 s), and every run still passes.

3 Stage 3 flags
===============

Every use of ``step3`` in the marker correlator is ANDed with one of
``stage3_start_member``, ``stage3_start_last``, ``stage3_end_member`` and
``stage3_end_last``. If each of these implies ``stage3_valid`` in every
reachable state, dropping the ``stage3_valid`` term changes no value, and
mutant 96 is equivalent to the design.

``scripts/stage3_masking.sh`` (``make stage3-masking``) adds that
property to a copy of the module, starts it in reset, leaves every input
free (``rst_n`` included, which at the top is the synchronized reset or,
in ``test_mode``, the port) and proves it by k-induction with Yosys and
SymbiYosys. The multiclock model
lets the reset rise and fall between clock edges. The module has no scan
or test input, so no mode is held constant.

================================================ ====== ===================================
Run                                              Time   Result
================================================ ====== ===================================
``scripts/stage3_masking.sh``, depth 8           1 s    PASS, base case and induction
Same on a copy that never sets ``stage3_valid``  1 s    FAIL, base case, assertion at step 3
Same with no source file                         0 s    FAIL, no source
Miter of mutant and original, ``abc pdr``        600 s  undecided at frame 9, stopped
================================================ ====== ===================================

The direct miter of the mutated module against the original (``miter
-equiv``, both copies starting from zeros) was stopped by its 600 s time
limit without an answer, so it does not count. The result rests on the
property run alone.

4 Start-up credits
==================

Mutant 100 changes lane 2's ``startup_count``, which is read only until
the lane has started after a reset. Lane 2 then returns its 20 start-up
credits two cycles earlier, and nothing else in the lane changes. The
lane and the dispatcher release the core reset through equal
synchronizers from the same port, so they leave reset on the same edge in
both modes. Read from the RTL, the design sends the credits after edges 4
to 23 of lane 2's release, and the dispatcher's count for lane 2 is full
after edge 25. The mutant is two edges ahead, so both are full and idle
from edge 26 on.

While no word is requested for lane 2, its credits reach no other state
than that count, because ``advance`` reads a lane's credit only with its
request. ``scripts/startup_window.sh`` (``make startup-window``) proves
this window by a bounded model check of the band logic (skid buffer,
correlator, aligner, shifter and dispatcher) with the register bridge,
the registers and map banks, the monitor and the lanes cut out, so their
outputs are free in every cycle. The check starts in reset and holds that
``lane_request[2]`` and ``lane_valid[2]`` stay low for 30 cycles after
any core reset ends. Every flop that a reset does not clear is free at
the start, so the state after any later reset, a pulse in ``test_mode``
included, is one of the check's start states. After those 30 cycles the
design and the mutant are in the same state, except for the count that
is no longer read, and the next reset starts both alike.

The following table gives the runs of the window check.

================================================ ====== ===================================
Run                                              Time   Result
================================================ ====== ===================================
``scripts/startup_window.sh``, lane 2, depth 34  261 s  PASS, no failure in 34 frames
Same for lane 0 (``LANE=0``)                     7 s    FAIL, asserted in frame 16
Same with no source file                         0 s    FAIL, no source
================================================ ====== ===================================

The lane 0 run shows that the cut-out inputs do let a codeword reach a
lane within the window, so the lane 2 result is not empty.

5 Open survivors
================

No test was found that tells these three apart at a port, and no proof of
them was finished. They stay survivors.

* Top 4 loads the demapper's idle data into the output entry of the input
  buffer when a word leaves with the skid entry empty. The entry is then
  marked empty, and the next push loads it again. The idle word does
  enter stage 3 and 4 data registers, which are loaded on ``advance``
  alone, so a proof must follow it through the correlator, the aligner
  and the shifter. The testbench already drives random data between
  words.
* Top 102 loads lane 0's scale register with ``late_scale`` while the
  lane bus is idle and holds it for a late word. The lane stores the
  scale only with a codeword's first word, which always comes from the
  main path. With ``scan_en`` high the clock gates of the lane's start
  queue open in every cycle, and the mutated scale is then written into
  it. The RTL has no scan chains, so a testbench cannot give the
  original's output for that case. The earlier statement that this
  mutant changes nothing in any mode is therefore not shown.
* Lane 24 keeps ``stage_valid`` across a test mode reset pulse and writes
  one stale word into the codeword store in the first cycle after it.
  Every word of a codeword region is written before the region is read,
  so the stale word is overwritten first. A proof needs the codeword
  banks' contents and was not attempted.

6 Figures
=========

The following table gives the mutant check at both levels before and
after the new step in ``resets``.

====== ==================== ============== ==============
Level  Draw                 Before         After
====== ==================== ============== ==============
top    all                  28 of 30       29 of 30
top    control              17 of 20       17 of 20
lane   all                  29 of 30       29 of 30
lane   control              20 of 20       20 of 20
====== ==================== ============== ==============

The sign-off still counts top 96 and 100 as survivors, because its own
proof of them is undecided, and the proofs above do not change its
figures. Top 96, 100 and 102 are all in the control draw, so that draw
stays at 17 of 20. Design, bench, coverage and mutants passed in all
four runs. The lock
check had nothing to compare in the checkout used and was not applicable.
Gate-level simulation, the four-state run and the whole sign-off were not
repeated on the new testbench.
