.. =====================================================================
.. release_2.4.rst   release 2.4: merged source, new base layers
.. =====================================================================

==========================
Release 2.4
==========================

Release 2.4 folds release 2.3's input back-pressure bit into the RTL, the
model, the testbench and the cases, and lays the top out again from a
fresh synthesis on new base layers (specification, section 16). ``ID``
reads 0x5BFEC003, the spare groups are fresh with none in use, and the
routed clock stage trims the clock tree's buffer sizes on extracted wires.
The lane is release 2.2's. It comes from commit bac3637, tagged ``v2.4``. A
clean clone of that commit in a folder beside the project, with an empty
build folder, ran ``make signoff`` on 2026-12-24 from 17:40 to 18:37 UTC,
which built and signed off the lane and the top, split the top's power by
group and ran the own checks. It then ran ``make handoff handoff-check
monitor-views``. The commits after the tag add records, documents, pictures
and the pending list only, and change no file that the release's build
reads.

The full commit id of release 2.4 is ``bac3637533cb3ccd25f097c009a67184ee697455``.
A clone holds branch main alone, and ``make release-tags`` creates the
tag ``v2.4`` on it.

1 Sign-off
==========

The two verdict lines read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults

and the top's figure line::

    figures: bench_coded_mbps=2000 bench_coded_bits_per_cycle=16 bench_cycles=25337
      synth_cells=18206 die_area_um2=5.5713e+06 core_area_um2=5.5345e+06
      cell_area_um2=3.8637e+05 wire_length_um=1.771e+06 power_mw=57.524 period_ns=8
      setup_slack_ns=0.72885 hold_slack_ns=0.07852 timed_endpoints=17755 exceptions=26
      excepted_endpoints=394 max_delays_ns=18

The top's ``record`` check passed against ``runs/signoff.csv``, renewed
before the tag from a sign-off run of the same layout in the project's own
build (timing, power with the lane's level, bench, size, placement,
routing and constraints groups). ``make signoff`` exited 2, on the lane's
utilization alone.

The following table gives both releases from the sign-off of each release
run, at each mode and corner, and the project's own checks of the same
runs. The 2.3 column is that of ``runs/release_2.3.rst``.

=============================================== ================ ================
Figure (ns unless given)                        Release 2.3      Release 2.4
=============================================== ================ ================
Lane setup / hold, every mode and corner        +0.570 / +0.127  +0.570 / +0.127
                                                                 (the same lane)
Top setup, func, slow / typical / fast          +0.750 / +1.708  +0.729 / +1.750
                                                / +2.244         / +2.284
Top setup, shift, slow / typical / fast         +8.540 / +9.125  +8.524 / +9.121
                                                / +9.449         / +9.448
Top hold, func, slow / typical / fast           +0.234 / +0.122  +0.279 / +0.154
                                                / +0.051         / +0.079
Top hold, shift, slow / typical / fast          +0.234 / +0.122  +0.279 / +0.154
                                                / +0.051         / +0.079
Flat setup / hold, top, worst                   +0.569 / +0.065  +0.568 / +0.078
Flat setup / hold, lane, worst                  +0.569 / +0.127  +0.569 / +0.127
Smallest lane budget share, top / lane          +0.022 / +0.129  -0.376 / +0.129
Top ``clk_core`` insertion, slow (sign-off)     2.4635           2.3993
Top ``clk_core`` skew (sign-off)                0.18133          0.10646
Top port register skew (sign-off)               0.0925           0.0573
Top register skew, slow / fast (clock report)   0.169 / 0.070    0.110 / 0.058
Lane exchange registers from lanes' mean        0.080 slow,      0.069 slow,
                                                0.055 fast       0.080 fast
