.. =====================================================================
.. handoff.rst   hand-off views of both levels and their read-back
.. =====================================================================

==============
Hand-off views
==============

1 Views
=======

``make handoff`` collects the views of the routed lane and the routed top
into ``build/handoff/``, one folder a level, and writes
``build/handoff/manifest.tsv``. Layout, netlist, typical SPEF and
constraints are taken as the flow wrote them. The slow and fast SPEF are
copied from the level's sign-off run (section 7). The lane's abstract and
timing views are those of ``make views-lane``. The top's are written from
its routed database by ``scripts/handoff/top_views.tcl`` in the same way,
one corner a session, from a copy of the functional SDC without
``set_driving_cell``. The netlist with supply pins is written from each
routed database.

The run below was made on commit 3674435 with both levels rebuilt from
that commit, so the manifest records a clean worktree. The whole target took
18 s on 3 threads once the levels were routed. The following table lists
what it produced for each level (``LEVEL`` is ``fec_lane`` or
``stompbox_fec``).

============================== ================= ================ ================
File                           View              Corner           Lane, top (MB)
============================== ================= ================ ================
``LEVEL.gds``                  layout            all              16.3, 43.9
``LEVEL.lef``                  abstract          all              0.08, 0.18
``LEVEL_slow_1p08V_125C.lib``  timing            slow             0.71, 1.62
``LEVEL_typ_1p20V_25C.lib``    timing            typical          0.70, 1.62
``LEVEL_fast_1p32V_m40C.lib``  timing            fast             0.68, 1.63
``LEVEL.v``                    netlist           all              2.6, 3.7
``LEVEL_power.v``              netlist, supplies all              3.7, 5.0
``LEVEL_slow_1p08V_125C.spef`` parasitics        slow             12.8, 27.1
``LEVEL_typ_1p20V_25C.spef``   parasitics        typical          16.5, 41.4
``LEVEL_fast_1p32V_m40C.spef`` parasitics        fast             12.8, 27.1
``LEVEL_func.sdc``             constraints func  all              0.003, 0.008
``LEVEL_shift.sdc``            constraints shift all              0.003, 0.007
============================== ================= ================ ================

The SPEF sizes are those of release 1.1 (section 7). The manifest gives
each file's view, corner, generating command, source, commit, worktree
state and MD5 sum. The source is given for the SPEF only, for example:

.. code-block:: text

   fec_lane/fec_lane_slow_1p08V_125C.spef  parasitics  slow  signoff run signoff/fec_lane.toml
       (parasitics of the corner)  sign-off run build/signoff/fec_lane, final.def sha256
       0594207bc8ff...  24e09ee774c0...  clean  a47bf1d53e39...
   fec_lane/fec_lane_typ_1p20V_25C.spef  parasitics  typ  make finish-lane (flow/finish.tcl,
       extract_parasitics with rcx_patterns.rules)  flow extraction  24e09ee774c0...  clean
       73231334bd37...

The flow extracts each level once with the platform's ``rcx_patterns.rules``,
which holds a single model (``DensityRate 1 0``), so its SPEF stands for the
typical corner only. The timing views of all three corners are still
written on that SPEF.

The top's abstract carries ``VDD``, ``VSS`` and ``VDD_MON`` on TopMetal2
and obstructions on Metal1 to TopMetal2. The lane's carries ``VDD`` and
``VSS`` on TopMetal1 and obstructions on Metal1 to TopMetal1.

2 Read-back
===========

``make handoff-check`` reads each level's abstract and timing view into a
fresh OpenROAD session for each corner, and each GDS into KLayout. The
session checks the supply pins, each signal pin's edge and layer, and
obstructions on every layer that the level routes on, with none above its
top layer. It compares the pins of the abstract, the Liberty and the
netlist, and then times one instance of the block against the port budgets
of the specification (section 9.1 for the lane, the interface document for
the top). The outside delays count from a virtual clock whose latency is
the view's own ``max_clock_tree_path`` at zero slew, and the block's clocks
are propagated, because the timer counts a view's clock tree paths only on
a propagated clock. A budgeted port without a timed path fails. The GDS
check compares the cell box with the abstract's ``SIZE`` and looks for a
pin shape (datatype 2) and a label (datatype 25) inside each pin of the
abstract.

