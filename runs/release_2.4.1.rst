.. =====================================================================
.. release_2.4.1.rst   release 2.4.1: grant search and clocked resets
.. =====================================================================

==========================
Release 2.4.1
==========================

Release 2.4.1 repairs three faults of release 2.4 in the top's RTL and lays
the top out again (specification, section 17): a grant listed behind empty
grants could come up after the stream had passed its start marker, and the
core reset's asynchronous assertion reached the map banks' pins and the
register port's acknowledge between clock edges. The top has a fifth
``clk_core`` scan chain. The lane is release 2.2's, and ``ID`` reads
0x5BFEC003. It comes from commit b21f3b9, tagged ``v2.4.1``. A clean clone
of its parent bbb3624 in a folder beside the project, with an empty build
folder, ran ``make signoff`` on 2026-12-25 from 04:56 to 05:38 UTC, which
built and signed off the lane and the top, split the top's power by group
and ran the own checks. ``make handoff handoff-check monitor-views`` then
failed in the read-back of the top at every corner::

    FAIL  constraints/stompbox_fec_func.sdc, group scan_out: max output delay set 2 ways (clk_core 3.2000, clk_reg 8.0000)

since the read-back still took ``scan_out[4]`` for the top's ``clk_reg``
chain. Commit b21f3b9 names ``scan_out[5]`` in
``scripts/handoff/read_back.tcl`` and changes no other file, and no file
that ``make signoff`` reads. The same clone, checked out at b21f3b9, ran
``make handoff handoff-check monitor-views`` in the same build folder with
exit 0. The commits after the tag add records, documents, pictures and the
pending list only, and change no file that the release's build reads.

The full commit id of release 2.4.1 is
``b21f3b9da6a1554d1ca509e612f70d0f9324c10e``. A clone holds branch main
alone, and ``make release-tags`` creates the tag ``v2.4.1`` on it.

1 Sign-off
==========

The two verdict lines read::

    SIGNOFF PASS fec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS stompbox_fec: 31 passed; not applicable: frozen, rebuilt, faults

and the top's figure line::

    figures: bench_coded_mbps=2000 bench_coded_bits_per_cycle=16 bench_cycles=25337
      synth_cells=22813 die_area_um2=5.5713e+06 core_area_um2=5.5345e+06
      cell_area_um2=4.5271e+05 wire_length_um=1.9445e+06 power_mw=61.664 period_ns=8
      setup_slack_ns=0.50227 hold_slack_ns=0.079041 timed_endpoints=19614 exceptions=26
      excepted_endpoints=386 max_delays_ns=18

The top's ``record`` check passed against ``runs/signoff.csv``, renewed
before the tag from a sign-off run of the same layout in the project's own
build. ``make signoff`` exited 2, on the listed misses of both levels'
utilization and of the overflow beside the spare groups.

The following table gives both releases from the sign-off of each release
run, at each mode and corner, and the project's own checks of the same
runs. The 2.4 column is that of ``runs/release_2.4.rst``.

=============================================== ================ ================
Figure (ns unless given)                        Release 2.4      Release 2.4.1
=============================================== ================ ================
Lane setup / hold, every mode and corner        +0.570 / +0.127  +0.570 / +0.127
                                                                 (the same lane)
Top setup, func, slow / typical / fast          +0.729 / +1.750  +0.502 / +1.705
                                                / +2.284         / +2.245
Top setup, shift, slow / typical / fast         +8.524 / +9.121  +8.305 / +8.990
                                                / +9.448         / +9.368
Top hold, func, slow / typical / fast           +0.279 / +0.154  +0.295 / +0.166
                                                / +0.079         / +0.079
Top hold, shift, slow / typical / fast          +0.279 / +0.154  +0.295 / +0.156
                                                / +0.079         / +0.079