Lane clock pin spread, slow / fast              0.008 / 0.007    0.012 / 0.007
Unshared clock path, 20 worst band paths,       0.906            0.961
sign-off's slow SPEF
Clock cells and area (um2)                      700, 8,706       686, 7,693
Lane power (mW)                                 8.443            8.439
Top power (mW)                                  57.567           57.524
Top less its lanes (mW)                         23.794           23.769
Clock network with register clock pins (mW)     16.863           16.738
Registers without clock pins (mW)               3.987            4.093
Combinational logic (mW)                        2.461            2.456
Map memories, monitor (mW)                      0.002, 0.480     0.002, 0.480
Lanes, four (mW)                                33.773           33.755
Lane drop, ``VDD`` / ``VSS``                    0.039 / 0.060 %  0.060 % worst
Top drop, ``VDD`` / ``VSS`` / ``VDD_MON``       0.176 / 0.104 /  0.178 / 0.116 /
                                                0.014 %          0.014 %
Band utilization (``make utilization``)         0.5363           0.5368
Wire length, top (um, sign-off)                 1,726,615        1,771,031
Cell area placed, top (um2, sign-off)           385,743          386,366
Global route overflow, band (edges, tracks)     2.2's wires      119, 144
                                                (2.2: 82, 97)
Overflowing edges within 20 um of a group       0                0
Top chains (``clk_core``, ``clk_reg``)          799, 799, 799,   799, 799, 799,
                                                798; 133         799; 133
DRC violations, lane / top (sign-off)           0 / 0            0 / 0
Router violations, top                          0                0
Top lines, branches (%)                         98.8, 98.7       98.8, 98.7
Top mutants, all and control                    29/30, 17/20     29/30, 17/20
=============================================== ================ ================

The top's worst setup path is the demapper input ``dm_valid`` to
``u_input.skid_data[28]`` (+0.729 ns at the slow corner), 0.021 ns under
release 2.3's ``dec2_ready`` path to lane 2 (+0.750 ns), whose slack in
release 2.4 is +0.78 ns or more. The worst hold path is the register port
input ``reg_wdata[31]`` to ``u_bridge.wdata_capture[31]`` at the fast
corner (+0.079 ns); release 2.3's ``dm_llr[44]`` path to the skid buffer
no longer binds. The lane's drop is given by its sign-off as its worst
rail only.

The flat timing's top share of the core reset's shift-mode path to lane 0
is -0.376 ns (release 2.3: +0.729 ns at its worst lane). In the fresh
layout ``rst_core_n`` reaches ``u_lane0`` through its port buffer and 12
buffers of the reset's repair tree, 2.26 ns at the slow corner, while lane
3 is reached through three cells in 1.09 ns. The flat path itself meets by
+23.58 ns. ``make flat-timing`` reports each share and fails only on flat
slack and missing groups, so it passed; the miss is listed in section 7.

2 Source
========

The RTL, model and bench patches of ``eco/input_backpressure`` were
applied to ``rtl/``, ``model/``, ``tb/`` and ``tests/cases`` with no fuzz,
in one commit for each part (a3f5cbc RTL, ef9efb3 model, adbb247 top bench
and cases, fc8feca unit benches), and the revision byte set to 0x03 with
bits 0 and 1 on their tie-high cells. The model regenerates the committed
cases unchanged.

The bench and the cases were compared with release 2.3's patched copy
(``make eco-source`` on main before the merge, kept as the reference) by
``diff -r`` of ``tb/`` and ``tests/``. Six files differ and none stands on
one side only. Every one of the 8 differing lines is the ``ID`` value,
0x5BFEC002 against 0x5BFEC003:

======================================================= ===== ==============================
File                                                    Lines Change
======================================================= ===== ==============================
``tb/fourstate/stompbox_fec_fourstate_tb.sv``           1     ``ID_VALUE``
``tb/unit/input_backpressure_tb.sv``                    1     ``ID_VALUE``
``tb/unit/register_bridge_tb.sv``                       2     ``check_register(ID, ...)``
``tb/unit/stall_counters_tb.sv``                        1     expected ``ID``
``tests/cases/registers/script.hex``                    2     ``ID`` read data
``tests/cases/resets/script.hex``                       1     ``ID`` read data
======================================================= ===== ==============================