Every session passed. The GDS cell boxes are 729.12 by 1583.82 um and
2985.6 by 1866.06 um, equal to the abstracts, and all 219 lane pins and 624
top pins were found. The following table gives the worst port slack of
each budget group in ns.

================= ================ ====== ============== ======= ======= ====== ====== ====== ======
Level             Group            Budget Clock          Setup   Setup   Setup  Hold   Hold   Hold
                                                         slow    typ     fast   slow   typ    fast
================= ================ ====== ============== ======= ======= ====== ====== ====== ======
fec_lane          lane bus in      3.00   ``clk_core``   5.361   5.844   6.142  0.444  0.345  0.276
fec_lane          ``in_credit``    6.00   ``clk_core``   3.007   3.272   3.414  0.595  0.341  0.209
fec_lane          decoder out      4.80   ``clk_core``   4.153   4.443   4.602  0.483  0.268  0.153
fec_lane          ``dec_ready``    4.80   ``clk_core``   3.004   3.703   4.096  0.944  0.579  0.368
fec_lane          ``scan_out``     4.00   ``clk_core``   4.105   4.720   5.079  0.525  0.300  0.177
stompbox_fec      demapper in      4.00   ``clk_core``   2.256   3.509   4.242  0.683  0.417  0.258
stompbox_fec      ``dm_ready``     4.00   ``clk_core``   5.134   5.354   5.473  0.459  0.258  0.147
stompbox_fec      decoder out      4.50   ``clk_core``   4.537   4.778   4.906  0.366  0.202  0.121
stompbox_fec      ``decN_ready``   4.50   ``clk_core``   2.937   3.783   4.261  1.203  0.723  0.444
stompbox_fec      register in      10.00  ``clk_reg``    8.269   8.698   8.938  0.689  0.413  0.266
stompbox_fec      register out     10.00  ``clk_reg``    8.805   9.030   9.157  0.436  0.252  0.147
stompbox_fec      ``scan_out[4]``  8.00   ``clk_reg``    10.351  10.748  10.979 0.902  0.530  0.329
stompbox_fec      ``scan_out``     4.00   ``clk_core``   3.354   4.230   4.750  0.820  0.482  0.304
================= ================ ====== ============== ======= ======= ====== ====== ====== ======

The first read-back, on the top routed at commit 76d3e26, timed the
block's clocks as ideal. The timer then took the view's clock tree paths
out of every arc without adding them back, and the top's outputs showed
clock-to-output of 0.50 ns late and 1.67 ns early against the view's
2.47 ns table, with hold misses of up to 0.45 ns. With
propagated clocks the arcs equal the tables.

3 Process monitor views
=======================

``make monitor-views`` writes the monitor's Liberty views again from
``views/process_monitor_liberty.tcl`` into a scratch folder. All three are
identical to the committed files. The abstract ``views/process_monitor.lef``
has no generator in the repository and was checked as written. Its 19
signal pins all start at x = 0 on Metal3, on the west edge.

The check then simulates the behavioural model ``tb/models/process_monitor_model.sv``
through two measurements in the controller's order and charges every edge
of ``done`` and ``count`` to the last input edge before it. Each edge must
be covered by a Liberty arc of the same input with a matching sense. The
following table compares them.

============================= ========== ============================================
Model edge                    Times      Liberty arc
============================= ========== ============================================
``gate`` rise, ``count``      4516       ``gate`` to ``count``, non-unate
``gate`` fall, ``done`` rise  2          ``gate`` to ``done``, negative unate
``enable`` fall, ``done``     2          ``enable`` to ``done``, positive unate
``enable`` fall, ``count``    8          none
============================= ========== ============================================