Flat setup / hold, top, worst                   +0.568 / +0.078  +0.501 / +0.079
Flat setup / hold, lane, worst                  +0.569 / +0.127  +0.569 / +0.127
Smallest lane budget share, top                 -0.376           +0.021
Top ``clk_core`` insertion, slow (sign-off)     2.3993           2.5140
Top ``clk_core`` skew (sign-off)                0.10646          0.12839
Top port register skew (sign-off)               0.0573           0.0679
Top register skew, slow / fast (clock report)   0.110 / 0.058    0.079 / 0.049
Lane exchange registers from lanes' mean        0.069 slow,      0.077 slow,
                                                0.080 fast       0.047 fast
Lane clock pin spread, slow / fast              0.012 / 0.007    0.016 / 0.017
Unshared clock path, 20 worst band paths,       0.961            0.890
sign-off's slow SPEF
Clock cells and area (um2)                      686, 7,693       779, 8,834
Lane power (mW)                                 8.439            8.439
Top power (mW)                                  57.524           61.664
Top less its lanes (mW)                         23.769           27.909
Clock network with register clock pins (mW)     16.738           19.947
Registers without clock pins (mW)               4.093            4.595
Combinational logic (mW)                        2.456            2.885
Map memories, monitor (mW)                      0.002, 0.480     0.002, 0.480
Lanes, four (mW)                                33.755           33.755
Top drop, ``VDD`` / ``VSS`` / ``VDD_MON``       0.178 / 0.116 /  0.242 / 0.231 /
                                                0.014 %          0.014 %
Band utilization (``make utilization``)         0.5368           0.6438
Synthesized cells, top (sign-off)               18,206           22,813
Wire length, top (um, sign-off)                 1,771,031        1,944,547
Cell area placed, top (um2, sign-off)           386,366          452,713
Global route overflow, band (edges, tracks)     119, 144         487, 570
Overflowing edges within 20 um of a group       0                19
Top chains (``clk_core``, ``clk_reg``)          799, 799, 799,   751, 752, 752,
                                                799; 133         752, 752; 131
DRC violations, lane / top (sign-off)           0 / 0            0 / 0
Router violations, top                          0                0
Top lines, branches (%)                         98.8, 98.7       99.7, 99.7
Top mutants, all and control                    29/30, 17/20     29/30, 16/20
=============================================== ================ ================

The top's worst setup path is the bank switch's fan-out from
``u_aligner.switch_pending`` to ``u_aligner.queue_window[1][22]``
(+0.502 ns at the slow corner), then the correlator's
``u_correlator.end_zone1`` to ``stage3_end_low[7]`` (+0.551 ns) and the
grant search's loop from ``u_aligner.search_after[6]`` to
``search_after[2]`` (+0.597 ns); the top misses release 2.0's +0.552 ns by
0.050 ns. The worst hold path is ``u_registers.g_bank_interface[1]``
``.write_data[11]`` to ``u_registers.g_grant_record[1].last_flag[98]`` at
the fast corner (+0.079 ns). In the flat timing every lane budget's top and
lane share is positive; the core reset's shift path to lane 0, whose top
share was -0.376 ns in release 2.4, keeps +0.917 ns in the top.

2 Runs that decided
===================

Each run below is the whole top flow from synthesis to GDS on the lane of
release 2.2, and its figures are the flow's final report at the slow
corner in ``func``, hold at the fast corner, with the band's skew from the
clock report on the flow's extraction. Overflow is the global router's
count of overflowing gcell edges after repair.

========== ========================================= ======= ======= ====== ======== ===========================================
Run        Change                                    Setup   Hold    Skew   Overflow Decision
========== ========================================= ======= ======= ====== ======== ===========================================
scan 5     release 2.4's RTL with a fifth            -7.543  +0.072  0.232  -        The functional and shift SDC still named
           ``clk_core`` chain (26 scan ports)                                        chain 4 as ``clk_reg``: each SDC now lists
                                                                                     the chains by clock.