The 14 mutations of the new logic run on copies of the merged sources
(``make backpressure-mutants``, ``scripts/mutations/input_backpressure``).
Mutation 10, "revision left at 0x01" in release 2.3, did not apply to
release 2.4's tie wiring and is written again as "revision left at 0x02"
(bit 0 back on its low cell). The count stays 14, and every one is caught:


====================================================== ============ ============ ===========================================
Mutation                                               Unit bench   Top runs     Outcome
====================================================== ============ ============ ===========================================
Set term removed                                       FAIL         FAIL         unit bench, decoder_stall, ready_drops
Skid entry replaced by the inverse of dm_ready         pass         FAIL         resets
Clear term removed                                     FAIL         FAIL         unit bench, decoder_stall, ready_drops
Priority reversed, a clear wins over a set             FAIL         pass         unit bench
Read term removed                                      FAIL         FAIL         unit bench, decoder_stall, ready_drops
Reset left tied off                                    FAIL         FAIL         unit bench, decoder_stall
Cleared by the clk_reg reset                           pass         FAIL         decoder_stall
Set by the full skid entry without an offered word     FAIL         pass         unit bench
Cleared by any write to STATUS                         FAIL         FAIL         unit bench, decoder_stall, ready_drops
Revision left at 0x02 (rewritten)                      FAIL         FAIL         unit bench, registers, resets
Skid flag taken from the output entry                  pass         FAIL         workload, registers
Bit cleared in every cycle without back-pressure       FAIL         FAIL         unit bench, decoder_stall, ready_drops
Cleared by bit 2 of the write data                     FAIL         FAIL         unit bench, decoder_stall, ready_drops
Set only in the first cycle of back-pressure           FAIL         FAIL         unit bench, ready_drops
====================================================== ============ ============ ===========================================

The release run gave ``14 caught, 0 survived of 14 mutations in 471 s``.
The runner fails on a survivor, on a patch that does not apply and when
the unmutated copy fails, and was seen to do each on a no-op mutation,
release 2.3's mutation 10 and a copy with the revision at 0x02.

The merged RTL is synthesized with ``revision_code`` as a black box
(``tools/synth_boxed.tcl``), and the equivalence step proves the netlist
equal to the merged RTL and to release 2.3's patched RTL (commit 1dab6c2
with ``eco/input_backpressure/rtl.patch``), both EQUIVALENT with 12 boxes
compared at their pins (``make merge-equivalence``, 47 s in CI). On a copy
whose set term is an OR in place of an AND the netlist still matches the
copy, and the proof against release 2.3 ends NOT-EQUIVALENT (exit 1) at
``reg_rdata[5]``, pointing at ``input_backpressure_seen`` (``make
merge-equivalence-one-gate``, 132 s in CI). The same proof without the box
differs at ``reg_rdata[0]`` alone, the revision. Both targets passed in
the release run and are CI steps. The sign-off's ``equiv`` and ``rtl``
checks pass on the top's fresh netlist against the merged RTL.

3 Top clock
===========

The top's ``clk_core`` skew had missed the 0.15 ns of specification 13.3
since release 2.2. The first build of release 2.4's netlist with release
2.2's clock stage showed both causes again (run ``base`` below): the gated
group of bank interface 0 ended 0.056 ns before the ungated registers on
the routed layout, under half a delay cell of 0.132 ns, and the band's
ungated registers spread by about 0.13 ns. The band tree's eight main
branches ended from 2.290 to 2.386 ns at the slow corner: the west half,
which hangs on the longest wires from the trunk's tap at x = 1,843 um (about 1,400 um on each of its first two levels),
arrived 0.05 ns later at its third level than the east half and another
0.04 ns below it.

