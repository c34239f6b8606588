.. =====================================================================
.. mutants_grants.rst   top mutants after the grant records
.. =====================================================================

===================================
Top mutants after the grant records
===================================

The top's mutant check failed in CI on commit ab417a3, the first with the
register unit's grant records and the aligner's search over them::

    FAIL  mutants      1 of 2 items passed, 298 s
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

The survivors of the control draw were 90 and 98 (last flag records of
bank 0 and bank 1), 96, 99, 104, 106 and 107, and 5 survived in the draw
over all modules. The RTL has not changed since, and every figure below
comes from that RTL.

1 Cause
=======

Sign-off runs the bench of the design description, which holds twelve
runs, the most that the check allows. The cases ``empty_between``,
``empty_head`` and ``empty_last`` were added to ``tb/run.sh`` alone, so
sign-off never ran them. Copies of the RTL with mutant 90 and with mutant
98 made by hand failed those cases from the testbench's start of zeros::

    mutant 90, empty_head:  ERROR at 82876.00 ns: port 0 codeword 9 word 0: desc 8170d402, expected 8140d401
    mutant 98, empty_last:  ERROR at 9316.00 ns: port 1 codeword 1 word 0: desc 83f0e006, expected 8210e000

In both the search ran past an empty grant that ends the list and found
the burst behind it.

2 Fix
=====

A run of the testbench may now name several cases joined by ``+``. Each
case starts from both resets as at power-up, with its own tables,
checks and watchdog, and the run passes only when every case passes. The
bench's ``bank_switch`` run became
``+test=bank_switch+empty_between+empty_head+empty_last``, so the count of
runs stays at twelve. ``bank_switch`` runs first and meets the same start
as before. ``tb/run.sh`` takes its runs from the design description, so
that it runs what sign-off runs.

Mutant 96 makes every rise of run fetch the head grants into the switch
set, so a rise of run with no switch pending leaves the next frame without
its first grants. No case cleared run and set it again, and every case
sets run once with a switch pending. ``empty_head`` gained a period in
which run is cleared and set between frames with bank 1 and then bank 0
active and no switch pending, and once with a switch to bank 1 pending.

``empty_last`` gained a period in which each bank's list runs on past
twenty empty grants behind a one-byte burst, is written over with one that
ends at the last of them with a decoy in the next grant, and is then
written over with one that runs on again. The decoy's last flag is clear,
so that a last flag written to every grant but the addressed one clears
the end of the list. Both new periods draw from seeds of their own, so the
earlier periods of both cases keep their data. No other case file
changed.

3 Faults made by hand
=====================

Each grant record fault was made in both banks on a copy of the RTL
outside the repository, and the cases were run from a start of zeros and
from a start of ones (``+verilator+rand+reset+0`` and ``+1``, with the
bench built with ``--x-initial unique``). Sign-off's mutant runs start
from ones. The following table gives the outcome on the new
``empty_last`` alone and on the whole run of the map cases.

=============================================== ============ ============ ==============
Fault                                           empty_last   empty_last   map cases run
                                                zeros        ones         zeros, ones
=============================================== ============ ============ ==============
Last flag written to all other grants, bank 0   FAIL         FAIL         FAIL, FAIL
(mutant 90)
Last flag written to all other grants, bank 1   FAIL         FAIL         FAIL, FAIL
Last flag never written, bank 0                 FAIL         FAIL         FAIL, FAIL
Last flag never written, bank 1 (mutant 98)     FAIL         FAIL         FAIL, FAIL
Empty flag written to all other grants, bank 0  FAIL         FAIL         FAIL, FAIL
Empty flag written to all other grants, bank 1  FAIL         FAIL         FAIL, FAIL
Empty flag never written, bank 0                FAIL         FAIL         FAIL, FAIL
Empty flag never written, bank 1                FAIL         FAIL         FAIL, FAIL
Start of switch set stuck at 1 (mutant 96)      pass         pass         FAIL, FAIL
None (the RTL as committed)                     pass         pass         pass, pass
=============================================== ============ ============ ==============

Mutant 96 failed in the first frame after the first rise of run with no
switch pending::

    ERROR at 343788.00 ns: port 3 codeword 11 word 0: desc 8130d703, expected 8348d701

The map cases also passed from three random starts (seeds 3, 7 and 11),
and ``empty_head`` with ``empty_last`` at a 10 ns period.

4 Result
========

The check ran as ``signoff run signoff/stompbox_fec.toml -j 4 --only
mutants`` in 256 s, and again in 239 s on commit a308de3 with the same
figures. The following table gives them before and after.

======== ================ ================ ==================================
Draw     Before           After            Survivors after
======== ================ ================ ==================================
all      29 of 30, 96.7 % 29 of 30, 96.7 % 5
control  13 of 20, 65 %   16 of 20, 80 %   99, 104, 106, 107
======== ================ ================ ==================================

Mutants 90, 96 and 98 are now caught by the map cases run. Bench and
coverage passed with the new runs, the sign-off's bench in 26 s and its
simulation time from 5.0 to 7.5 s. Line coverage rose from 98.7 % to
99.7 % and branch coverage from 98.6 % to 99.7 %.

5 Survivors
===========

No test was found for these five. Each was made by hand on a copy of the
RTL (104 in every lane) and passed every run from zeros and from ones.

* 106 inverts the held value of ``head_to_switch``, so it toggles in every
  cycle without a head start. The three head reads follow a head start in
  three cycles in a row, and a new head start loads the register again, so
  the two reads of word 1 and the resume index see the right value and
  the read of word 0 sees the inverted one. A word 0 goes into its own
  register whatever its set, so no output changes.
* 99, 104, 5 and 107 are the survivors 96, 100, 4 and 102 of the earlier
  record of surviving mutants, sections 3 to 5. 99 is masked by the stage
  3 flags and 104 by the start-up window. 5 and 107 stay open.

6 Not run
=========

Gate-level simulation and the whole sign-off were not run on the new
bench, because no netlist of this RTL was built. The four-state simulator
ran ``markers+registers`` through ``tb/run.sh`` and passed.