scan 5b    as scan 5, SDC by chain                   +0.719  +0.068  0.236  -        Chains of 639 and 640 flops; the placement
                                                                                     follows the new stitch, and the gated stall
                                                                                     counters trail by up to 0.22 ns. The RTL
                                                                                     repairs came next, so no clock change was
                                                                                     made for this netlist.
gated      the repaired RTL, grant records behind    +0.831  +0.060  0.324  381      The record groups of 127 flops trail the
           four clock gates                                                          band by up to 0.271 ns after every round
                                                                                     of the routed clock stage.
ungated    records on the free-running clock         +0.770  +0.093  0.104  453      Skew met. The monitor gate's pulse error
                                                                                     rose to -107 ps: synthesis gave an AND
                                                                                     behind a shared ``test_mode`` inverter,
                                                                                     and the gating cell hung behind the gate
                                                                                     flop's state buffer.
gate       the AND rebuilt with an inverter of its   +0.759  +0.070  0.083  452      The sign-off crossing check found 15
           own beside the flop                                                       unlisted paths from ``rst_core_n``: synthesis
                                                                                     had folded the port into the clock gates'
                                                                                     enables and the access path's reset terms.
kept       synthesis keeps the reset synchronizers   +0.458  +0.083  0.079  487      Crossings pass. Setup lost 0.3 ns in the
           in their written form                                                     routed stage on a one-drive gate left on a
                                                                                     124 fF wire in the grant search's loop.
size       the routed stage sizes cells on paths     +0.706  +0.083  0.084  487      Sign-off reads +0.387 ns on the search loop,
           under +0.60 ns                                                            whose wires its maximum RC reads 0.32 ns
                                                                                     worse than the flow's extraction.
final      the routed stage sizes and buffers paths  +0.725  +0.083  0.079  487      Kept: sign-off +0.502 ns.
           under +0.90 ns
========== ========================================= ======= ======= ====== ======== ===========================================