The routed clock stage now trims the tree builder's buffer sizes on each
round's extraction (``flow/top/clock_trim.tcl``, specification 16.2), and
the gate tap stops four trunk stages ahead. Each run below is the whole
top flow of release 2.4's netlist with the sign-off command's timing,
clocks and power groups on its layout; power is the top's without the
lanes, and the clock report's skew is on the flow's extraction.

========== ================================ ======= ======= ======= ======= ======== =======================================
Run        Clock stage                      Setup   Hold    Skew,   Skew,   Power    Decision
                                                    (fast)  sign-   clock   (mW)
                                                            off     report
========== ================================ ======= ======= ======= ======= ======== =======================================
base       release 2.2's                    +0.367  +0.059  0.185   0.164   23.968   Both causes stand. Setup misses on the
                                                                                     bank interface gate's enable.
trim       trim to the window's middle,     +0.425  +0.079  0.129   0.086   23.997   Skew met; the tap stood five stages
           tap five stages ahead                                                     ahead, and setup and power missed.
small      trim to the smallest size in     +0.429  +0.072  0.145   0.093   23.980   Clock power falls a little; setup and
           the window, tap five ahead                                                power still miss.
tap 4      as small, tap at most four       +0.729  +0.079  0.106   0.110   23.783   Kept: every target of the clock met.
           stages ahead
========== ================================ ======= ======= ======= ======= ======== =======================================

With the tap five stages ahead, the enable of bank interface gate 0 from
``u_bridge.access_valid`` kept +0.425 ns: in the fresh placement the gate
stands beside its bank at x = 202 um and the decode at x = 630 to 1,060 um,
and the gating check is made at the gate's clock pin, which the tap feeds
0.4 ns before the band's registers. At four stages ahead, as in release
2.2, it keeps +0.890 ns, and the groups that then trail the ungated
registers (up to +0.19 ns at the global route) are brought in by the
trim. The global route ended with 132 gcell edges over the adjusted
capacity in the first three runs (115 report entries) and 119 in the last
(108 entries).

The clock report's earliest and latest registers at the slow corner, on
the flow's extraction, before (run ``base``) and after (the release
build):

=========== ======= ============================================= =========
Build       Arrival Register                                      x (um)
=========== ======= ============================================= =========
base        2.260   ``u_registers.g_bank_interface[0]``           409
                    ``.write_data[31]``
base        2.424   ``u_bridge.access_wdata[11]``                 1,166
release     2.235   ``u_correlator.start_accumulator[8]``         374
release     2.345   ``u_registers.cfg_start_pattern[19]``         1,342
=========== ======= ============================================= =========

On sign-off's slow parasitics the registers spread from 2.366
(``u_aligner.length_sum[15]``) to 2.552 ns (``u_bridge.access_wdata[30]``)
in run ``base``, and from 2.342 (``u_correlator.start_accumulator[8]``) to 2.448 ns
(``u_registers.g_bank_interface[0].write_data[6]``) in the release, 0.106 ns.