The check fails on the last row at all three corners. The model clears
``count`` as soon as ``enable`` falls, and the Liberty has no arc from
``enable`` to ``count``. ``monitor_control`` captures ``count`` on the same
clock edge that lowers ``enable``, so the clear races the capture. The
functional SDC also takes hold off every path through ``count``, so the
race is not timed either way. The views and the RTL are left unchanged
here, because both are part of the signed-off design. The Liberty arcs
``gate`` to ``done`` falling and ``enable`` to ``done`` rising are never
taken by the model and only add pessimism. The arcs carry the output stage
only (0.42 ns intrinsic at the slow corner), while the model raises ``done`` 40 ns
after ``gate`` falls, as the generator states.

4 Checks seen to fail
=====================

Each check was run once on a deliberately wrong input. The following table
lists the inputs and what the checks printed.

=============================================== ===============================================================
Wrong input                                     Result
=============================================== ===============================================================
lane LEF, ``in_valid`` 50 um along its edge     GDS check: ``pin in_valid: no pin shape in the GDS at
                                                (185.26,0;185.46,1) on Metal4`` and no label, exit 2
lane LEF, ``dec_valid`` on the south edge       read-back: ``pin dec_valid ... is not on the north edge`` at
                                                all three corners, and the GDS check as above, exit 2
lane slow Liberty, ``dec_valid`` 6 ns later     read-back: ``FIGURE fec_lane_slow_decoder_out_setup_ns -1.829``
                                                and ``decoder_out misses its budget at slow``, exit 2
monitor LEF, ``done`` 5 um off the west edge    ``monitor pin done starts at x = 5, not on the west edge``
typical monitor Liberty with its area changed   ``process_monitor_typ_1p20V_25C.lib differs from what its
                                                generator writes``
monitor Liberty, ``enable`` to ``count`` added  every model edge has an arc, exit 0
=============================================== ===============================================================

The wrong abstracts and Liberty were given by ``CHECK_LEF`` and
``CHECK_LIBERTY``, the monitor's by ``MONITOR_LEF`` and ``MONITOR_LIBERTY``,
and the typical monitor Liberty was changed in the worktree only and then
restored. The moved pin along its own edge passes the read-back, which checks the
edge and layer only, and is caught by the GDS check. The wrong Liberty was
given to all three corners' sessions, so the typical and fast sessions also
failed on its library name. A missing file, a script error or a log without
a result line fails each check. The checks on the sign-off SPEF were seen
to fail as section 7 describes.

5 Not checked
=============

The SPEF, the SDC copies and the netlist with supply pins are handed off
as written and are not read back. The slow and fast SPEF are tied to the
layout by the checksum that their sign-off run recorded, and the typical
SPEF only by the order of the flow. The GDS check compares the outline, pin
shapes and labels only. Antenna data in the abstracts is not checked. The
views are functional, so the scan inputs behind ``scan_en`` and the resets
have no timed path in them and no budget is checked for them, and no view
of mode ``shift`` is written. The budgets count from the latest register
clock arrival that each view gives, not from the mean arrival that the
constraints count from. At the top's slow corner they differ by 0.04 ns on
``clk_core`` (2.038 against 1.997 ns in the flow's tree report) and by
0.11 ns on ``clk_reg`` (0.388 against 0.498 ns), where the flow's report
also counts the clock port's driving cell. The monitor's enable-to-count race
in section 3 is closed in section 6.

6 Monitor enable-to-count arc
=============================

The race of section 3 was closed in the views and the constraints, with
the RTL unchanged. The monitor's generator now writes a positive-unate arc
from ``enable`` to every ``count`` bit, with fall tables only, because a
falling ``enable`` drives ``count`` low and a rising one leaves it at 0. A
negative-unate arc would not cover the model's edge. The delay is a counter
clear followed by the monitor's existing output stage. The clear is taken
from the kit's ``sg13g2_dfrbp_1`` (``RESET_B`` to ``Q``, 0.38 ns at the slow
corner at its smallest slew and load, about 0.5 ns for each ns of input
slew). The kit's own clear scales by 0.64 and 0.43 at the typical and fast
corners, close to the 0.62 and 0.43 that the generator applies to every
arc. The following table gives the new arc at the smallest slew and load
(0.05 ns, 0.005 pF).