The overflow by 100 um column (``make spare-congestion``, 350 edges in the
report's cells) lies at x = 1,500 to 1,600 um (104 edges), 1,600 to 1,700
um (46), 400 to 500 um (61), 600 to 700 um (39), 500 to 600 um (26) and
300 to 400 um (22), with 52 elsewhere. Release 2.4 had 53 at x = 800 to
900 um and 18 at 1,100 to 1,200 um.

3 Source
========

The three repairs change the top's RTL alone, each with a test or a check
that was seen to fail on release 2.4's RTL and to pass on the repair:

* Grant behind empty grants (the register unit's grant records and the
  aligner's search): the cases ``empty_between``, ``empty_head`` and
  ``empty_last``, run in the sign-off bench's ``bank_switch`` run. On
  release 2.4's RTL ``empty_between`` and ``empty_head`` fail, the first
  with ``port 1 codeword 0 word 0: desc 8120c000, expected 8120c006``, and
  5 empty grants between two short bursts give 3 bursts found of 6.
* Core reset at the map banks' pins: ``make reset-reach`` on the
  synthesized netlist, rules R1 and R2. Release 2.4's netlist has 88 R1
  offenders (every bank input pin) and 98 R2 offenders (the write decision
  and the pin registers).
* Core reset at the register port's acknowledge: ``make reset-reach``,
  rules R3 and R4, and the register bridge's unit bench. Release 2.4's
  netlist has 4 R3 offenders (both stages of the ``clk_reg`` copy of the
  core reset and of the acknowledge synchronizer) and 32 R4 offenders
  (``read_hold`` into ``reg_rdata``).

``empty_last`` passes on release 2.4's RTL; it fails on a copy that ignores
an empty grant's last flag, and it is the case that catches a record that
is never written or written to the wrong grants. ``make reset-reach-cases``
shows each rule failing on one-line edits of a hand-made netlist that
passes. The register bridge's unit bench sweeps a core reset across 120
map writes and checks every word of both banks; it failed on a copy whose
``bank_address`` has its asynchronous clear again, but it passes on
release 2.4's pin code too, since a simulation without timing cannot show
the setup-window race, which is why the structural check stands beside it.

The sign-off bench of the design description holds twelve runs, the most
that the check allows, so its ``bank_switch`` run names the three new
cases after it, each started from both resets (``runs/mutants_grants.rst``).
The top's mutants check had failed at 65 % of the control draw while the
cases were in ``tb/run.sh`` alone, and passes at 80 % with them.

The existing cases are byte-identical to release 2.4's. The probe of
adjacent start markers behind the specification's rule of section 4.1 ran
447 scratch cases on the repaired RTL; its outcomes are in the
specification, and the reference model, which judges by LLR position
alone, expects a grant found at the word distances 0 and 1 where the RTL
misses it (120 of the runs). No committed case places grants that close.

4 Lane
======

The lane's RTL, flow and settings are release 2.2's, and the release
build's lane came out identical to release 2.4's (SHA-256, first sixteen
digits): ``synth.v`` b7517f6673839f4f, ``final.v`` 52068f2210db10b2,
``final.def`` 1503f078f56d9005, ``final.spef`` 415919eceaa24670, the LEF
3414c769d690d9d1 and the Liberty views 2e29341dd45f5860 (slow),
93df657c4eb960ac (typical) and 751d5c3dc65bba51 (fast).

The top's ``final.def`` has the SHA-256
``f7cfe4bea636941f4d7d6de00791a897c9a2edaa4311169e06221c7870112b68``, equal
to that of the project's own build of the same commit, and
``runs/release_digests.tsv`` now holds it for release 2.4.1.

5 Own checks and hand-off
=========================

The following table gives the own checks of ``make signoff`` on the
release build, from the same run.

=============================== ============================================ =======
Check                           Result                                       Verdict
=============================== ============================================ =======
``power-split``                 61.664 mW, as sign-off                       done
``fourstate``                   no control output unknown after reset        pass
``utilization``                 band 0.6438, lane 0.3977                     both
                                                                             listed
``halo``                        0 cells, 0 foreign shapes                    pass
``spare-congestion``            350 edges by cell, 19 within 20 um of        listed
                                groups 09 and 12
``scanshift-lane``              every lane chain, 3,028 flops                pass
``scanshift-top``               26 chains, 16,002 flops, longest 752         pass
``pulsewidth``                  -24.1 ps slow, -10.0 ps fast on sign-off's   pass
                                parasitics
``flat-timing``, top            setup +0.501 ns, hold +0.079 ns, both modes  pass
                                at both corners; every share positive
``flat-timing``, lane           setup +0.569 ns, hold +0.127 ns              pass
``clock-signoff``               unshared clock path 0.890 ns                 pass
``reset-reach``                 0 offenders                                  pass
``reset-reach-cases``           13 cases, each as expected                   pass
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
cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=2``; the removed
cell is the high cell's open net.

At b21f3b9 the read-back passed at every corner of both levels, each spare
view lists as many spare instances as its level's final DEF (260 and 400)
with every one free, and the top's view reads the revision byte 0x03. The
manifest gives the top's SPEF the sign-off run that read its ``final.def``
(SHA-256 ``f7cfe4be...2b68``). Its rows read ``modified`` because the
pictures of ``make signoff`` rewrite the three committed top pictures in
the clone; they are the pictures committed after the tag, which show
release 2.4.1's top.

6 Not run or not checked
========================

* The 7.0 ns build, the strict antenna deck and chip-level checks, as in
  release 2.4.
* A gate-level timing simulation of a core reset near a map write or an
  acknowledge. The reach of the reset is checked structurally instead.
* Clock gating of the grant records in groups small enough for the band's
  tree; the records stay ungated, and their clock power is counted above.
* The tests of the release 2.5 plan's review (design review, section 10).