The clock report of the release build reads::

    scene      clock      tree min  tree max tree mean      skew ports dev  lane pin lane regs
    func_slow  clk_core  lane u_lane0 registers at 2.343 ns
    func_slow  clk_core  lane u_lane1 registers at 2.349 ns
    func_slow  clk_core  lane u_lane2 registers at 2.329 ns
    func_slow  clk_core  lane u_lane3 registers at 2.329 ns
    func_slow  clk_core      2.235     2.345     2.311     0.110     0.055     0.663     2.337
    func_slow  clk_reg       0.516     0.528     0.521     0.012     0.007                    
    func_fast  clk_core  lane u_lane0 registers at 1.032 ns
    func_fast  clk_core  lane u_lane1 registers at 1.037 ns
    func_fast  clk_core  lane u_lane2 registers at 1.024 ns
    func_fast  clk_core  lane u_lane3 registers at 1.024 ns
    func_fast  clk_core      0.945     1.003     0.967     0.058     0.020     0.289     1.029
    func_fast  clk_reg       0.221     0.225     0.223     0.004     0.002                    
    
    clk_core registers, earliest and latest five at func_slow
      2.235  u_correlator.stage3_end_low[0]$_DFFE_PP_/CLK             x   344.2  y  207.9
      2.235  u_correlator.stage3_end_low[2]$_DFFE_PP_/CLK             x   340.3  y  226.8
      2.235  u_correlator.stage3_start_high[3]$_DFFE_PP_/CLK          x   339.8  y  215.5
      2.235  u_correlator.start_accumulator[6]$_DFFE_PP0P_/CLK        x   364.3  y  219.2
      2.235  u_correlator.start_accumulator[8]$_DFFE_PP0P_/CLK        x   374.4  y  207.9
      2.345  u_registers.cfg_start_pattern[31]$_DFF_PP0_/CLK          x  1264.8  y  151.2
      2.345  u_registers.cfg_start_pattern[6]$_DFF_PP1_/CLK           x  1317.6  y  139.9
      2.345  u_registers.cfg_start_pattern[21]$_DFF_PP1_/CLK          x  1333.0  y  132.3
      2.345  u_registers.cfg_start_pattern[5]$_DFF_PP1_/CLK           x  1335.4  y  128.5
      2.345  u_registers.cfg_start_pattern[19]$_DFF_PP1_/CLK          x  1342.1  y  121.0
    
    scene          banks interface      lead
    func_slow      1.324     2.287     0.964
    func_fast      0.580     0.971     0.391
    88 bank interface flops

4 Lane
======

The lane's RTL, flow and settings are release 2.2's, and the release
build's lane came out identical to the release 2.2 run's and the v2.2
rebuild's (SHA-256, first sixteen digits):

============================================ ================ =============
File                                         SHA-256          Result
============================================ ================ =============
``fec_lane/synth.v``                         b7517f6673839f4f identical
``fec_lane/final.v``                         52068f2210db10b2 identical
``fec_lane/final.def``                       1503f078f56d9005 identical
``fec_lane/final.spef``                      415919eceaa24670 identical
``fec_lane/views/fec_lane.lef``              3414c769d690d9d1 identical
``fec_lane/views/..._slow_1p08V_125C.lib``   2e29341dd45f5860 identical
``fec_lane/views/..._typ_1p20V_25C.lib``     93df657c4eb960ac identical
``fec_lane/views/..._fast_1p32V_m40C.lib``   751d5c3dc65bba51 identical
``fec_lane/final.gds``                       -                dates differ
============================================ ================ =============

The GDS holds the same 1,725,183 records as release 2.2's with the date
records set aside. The lane's sign-off gives release 2.3's setup, hold and
drop; its power, 8.439 mW against 8.443 mW, is read on the merged bench's
activity.

The top's ``final.def`` has the SHA-256
``4ae1abfe8f37ba596445dacf52faae829ce5ad4834643e4e9d819d3e29394a33``,
which the hand-off manifest ties to the top's sign-off run and
``runs/release_digests.tsv`` now holds for release 2.4.

5 Own checks and hand-off
=========================

The following table gives the own checks of ``make signoff`` on the
release build, from the same run.

=============================== ============================================ =======
Check                           Result                                       Verdict
=============================== ============================================ =======
``power-split``                 57.524 mW, as sign-off                       done
``fourstate``                   no control output unknown after reset        pass
``utilization``                 band 0.5368, lane 0.3977                     lane
                                                                             listed
``halo``                        0 cells, 0 foreign shapes                    pass
``spare-congestion``            123 edges by cell, none within 20 um of a    pass
                                group
``scanshift-lane``              every lane chain, 3,028 flops                pass
``scanshift-top``               25 chains, 15,441 flops, longest 799         pass
``pulsewidth``                  -23.4 ps slow, -9.8 ps fast on sign-off's    pass
                                parasitics
``flat-timing``, top            setup +0.568 ns, hold +0.078 ns, both modes  pass,
                                at both corners; reset share to lane 0       share
                                -0.376 ns                                    listed