========== ============ ========== =================
Corner     Intrinsic    Arc delay  Fall transition
           (ns)         (ns)       (ns)
========== ============ ========== =================
slow       0.80         0.838      0.090
typical    0.50         0.520      0.056
fast       0.34         0.360      0.039
========== ============ ========== =================

The functional SDC now takes hold off the paths through ``done`` and off
those from ``gate`` through ``count``, which stay quasi-static long after
``gate`` falls. Hold from ``enable`` through ``count`` is timed. The shift
SDC has no exception on the monitor, because ``test_mode`` holds both
monitor inputs low, and it was left as it was.

Both levels were rebuilt from these files in a worktree at 3 threads
(``make finish-lane views-lane finish-top``, about 4 minutes for the top).
No commit between 999ef8e and 2f3598d changes the RTL, the flow stages or
the other constraints, so the layouts are those of commit 2f3598d. The
flow's final summary gave setup slack +1.957 ns and hold slack +0.019 ns,
where the worst hold is a removal check in the register bridge's reset
synchronizer. The new path was then reported on ``final.def`` with the
flow's ``final.spef``, one corner for each OpenROAD session, with
``find_timing_paths -path_delay min -through u_monitor/enable -through
u_monitor/count[*]``. The fast corner's worst path reads:

.. code-block:: text

   0.885 ^ u_monitor_control.enable_flop$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
   1.025 v u_monitor_control.enable_flop$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   1.179 v _14642_/Y (sg13g2_nor2_2)
   1.358 v load_slew1623/X (sg13g2_buf_2)
   1.801 v u_monitor/count[4] (process_monitor)
   2.199 v u_monitor_control.result_count[4]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
   0.865   data required time
   1.334   slack (MET)

The following table compares the committed views and SDC before and after
the change. The paths before were timed on the same routed top with the
earlier SDC or the earlier fast Liberty, which each leave no path.

=================================== ============================= ===========================
Check                               Before                        After
=================================== ============================= ===========================
``make monitor-views``              fails, ``enable fall ->       passes at all three
                                    count fall`` has no arc       corners, exit 0
Hold, ``enable`` to ``count``, slow not timed                     +3.349 ns (16 endpoints)
Hold, ``enable`` to ``count``, fast no path, earlier SDC or        +1.334 ns (16 endpoints)
                                    earlier Liberty
Setup, same path, slow (10 ns max)  not timed                     +5.427 ns
=================================== ============================= ===========================

The timing groups of sign-off were then run on the rebuilt top with
``signoff run signoff/stompbox_fec.toml --only timing``. It read the lane's
views without the lane's own verdict, which the ``levels`` check would
need and which was not run. The run printed:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 64 s
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  slack        48 of 48 items passed, 64 s
   PASS  corners      12 of 12 items passed, 64 s
   PASS  clocks       16 of 16 items passed, 146 s
   PASS  constrained  19 of 19 items passed, 146 s
   PASS  exceptions   3 of 3 items passed, 146 s
           note: not proved here, and so in need of the project's proof or
           assertion: the multicycle paths, or false paths inside one clock,
           at constraints/stompbox_fec_func.sdc:144, constraints/stompbox_fec_func.sdc:145
   PASS  sdc          23 of 23 items passed, 146 s
   figures: setup_slack_ns=1.7227 hold_slack_ns=0.061931

Each check was seen to fail once. ``make monitor-views`` with the earlier
slow Liberty as ``MONITOR_LIBERTY`` failed with ``model enable fall ->
count fall (8 times) has no arc``, exit 2. The path report failed with
``no hold path from u_monitor/enable through u_monitor/count`` on the
earlier SDC and on the earlier fast Liberty.

The following were not run or remain open. The two hold exceptions on the
monitor have no proof or assertion of their own, as the sign-off note
says. The clear delay rests on the views and not on the monitor's circuit.
The path report used the flow's single nominal extraction, while the
sign-off run applied its own minimum and maximum RC. Neither ``make
handoff`` nor ``make handoff-check`` was run again, and no whole sign-off
was run on the rebuilt levels.

