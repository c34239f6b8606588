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
``build/handoff/manifest.tsv``. Layout, netlist, SPEF and constraints are
taken as the flow wrote them. The lane's abstract and timing views are
those of ``make views-lane``. The top's are written from its routed
database by ``scripts/handoff/top_views.tcl`` in the same way, one corner a
session, from a copy of the functional SDC without ``set_driving_cell``.
The netlist with supply pins is written from each routed database.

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
``LEVEL.spef``                 parasitics        slow, typ, fast  16.5, 35.5
``LEVEL_func.sdc``             constraints func  all              0.003, 0.008
``LEVEL_shift.sdc``            constraints shift all              0.003, 0.007
============================== ================= ================ ================

The manifest gives each file's view, corner, generating command, commit,
worktree state and MD5 sum, for example:

.. code-block:: text

   fec_lane/fec_lane.spef  parasitics  slow typ fast  make finish-lane (flow/finish.tcl,
       extract_parasitics with rcx_patterns.rules)  367443514c89...  clean  73231334bd37...

The flow extracts each level once with the platform's ``rcx_patterns.rules``,
which holds a single model (``DensityRate 1 0``). The level's one SPEF
therefore serves all three corners, and the timing views were written on
the same SPEF. Min and max RC parasitics are not produced by the flow, so
they are not handed off.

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
a result line fails each check.

5 Not checked
=============

The SPEF, the SDC copies and the netlist with supply pins are handed off
as written and are not read back. The GDS check compares the outline, pin
shapes and labels only. Antenna data in the abstracts is not checked. The
views are functional, so the scan inputs behind ``scan_en`` and the resets
have no timed path in them and no budget is checked for them, and no view
of mode ``shift`` is written. The budgets count from the latest register
clock arrival that each view gives, not from the mean arrival that the
constraints count from. At the top's slow corner they differ by 0.04 ns on
``clk_core`` (2.038 against 1.997 ns in the flow's tree report) and by
0.11 ns on ``clk_reg`` (0.388 against 0.498 ns), where the flow's report
also counts the clock port's driving cell. The monitor's enable-to-count race
in section 3 is open.
