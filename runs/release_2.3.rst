.. =====================================================================
.. release_2.3.rst   release 2.3: input back-pressure bit in metal
.. =====================================================================

==========================
Release 2.3
==========================

Release 2.3 is release 2.2's routed top changed in metal alone
(specification, section 15): ``STATUS`` bit 5 records input back-pressure,
built from 17 spare cells of band groups 08 and 00, and ``ID`` reads
0x5BFEC002 from revision bits 0 and 1 moved to the other cells of their
pairs. Every cell of release 2.2's top keeps its master and place, fill
included. The lane is release 2.2's. It comes from commit 1dab6c2, tagged
``v2.3``. A clean clone of that commit in a folder beside the project, with
an empty build folder, ran ``make signoff`` on 2026-12-24 from 08:39 to
09:21 UTC, which built the lane and signed it off, rebuilt release 2.2's top
and checked it against the released layout, made the patched copy, the ECO
netlist and the change in metal, signed off the changed top, split its
power by group and ran the own checks of ``make eco-checks``. It then ran
``make handoff handoff-check monitor-views``. The commits after the tag
add records, documents and the pending list only, and change no file that
the release's build reads.

The full commit id of release 2.3 is ``1dab6c20521876a1bceb65749ebab5876c69deec``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v2.3`` on it.

1 Sign-off
==========

The two verdict lines read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec_eco: 32 passed; not applicable: rebuilt, faults

and the figure lines::

    figures: bench_coded_mbps=2000 bench_coded_bits_per_cycle=16 bench_cycles=25314
      synth_cells=7838 die_area_um2=1.1548e+06 core_area_um2=5.9091e+05
      cell_area_um2=2.7308e+05 wire_length_um=7.0906e+05 power_mw=8.4434 period_ns=8
      setup_slack_ns=0.56972 hold_slack_ns=0.12721 timed_endpoints=13098 exceptions=6
      excepted_endpoints=8 max_delays_ns=8

    figures: bench_coded_mbps=2000 bench_coded_bits_per_cycle=16 bench_cycles=25337
      synth_cells=18185 die_area_um2=5.5713e+06 core_area_um2=5.5345e+06
      cell_area_um2=3.8574e+05 wire_length_um=1.7266e+06 power_mw=57.567 period_ns=8
      setup_slack_ns=0.75045 hold_slack_ns=0.050934 timed_endpoints=17749 exceptions=26
      excepted_endpoints=386 max_delays_ns=18