The two hold exceptions through ``done`` and through ``gate`` to ``count``
lie inside ``clk_core`` as the timer sees them. ``done`` is taken through a
two-flop synchronizer, and the monitor's model in the testbench now fails a
run with an error whenever ``count`` changes while ``done`` and ``enable``
are high, which is when it is read. All eleven testbench runs pass with it.
A copy of the model that counts once more when ``done`` rises fails the
``monitor`` run::

    %Error: process_monitor_model.sv:63: Assertion failed in stompbox_fec_tb.dut.u_monitor: process monitor: count changed to 731 while done was high

7 Sign-off parasitics at the slow and fast corners
==================================================

The hand-off of release 1.1 gave each level one SPEF, the flow's
extraction, marked for all three corners. Sign-off times each level on its
own extraction, scaled to each corner, so the slow and fast parasitics
that the chip team received were not those on which the block was signed
off.

``make handoff`` now copies ``parasitics/slow_1p08V_125C.spef`` and
``parasitics/fast_1p32V_m40C.spef`` from the level's sign-off run folder,
given by ``SIGNOFF_DIR_fec_lane`` (default ``build/signoff/fec_lane``) and
``SIGNOFF_DIR_stompbox_fec`` (default ``build/signoff/stompbox_fec_eco``,
the ECO's configuration). The copy fails unless the folder, its
``report.json`` and the corner's SPEF exist, and unless the sha256 that the
report records under ``inputs`` for the level's ``final.def`` equals that
of the file as it stands. This is the check that ``make pulsewidth``
makes, and ``scripts/signoff_layout.tcl`` now holds it for both. It is
made again at every call of ``make handoff`` and ``make handoff-check``,
and a failed check removes the earlier copy. The manifest checks the sum
once more when it names the source of each SPEF. The typical SPEF stays
the flow's extraction. The run folders of the release clone also hold a
typical SPEF, but the lane's run folder of the main build does not, so
none is required.

The run was made on commit 24e09ee in a worktree on 2 threads, with the
lane's build, the lane's sign-off run and the ECO's database copied from
the main build. The ECO's run folder of the main build has no
``report.json``, so the copy failed there as it should (table below). The
passing run took the ECO's run folder of the release 1.1 clone, whose
report records the same ``build/eco/final.def`` (sha256 78f77983...). The
whole target took 15 s and printed, among others::

    handoff: build/handoff/fec_lane/fec_lane_slow_1p08V_125C.spef copied from
        build/signoff/fec_lane/parasitics/slow_1p08V_125C.spef (run on build/fec_lane/final.def,
        sha256 0594207bc8ff)

The following table compares the total wire capacitance of each hand-off
SPEF before and after the change. Each figure is the sum of the nets'
``*D_NET`` totals times the file's ``C_UNIT``, and the sign-off figures
equal the ``wire_capacitance`` figures of their runs.

============ ======= ===================== =====================
Level        Corner  Before (pF)           After (pF)
============ ======= ===================== =====================
``fec_lane`` slow    98.94, flow           107.44, sign-off
``fec_lane`` typ     98.94, flow           98.94, flow
``fec_lane`` fast    98.94, flow           84.42, sign-off
Top (ECO)    slow    326.02, flow          358.09, sign-off
Top (ECO)    typ     326.02, flow          326.02, flow
Top (ECO)    fast    326.02, flow          281.36, sign-off
============ ======= ===================== =====================

The slow and fast files of one run differ only in their ``C_UNIT`` line
(1.12 PF against 0.88 PF), so the resistances are equal at both corners.
Sign-off's typical figure is 95.93 pF for the lane and 319.72 pF for the
top, and the flow's typical SPEF reads 3.1% and 2.0% more.

``make handoff-check`` does not read the SPEF and was left as it was. Run
again on the new hand-off folder, it gave the result of release 1.1: the
lane's views and both GDS checks pass, and the top's views fail the output
hold of ``demapper_ready`` and ``decoder_out`` at every corner (-0.067 and
-0.285 ns at the slow corner). ``make pulsewidth`` on the ECO's database
with the release clone's run folder still gives -23.7 ps slow and -9.7 ps
fast.

Each new check was seen to fail once. The run folders were given by
``SIGNOFF_DIR_fec_lane`` and ``SIGNOFF_DIR_stompbox_fec``. Each
``final.def`` was changed by one appended comment line in the worktree's
own copy of the build folder and restored afterwards, after which ``make
handoff`` passed again. The following table lists the inputs and what was
printed. ``make`` exited with 2 wherever it ran.

=============================================== ===============================================================
Wrong input                                     Result
=============================================== ===============================================================
lane run folder that does not exist             ``handoff: no sign-off run folder build/signoff/no_such_run``
ECO run folder of the main build, no report     ``handoff: the sign-off run in build/signoff/stompbox_fec_eco
                                                has no report.json``
folder with the lane run's report only          ``handoff: the sign-off run in build/scratch_run wrote no
                                                slow_1p08V_125C.spef``
lane ``final.def`` with a line appended         ``handoff: the sign-off run in build/signoff/fec_lane read
                                                another build/fec_lane/final.def (sha256 0594207b..., now
                                                a9c9ce2c...): run sign-off on this layout first``
ECO ``final.def`` with a line appended          the same for ``build/eco/final.def`` (now 459321ca...), and
                                                the pulse width script printed it after ``FAIL``, exit 1
release 1.0.1 top's run folder for the ECO      ``handoff: the sign-off run in .../stompbox_fec did not read
                                                build/eco/final.def``
manifest alone, main build's ECO run folder     ``manifest: .../stompbox_fec_fast_1p32V_m40C.spef: the
                                                sign-off run in build/signoff/stompbox_fec_eco has no
                                                report.json``, exit 1
=============================================== ===============================================================

The following remains unchecked. The timing views of every corner are
still written on the flow's extraction, not on sign-off's. No hand-off
SPEF is read into a timer by ``make handoff-check``. The report's key is
the path that the sign-off configuration names (``build/eco/final.def``),
so a level folder given under another path fails with "did not read" even
when its content is the same. A hand-off folder written before this change
keeps its single ``LEVEL.spef``, which the manifest no longer lists, so
``build/handoff/`` should be emptied first.

8 Read-back of release 1.1.1
============================

The release 1.1.1 clone (commit b3c160c) ran ``make handoff handoff-check
monitor-views`` after its ``make signoff``, with each level's slow and fast
SPEF copied from that run's sign-off folders (``build/signoff/fec_lane``
and ``build/signoff/stompbox_fec_eco``), and the target exited 0 in about
a minute. The top's views are written from the ECO's database, whose
counters are now tapped onto the register block's mean arrival, and the
read-back passed every group at every corner of both levels. The following
table gives the two output groups that failed on release 1.1, as hold
margins in ns.

======================== ============= ============= =============
Output group             Slow          Typical       Fast
======================== ============= ============= =============
``demapper_ready``, 1.1  -0.067        -0.077        -0.057
``demapper_ready``       +0.471        +0.266        +0.152
Decoder outputs, 1.1     -0.285        -0.211        -0.129
Decoder outputs          +0.262        +0.142        +0.087
======================== ============= ============= =============

The read-back script was not changed. The typical SPEF of both levels is
still the flow's extraction, and the timing views of every corner are
still written on it.

9 Read-back of release 1.2
==========================

The release 1.2 clone (commit 1c4b06a) ran ``make handoff handoff-check
monitor-views`` after its ``make signoff``, with the top's views written
from its own routed database and each level's slow and fast SPEF copied
from that run's sign-off folders (``build/signoff/fec_lane`` and
``build/signoff/stompbox_fec``). The target exited 0, and the read-back
passed every group at every corner of both levels. The output hold of
``demapper_ready`` is +1.128, +0.660 and +0.416 ns and that of the decoder
outputs +0.458, +0.253 and +0.146 ns at the slow, typical and fast
corners.