``flat-timing``, lane           setup +0.569 ns, hold +0.127 ns              pass
``clock-signoff``               unshared clock path 0.961 ns                 pass
``stage3-masking``              k-induction, depth 8                         pass
``startup-window``              bounded proof, depth 34                      pass
``merge-equivalence``           both proofs equivalent                       pass
``merge-equivalence-one-gate``  not equivalent against release 2.3           pass
``backpressure-mutants``        14 caught, 0 survived                        pass
``revision-trial``              byte 0x07; ``[frozen]`` 0 changes to base    pass
                                layers, pins and outline
``picture-lane``,               ``doc/images/*_placed.png``,                 done
``picture-top``                 ``*_routed.png``, ``*_congestion.png``
=============================== ============================================ =======

The revision trial's ``[frozen]`` figures read ``cells_added=0
cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=1``; the removed
cell is the high cell's open net, as in release 2.2's trial.

``make handoff handoff-check monitor-views`` then exited 0 in the same
clone. The read-back passed at every corner of both levels, each spare
view lists as many spare instances as its level's final DEF (260 and 400)
with every one free, and the top's view reads the revision byte 0x03. The
manifest gives the top's SPEF the sign-off run that read its ``final.def``
(SHA-256 ``4ae1abfe...4a33``). Its rows read ``modified`` because the
pictures of ``make signoff`` rewrite the three committed top pictures in
the clone; they are the pictures committed after the tag.

The pictures ``doc/images/stompbox_fec_placed.png``,
``stompbox_fec_routed.png`` and ``stompbox_fec_congestion.png`` show
release 2.4's top, from ``make picture-top`` on this build.

6 Releases 2.2 and 2.3
======================

Both earlier tags were signed off again in fresh clones while the lock
held the limits alone, with their release runs' verdicts, figures and
layouts (``runs/rebuild_2.2.rst``, ``runs/rebuild_2.3.rst``). Release 2.3's
changed top ``final.def`` has the SHA-256
``f7cd8b91eceee448ab64f1249a880a23f1a24fd84ad3cdc3143584b5fd03c02f``, taken
from the hand-off manifest of the release 2.3 run, whose build folder still
exists; the rebuild from the tag matches it. ``runs/release_digests.tsv``
holds it with release 2.2's top and the lane, and ``make rebuild-2.2`` and
``make rebuild-2.3`` compare a build from each tag with it.

7 Pending
=========

``signoff/pending`` holds these rows:

* ``utilization_fec_lane``: 39.8 % (0.3977) against the specification's
  53 %, structural, as in releases 2.1 to 2.3.
* ``global_route_overflow_stompbox_fec``: 119 gcell edges over the
  adjusted capacity (144 tracks) against release 2.2's 82, none within 20
  um of a spare group. By 100 um column the rise lies at x = 800 to 900 um,
  the neck over the map banks' east halo (53 edges against 28), and at x =
  1,100 to 1,200 um in the dispatcher's column (18 against 5), where the
  congestion report lists the register unit's bank captures, configuration
  patterns and read data, the bridge's access write data and the
  dispatcher's lane data. Detailed routing ends with 0 violations.
* ``flat_share_reset_stompbox_fec``: the top's share of the core reset's
  shift-mode path to lane 0 is -0.376 ns (section 1). The routed clock
  stage sizes the reset's buffers up only where their slew passes 0.40 ns
  and stops at the test-mode reset multiplexer, so it does not shorten the
  chain. A dedicated branch from the reset's first buffered net to each
  lane's pin was not tried before the release.

8 Not run
=========

No layout was built at 7.0 ns. The kit's stricter antenna deck and
chip-level checks were not run. The tag of release 2.4 was signed off at
the flow's thread counts only. The clock trim was judged on the routed
stage's extraction; it does not act at the global route, where the gated
groups still trail by up to 0.19 ns. No second metal change was made on
release 2.4 beyond the revision trial. The reset share of section 1 was
found after the release run and was not worked on.