The changed top's ``[frozen]`` table, started at release 2.2's
``final.def`` and keeping ``base_layers``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` with no ``except``, reads 0 changes on each::

    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35

The run's ``levels`` check reads the lane's run of the same build, on the
same lane GDS as release 2.2's. The netlists, DEFs and views of the run are
identical, byte for byte, to those of the project's own build of the same
commit, on which the sign-off record (``runs/signoff.csv``) was renewed.

The following table gives both releases from the sign-off of each release
run, at each mode and corner, and the project's own checks of the same
runs. The 2.2 column is that of ``runs/release_2.2.rst``.

=============================================== ================ ================
Figure (ns unless given)                        Release 2.2      Release 2.3
=============================================== ================ ================
Lane setup / hold, every mode and corner        as 2.3           +0.570 / +0.127
                                                                 (the same lane)
Top setup, func, slow / typical / fast          +0.751 / +1.708  +0.750 / +1.708
                                                / +2.244         / +2.244
Top setup, shift, slow / typical / fast         +8.540 / +9.125  +8.540 / +9.125
                                                / +9.449         / +9.449
Top hold, func, slow / typical / fast           +0.234 / +0.122  +0.234 / +0.122
                                                / +0.051         / +0.051
Top hold, shift, slow / typical / fast          +0.234 / +0.122  +0.234 / +0.122
                                                / +0.051         / +0.051
Flat setup / hold, top, worst                   +0.569 / +0.065  +0.569 / +0.065
Flat setup / hold, lane, worst                  +0.569 / +0.127  +0.569 / +0.127
Smallest lane budget share, top / lane          +0.051 / +0.129  +0.022 / +0.129
Top ``clk_core`` insertion, slow (sign-off)     2.4634           2.4635
Top ``clk_core`` skew (sign-off)                0.18126          0.18133
Top port register skew (sign-off)               0.0924           0.0925
Top register skew, slow / fast (clock report)   0.169 / 0.070    0.169 / 0.070
Lane exchange registers from lanes' mean        0.080 slow,      0.080 slow,
                                                0.055 fast       0.055 fast
Unshared clock path, 20 worst band paths,       0.907            0.906
sign-off's slow SPEF
Unshared clock path, flow's extraction          0.832            0.832
Clock cells and area (um2)                      700, 8,706       700, 8,706
Lane power (mW)                                 8.443            8.443
Top power (mW)                                  57.578           57.567
Top less its lanes (mW)                         23.805           23.794
Clock network with register clock pins (mW)     16.863           16.863
Registers without clock pins (mW)               3.998            3.987
Combinational logic (mW)                        2.462            2.461
Map memories, monitor (mW)                      0.002, 0.480     0.002, 0.480
Lanes, four (mW)                                33.773           33.773
Lane drop, ``VDD`` / ``VSS``                    0.039 / 0.060 %  0.039 / 0.060 %
Top drop, ``VDD`` / ``VSS`` / ``VDD_MON``       0.177 / 0.104 /  0.176 / 0.104 /
                                                0.014 %          0.014 %
Wire length, top (um, sign-off)                 1,723,726        1,726,615
Cell area placed, top (um2, sign-off)           385,743          385,743
Global route overflow, band (edges, tracks)     82, 97           2.2's wires kept
Global route comparison, report entries         109              102
Overflowing edges within 20 um of a group       0                0
Top chains (``clk_core``, ``clk_reg``)          799, 799, 799,   as 2.2, shifted
                                                798; 133         on the changed
                                                                 netlist
DRC violations, lane / top (sign-off)           0 / 0            0 / 0
Router violations, top                          0                0
Top lines, branches (%)                         98.8, 98.7       98.8, 98.7
Top mutants, all and control                    29/30, 17/20     29/30, 17/20
=============================================== ================ ================

The top's worst setup path is still the decoder ready input of lane 2,
``dec2_ready`` to ``u_lane2``'s ``dec_ready`` pin (+0.750 ns at the slow corner, 2.2: +0.751 ns). The worst hold path is still the demapper input
``dm_llr[44]`` to ``u_input.skid_data[44]`` at the fast corner
(+0.051 ns). The skew is 0.07 ps above release 2.2's (0.18133 against 0.18126 ns),
equal at the 0.181 ns of the target: the clock tree is unchanged, and the
change's wires add a little coupling to the band tree (section 3).

2 The change
============

2.1 Start and netlist
---------------------

The build rebuilt release 2.2's top at the release's thread counts, and
``make eco-start`` found its ``final.def`` equal to the literal of the
make include, the SHA-256 that release 2.2's hand-off manifest gives::

    pass  build/stompbox_fec/final.def is release 2.2's top (sha256 10c11e99ad944d435b1e4e955fa80932489c71875f228a8c17f2140cf0f0b3f0)

On a copy with the first placed component moved by one site (480 nm) the
check fails, as ``make eco-start-moved`` requires::

    FAIL  build/input_backpressure/start_moved/final.def has sha256 e81668622a702698166f93ecacda10771f9c7dd8e72a7d7590f0873b80124dd8, release 2.2's top has 10c11e99ad944d435b1e4e955fa80932489c71875f228a8c17f2140cf0f0b3f0
    pass  the start check fails on a layout with one component moved

``eco/input_backpressure/eco_netlist.py`` applies the change to a copy of
release 2.2's synthesized netlist: 17 cells named as the spares that
implement them, 20 new nets, the D input of
``u_registers.register_read_data[5]`` moved to the new read term, and the
two revision bits moved. The equivalence step proves it equal to the
patched RTL with both clocks, scan and test mode held off, and finds the
copy with one NAND2 of the change mapped to a NOR2 not equivalent::

    Verdict: EQUIVALENT (exit 0): the checker accepted its certificate
    Verdict: NOT-EQUIVALENT (exit 1)
    pass  the equivalence step fails on a netlist with one gate changed

Sign-off's ``equiv`` compares the changed top's netlist with that ECO
netlist, and ``rtl`` with the patched RTL; both pass.

2.2 Spare cells
---------------

The ECO stage found the band group nearest the input buffer's cells (group
08, its centre 82 um from theirs) and the group nearest the register unit's
cells that the change reads and feeds (group 00), and checked every spare
free before use. The following table gives the cells used and their
functions, as the spare view marks them.

===================== ============ =======================================================
Cell                  Master       Function
===================== ============ =======================================================
``spare_g08_flop0``   sdfrbpq_1    ``STATUS`` bit 5 register, reset by the core reset
``spare_g08_inv0..3`` inv_1        two inverter pairs on ``dm_valid``, for hold
``spare_g08_nand0``   nand2_1      set term, not (``dm_valid`` and ``skid_valid``)
``spare_g08_nand1``   nand2_1      hold term, not (bit 5 and no clearing write)
``spare_g08_nand2``   nand2_1      next state of bit 5
``spare_g08_buf0``    buf_4        bit 5 driven east to the read path
``spare_g00_nand0``   nand2_1      not (``STATUS`` address and write data bit 5)
``spare_g00_nor0``    nor2_1       clearing write of bit 5
``spare_g00_inv2``    inv_1        no clearing write
``spare_g00_buf0``    buf_4        no clearing write, driven west to bit 5
``spare_g00_nand1``   nand2_1      read term, not (``STATUS`` address and bit 5)
``spare_g00_inv0``    inv_1        read term
``spare_g00_aoi0``    a21oi_1      read data bit 5, inverted, with the old next state
``spare_g00_inv1``    inv_1        read data bit 5 next state
===================== ============ =======================================================

The following table gives what is left in each group that the change
used; the other 14 groups keep all 19 cells besides their tie cells.

======= ==== ==== =========================================================
Group   Used Left Left by kind
======= ==== ==== =========================================================
08      9    10   AOI21 2, MUX2 2, NAND2 1, NOR2 4, XOR2 1
00      8    11   AOI21 1, flop 1, inverter 1, MUX2 2, NAND2 2, NOR2 3, XOR2 1
======= ==== ==== =========================================================

Group 08's tie-high cell lost its one load, the flop's reset, and stays in
place with its net.

2.3 Moved pins
--------------

Apart from spare and tie cells, one input pin of an existing cell changed
net: the D input of ``u_registers.register_read_data[5]``, from ``_08921_``
(its old next state, now an input of ``spare_g00_aoi0``) to
``eco_read_data5``, driven by ``spare_g00_inv1``. The following list gives
every pin that changed net, with its old and new net, from the stage's
record (``reports/changes.rpt``).

::

    spare_g08_inv0 Y spare open -> eco_backpressure_offered1
    spare_g08_inv0 A spare spare_g08_low3 -> net3862
    spare_g08_inv1 Y spare open -> eco_backpressure_offered2
    spare_g08_inv1 A spare spare_g08_low3 -> eco_backpressure_offered1
    spare_g08_inv2 Y spare open -> eco_backpressure_offered3
    spare_g08_inv2 A spare spare_g08_low3 -> eco_backpressure_offered2
    spare_g08_inv3 Y spare open -> eco_backpressure_offered4
    spare_g08_inv3 A spare spare_g08_low3 -> eco_backpressure_offered3
    spare_g08_nand0 Y spare open -> eco_backpressure_set_n
    spare_g08_nand1 Y spare open -> eco_backpressure_hold_n
    spare_g08_nand2 Y spare open -> eco_backpressure_next
    spare_g08_buf0 X spare open -> eco_backpressure_east
    spare_g08_nand0 A spare spare_g08_low1 -> eco_backpressure_offered4
    spare_g08_nand0 B spare spare_g08_low1 -> u_input.skid_valid
    spare_g08_nand1 A spare spare_g08_low1 -> scan_link_2_415
    spare_g08_nand2 A spare spare_g08_low1 -> eco_backpressure_set_n
    spare_g08_nand2 B spare spare_g08_low1 -> eco_backpressure_hold_n
    spare_g08_buf0 A spare spare_g08_low1 -> scan_link_2_415
    spare_g08_flop0 D spare spare_g08_low0 -> eco_backpressure_next
    spare_g08_flop0 RESET_B spare spare_g08_high0 -> net3251
    spare_g00_nand0 Y spare open -> eco_backpressure_write_n
    spare_g00_nor0 Y spare open -> eco_backpressure_clear
    spare_g00_inv2 Y spare open -> eco_backpressure_clear_n
    spare_g00_buf0 X spare open -> eco_backpressure_west
    spare_g00_nand0 A spare spare_g00_low1 -> _00202_
    spare_g00_nand0 B spare spare_g00_low1 -> u_bridge.access_wdata\[5\]
    spare_g00_nor0 A spare spare_g00_low2 -> net1572
    spare_g00_nor0 B spare spare_g00_low2 -> eco_backpressure_write_n
    spare_g00_inv2 A spare spare_g00_low3 -> eco_backpressure_clear
    spare_g00_buf0 A spare spare_g00_low1 -> eco_backpressure_clear_n
    spare_g08_nand1 B spare spare_g08_low1 -> eco_backpressure_west
    spare_g00_nand1 Y spare open -> eco_backpressure_read_n
    spare_g00_inv0 Y spare open -> eco_backpressure_read
    spare_g00_aoi0 Y spare open -> eco_read_data5_n
    spare_g00_inv1 Y spare open -> eco_read_data5
    spare_g00_nand1 A spare spare_g00_low1 -> _00202_
    spare_g00_nand1 B spare spare_g00_low1 -> eco_backpressure_east
    spare_g00_inv0 A spare spare_g00_low3 -> eco_backpressure_read_n
    spare_g00_aoi0 A1 spare spare_g00_low3 -> eco_backpressure_read
    spare_g00_aoi0 A2 spare spare_g00_low3 -> _00231_
    spare_g00_aoi0 B1 spare spare_g00_low4 -> _08921_
    spare_g00_inv1 A spare spare_g00_low3 -> eco_read_data5_n
    u_registers.register_read_data\[5\]$_DFFE_PP0P_ D existing input _08921_ -> eco_read_data5
    u_registers.u_revision.u_bit0_low L_LO revision tie _14980_ -> _08836_
    u_registers.u_revision.u_bit0_high L_HI revision tie _08836_ -> _14980_
    u_registers.u_revision.u_bit1_high L_HI revision tie _14973_ -> _08858_
    u_registers.u_revision.u_bit1_low L_LO revision tie _08858_ -> _14973_

The existing nets that the change reads are taken at the leaf of their
buffer trees nearest the group: ``dm_valid`` from its port buffer
(``net3862``), ``skid_valid`` from its flop, the core reset from
``net3251`` (the skid flop's own leaf drives 8 inputs already, and a ninth
failed sign-off's fanout limit in a trial), the ``STATUS`` address decode
``_00202_``, the write decode ``net1572`` (``_00252_`` behind a fanout
buffer), the read data register's load ``_00231_`` and write data bit 5 from
its bridge flop.

3 Layout runs
=============

Each run below is the ECO stage on release 2.2's routed top, from the
same start, judged by the sign-off command's timing groups and the global
route comparison of ``make eco-route-demand``. Slack is sign-off's where
the row says so, else the flow's extraction at the end of the stage.

=========== ================== ======== ======= ========= ==================================================
Run         Stage reached      Setup    Hold    Overflow  Outcome
=========== ================== ======== ======= ========= ==================================================
g10         sign-off timing    +0.751   +0.018  -         Read term at group 10, ``dm_valid`` straight into
                                                          the set gate: hold missed the +0.050 target on
                                                          ``dm_valid`` to the spare flop.
1 pair      flow               +0.803   +0.053  -         One inverter pair on ``dm_valid``: the new path's
                                                          flow hold +0.055 ns at the fast corner, too near
                                                          the target. Not kept.
2 pairs     sign-off timing    +0.751   +0.051  -         Two pairs (new path +0.090 ns by the flow). The
                                                          flop's reset on the skid flop's leaf made it drive
                                                          9 inputs: ``electrical`` failed the fanout of 8.
reset       sign-off timing    +0.751   +0.051  81        Reset from the nearest leaf with room. The global
                                                          route comparison left one overflowing edge on
                                                          group 10, among the change's register-side nets.
g00         sign-off, whole    +0.750   +0.051  97        Register side at group 00, nearest the unit's cells
                                                          that it reads: no edge within 20 um of a group.
                                                          SIGNOFF PASS, but skew 0.18576 ns: ``_08921_`` on
                                                          Metal3 coupled 2.8 fF to the read registers' leaf.
layers      sign-off, whole    +0.750   +0.051  102       ``_08921_`` and ``eco_read_data5`` on Metal4 and
                                                          Metal5, the long nets on Metal3 and Metal4: skew
                                                          0.18133 ns. Released.
=========== ================== ======== ======= ========= ==================================================

A global route on a routed database routes only nets without wires, so the
ECO stage's own incremental route sees the 37 touched nets alone and stores
no congestion of its own; the database keeps release 2.2's 78 markers. The
comparison therefore takes a scratch copy of release 2.2's routed top, removes
its signal wires, routes it globally with the flow's adjustments and rounds,
and then makes the change in an incremental route on top of that. On the
release build::

    control: FIGURE overflow_edges_before 109
    control: FIGURE overflow_edges_control 109
    change: [INFO GRT-9010] 109 gcell edges exceed the adjusted capacity by 124 tracks; all have free tracks.
    change: FIGURE overflow_edges_change 102
    FIGURE overflow_edges_near_spares 0

The control session routes the release 2.2 nets that the change touches
again unchanged and stays at 109 entries (117 edges, 136 tracks); the
change's session ends at 102 entries (109 edges, 124 tracks), because its
new overflow makes the router move the nets round it. The figure is not
release 2.2's 82, which the flow's global route stage counted before
detailed routing with repair, so the target is read as no edge added by
the change, and it holds. None of the entries lies within 20 um of a group.

The changed top's clock tree is release 2.2's, cell for cell and wire for
wire (``clock_tree`` in ``[frozen]``). Its sign-off skew rose by 0.07 ps:
the new wires add coupling to some band clock nets. Before the layer
settings, the old next state of read data bit 5 on Metal3 beside the read
data registers' leaf, the band's latest, raised the skew to 0.18576 ns, and
the two long nets on Metal5 beside the band tree's western branch left it
0.4 ps over release 2.2's.

4 Paths before and after
========================

The following table gives the worst slack of each class on sign-off's
parasitics and the top's views (``make eco-classes`` with release 2.2's
sign-off run as ``ECO_BEFORE_SIGNOFF``), in ns, in functional mode. The
demapper input class holds the 137 endpoints that ``dm_*`` reaches in the
input buffer; the new classes are the paths through the set term, the
westward clear net, the hold term and the eastward bit 5 net. Shift mode
gives the same hold figures.

=================================== ======= ======= ======= ======= ======= ======= ======= =======
Class                               2.2                             2.3
----------------------------------- ------------------------------- -------------------------------
\                                   setup   hold    setup   hold    setup   hold    setup   hold
                                    slow    slow    fast    fast    slow    slow    fast    fast
=================================== ======= ======= ======= ======= ======= ======= ======= =======
Demapper input (137 endpoints)      +1.109  +0.227  +2.673  +0.049  +1.102  +0.227  +2.670  +0.049
``STATUS`` read data bit 5 D        +3.698  +0.706  +6.197  +0.268  +2.907  +1.382  +5.937  +0.479
Set term to the spare flop          -       -       -       -       +2.703  +0.285  +3.297  +0.091
Clearing write to the spare flop    -       -       -       -       +3.656  +1.746  +6.174  +0.624
Hold term to the spare flop         -       -       -       -       +3.656  +0.713  +6.174  +0.258
Bit 5 east to the read data         -       -       -       -       +5.668  +1.429  +6.909  +0.536
=================================== ======= ======= ======= ======= ======= ======= ======= =======

This script reads the top's netlist with the lanes' views and times the
demapper class's fast hold at +0.049 ns where sign-off gives the design's
worst hold as +0.051 ns on the same path; the two differ in the clock
reconvergence credit they take, and the table compares like with like.
The demapper class lost 0.007 ns of setup at the slow corner and nothing
of hold: ``dm_valid`` gained one inverter load at the input buffer.

5 Own checks and hand-off
=========================

The following table gives the own checks of ``make eco-checks`` on the
release build, from the same run.

====================== ============================================ =======
Check                  Result                                       Verdict
====================== ============================================ =======
``eco-start-moved``    start check fails on one component moved     pass
``eco-equivalence``    ECO netlist equal to the patched RTL         pass
``eco-equivalence-``   not equivalent with one gate changed         pass
``one-gate``
``eco-unit``           lint and four unit benches, the register     pass
                       unit's priority case among them
``eco-mutants``        14 caught, 0 survived of 14 mutations        pass
``fourstate``          patched copy: no control output unknown      pass
                       after reset
``stage3-masking``     k-induction, depth 8                         pass
``startup-window``     bounded proof, depth 34                      pass
``utilization``        band 0.5363, lane 0.3977                     lane
                                                                    listed
``halo``               0 cells, 0 foreign shapes                    pass
``eco-route-demand``   109 before, 102 with the change, control     done
                       109
``spare-congestion``   102 entries, none within 20 um of a group    pass
``scanshift-lane``     every lane chain, 3,028 flops                pass
``scanshift-top``      changed netlist: 25 chains, 15,440 flops,    pass
                       longest 799
``pulsewidth``         -23.8 ps slow, -9.9 ps fast on sign-off's    pass
                       parasitics
``flat-timing``, top   setup +0.569 ns, hold +0.065 ns, both modes  pass
                       at both corners, every share positive
``flat-timing``, lane  setup +0.569 ns, hold +0.127 ns              pass
``eco-classes``        the 2.3 columns of section 4                 done
``eco-clock-signoff``  unshared clock path 0.906 ns                 pass
``eco-power-split``    57.567 mW, as sign-off                       done
====================== ============================================ =======

The smallest lane budget share is now the top's share of ``scan_out``
hold at the fast corner, +0.022 ns (2.2: +0.051 ns), on lane 2. The data
arrival (1.485 ns) and the reference clock arrival (1.067 ns) are those of
release 2.2; the analysis takes a band register as the reference where it
took one of lane 3, which shares the lane clock branch with the launch,
so the 0.029 ns of reconvergence credit is no longer taken. The
``dec_*`` output hold share on lane 2 moves the same way, from +0.120 to
+0.091 ns.

``make signoff`` exited 2, on the listed lane utilization alone (the
start check's ``FAIL`` line belongs to ``eco-start-moved``, which passes).
``make handoff handoff-check monitor-views`` then exited 0 in the same
clone. The read-back passed at every corner of both levels, the changed
top's abstract and GDS agree, each spare view lists as many spare
instances as its level's final DEF (260 and 400), the top's view marks the
17 used cells with their functions and reads the revision byte 0x02, and
the manifest gives the changed top's SPEF the sign-off run that read its
``final.def`` (SHA-256 ``f7cd8b91...c02f``).

The picture ``doc/images/stompbox_fec_release_2_3.png`` shows the band
from x = 100 to 1,060 um with the touched nets' wires and the used cells
marked; its source is ``make eco-picture`` on this build.

6 Pending
=========

``signoff/pending`` holds these rows at the tag and after it:

* ``utilization_fec_lane``: 39.8 % (0.3977) against the specification's
  53 %, structural, as in releases 2.1 and 2.2.
* ``global_route_overflow_stompbox_fec``: release 2.2's 82 gcell edges over
  the adjusted capacity (97 tracks), none within 20 um of a spare group.
  Release 2.3 keeps those wires; in the global route comparison of section
  3 the change ends at 102 report entries against 109 before, none within
  20 um of a group. Detailed routing ends with 0 violations.

7 Not run
=========

The change was made and signed off at 8 threads only. No layout was built
at 7.0 ns, and the speed study's path classes were not timed on release
2.3. The kit's stricter antenna deck and chip-level checks were not run.
The patched RTL was not synthesized again: its netlist is release 2.2's
with the change at gate level, as section 2.1 gives. The top's flow clock
and path reports are on the flow's extraction, the rest on sign-off's.
No second metal change was tried on release 2.3's top.
