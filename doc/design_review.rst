.. =====================================================================
.. design_review.rst   review findings and the tests that cover them
.. =====================================================================

==============================
Stompbox-FEC design review
==============================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below was
checked against the plan and the plan was corrected. No requirement was
eased. The test names are runs of the top-level testbench
(``tb/stompbox_fec_tb.sv``, ``+test=NAME``) unless another bench or a flow
run is named.

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
R1   high     A long codeword to lane 0 followed by short bursts     The two banks of a lane form one circular store of 2048   ``workload`` (long codeword followed by eight or more
              finds both banks taken under strict ping-pong. The     words. A codeword takes the next ``ceil(L/16)``           short bursts, and long codewords to one lane with
              FIFO fills and ``dm_ready`` falls for about 500        addresses, is written once its region is read out and     minimum codewords between) with ``dm_ready`` checked;
              cycles.                                                read once written in full.                                lane unit bench ``long_shorts``
R2   high     The first grant of a frame is fetched only after the   Writing the switch hands the other bank to the aligner    ``bank_switch`` (grant on a frame's first word across
              frame's marker words have passed, so it is missed.     at once, and it fetches the frame's first two grants      several switches, access in the pending window)
                                                                     before the frame starts.
R3   high     A registered ``decN_ready`` loses or repeats a word    ``decN_ready`` enables the lane's two-entry output        ``ready_drops`` (two seeds, single-cycle and long drops
              when the decoder drops ready for one cycle.            buffer directly.                                          on every port); lane unit bench ``ready``
R4   high     The strip above the map banks must carry two lanes'    The lane buses cross the map banks on Metal5, whose       Top global route, congestion figures in the run record
              buses, map writes, scan and clocks on too few          straps over the banks are kept few.
              tracks.
R5   medium   Two words of one codeword complete with one input      The last word is sent one cycle later beside the next     ``offsets`` (every code, shortened last codeword, every
              word, so a lane would receive two words in a cycle.    codeword's first word on the next lane.                   start offset), RTL assertion of one word a cycle
R6   medium   SRAM input hold of up to 1.38 ns fails against a       Each bank's clock hangs on the tree about 1 ns ahead of   Hold at both corners in the lane and top sign-off,
              flop clocked with the bank.                            its interface flops.                                      bank clock lead from the clock tree report
R7   medium   A core reset after the core's acknowledge but before   The core reset is synchronized into ``clk_reg`` and       ``reset_sweep`` (core reset swept across the
              ``reg_ack`` rises acknowledges an undone access.       cancels an acknowledge not yet on ``reg_ack``.            acknowledge, for a write and a read); register bridge
                                                                                                                               unit bench
R8   medium   The monitor's ``VSS`` pin had no strap.                A ``VSS`` TopMetal2 strap runs over the monitor beside    Top ``grid``, ``macros`` and ``lvs`` checks
                                                                     ``VDD_MON``.
R9   low      The 13-cycle table followed the marker's last word,    The table follows the first data word with one spare      RTL assertions at both levels in every run; ``offsets``
              which is never written.                                cycle.                                                    (start marker ending at every offset)
==== ======== ===================================================== ========================================================= =====================================================

2 Second review of the plan
===========================

A second reading of the plan and the requirements gave the cases below.
Each was settled in the specification before the RTL was written, but for
S6 and S7, which were found in the read-back of the hand-off views and
settled in the views and constraints.

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
S1   high     A long codeword lying half in each bank is written in  The bank is the store address's lowest bit, and the       ``workload`` (repeated long codeword to one lane and
              deinterleaved order, which can alternate between the   deinterleaving order keeps pairs of offsets together, so  70-word shorts to the others); lane unit bench
              banks and take the reader's bank half the time. The    both the write and the read order alternate between the   ``long_shorts``
              reader falls behind and the input stalls.              banks and one wait puts them in opposite banks.
S2   high     A core reset that clears ``reg_ack`` directly can      The core reset is synchronized into ``clk_reg``. It       ``reset_sweep``; register bridge unit bench
              drop it inside the requester's setup window, or        cancels only an acknowledge not yet on ``reg_ack``, and
              replay a finished access after the reset.              once raised, ``reg_ack`` stays until ``reg_req`` falls.
S3   high     A map access waiting for a pending switch blocks the   A map access to a bank that the aligner holds is          ``bank_switch`` (access in the pending window with no
              register port until a frame start, which may never     acknowledged at once without reaching the bank, reads 0   traffic behind it)
              come.                                                  and sets a sticky status bit.
S4   medium   A switch written just before a frame start takes       The switch takes effect at the first frame start          ``bank_switch`` (switch written just before a frame
              effect before the new bank's grants can be fetched.    accepted 8 or more cycles after the write, by which time  start)
                                                                     the first two grants are fetched.
S5   medium   After a ``clk_reg`` reset a held ``reg_req`` either    A request high after the reset is a new access and is     ``resets``; register bridge unit bench
              repeats its access or hangs.                           performed. ``BANK_SELECT`` carries the wanted bank, so a
                                                                     repeated switch write changes nothing.
S6   medium   The monitor clears ``count`` when ``enable`` falls,    The monitor's Liberty has a clear arc from ``enable`` to  ``make monitor-views``; hold from ``enable`` through
              on the edge that captures ``count``. No Liberty arc    ``count``, and hold from ``enable`` through ``count`` is  ``count`` at both corners on the routed top
              and no hold check covered the race.                    timed. The RTL is unchanged.                              (``runs/handoff.rst``, section 6)
S7   low      The monitor's Liberty drew 0.2 mA from ``VDD_MON``,   The views' static power is 0.4 mA times the corner's      Top sign-off ``ir`` on ``VDD_MON``;
              half of its specified 0.4 mA, so any drop figure on   voltage, written in the views' own power unit, and        ``make monitor-views``
              ``VDD_MON`` read from the views came out too low.     ``make monitor-views`` fails on a view that draws
                                                                    another current.
==== ======== ===================================================== ========================================================= =====================================================

3 Review of the release 1.1 change
==================================

The plan of the decoder stall counters (specification, section 11) was
reviewed before the ECO was built, by a reviewer who had no part in it and
saw the requirements, the specification with the plan and the proposed
patch. The bench case was written from the specification by an engineer who
did not write the patch, and its findings are listed here as well (E8, E9).

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
E1   medium   The stall gate cannot join the decoder port nets,     The ECO lifts the hold on the eight port nets only to     ECO run (``build/eco/eco.log``), frozen comparison of
              which are held against repair since the clock tree    connect the gate and sets it again. The port buffers      the ECO sign-off (``runs/eco_decoder_stall.rst``)
              stage, so the connection is refused.                  stay held.
E2   medium   The lanes' abstract obstructs Metal1 to TopMetal1     The stall nets run along the port row to a channel and    ECO sign-off ``routing``, ``slack`` and ``electrical``;
              over the whole lane and the channels hold no rows,    down it on Metal4, 2.0 to 3.1 mm, driven from the port    ``runs/eco_decoder_stall.rst``
              so the planned route over the lanes does not exist    row and buffered again at the band. Specification
              and the wire is longer than planned.                  section 11.3 restated.
E3   medium   The interface document did not describe the new       Interface sections 8, 9 and 10.3 give the counters, the   ``decoder_stall``
              counters, and its rule for a counter read in the      reset cases and the fixed two-cycle order for the stall
              cycle of an event (order free) contradicts the        counters.
              two-cycle rule of the plan.
E4   low      The plan copied only next-state cones, which leaves   The copy also takes the enables of the new clock gates.   ECO sign-off ``equiv`` and ``rtl``
              the enables of the new clock gates unconnected.
E5   low      The start database holds fill, which the new cells    Fill is taken out before placement and put back after     ECO sign-off ``frozen`` (placement)
              need, and a rule that removes every cell that drives  routing, and only logic cells are removed.
              nothing would take fill and antenna diodes too.
E6   low      The plan asked for hold delay cells on the stall      The reason is dropped. The input delay is given against   ECO sign-off ``slack`` (hold at the fast corner)
              path against the band's clock latency, but the        the mean clock arrival.
              port's input delay is given against the mean clock
              arrival, so there is none.
E7   low      The plan named no start commit, cited a section that  Section 11 names release 1.0.1, section 11.5 gives the    ECO sign-off ``goals``
              did not exist, and left the rerouted and resized      results, and the ECO's goals hold the moved and resized
              cells of the release unbounded.                       release cells at 0 and the added cells near the plan.
E8   low      The registers case reads 0x015 as an unlisted         No change. The case holds every ``decN_ready`` high, so    ``registers`` on the patched copy
              address, which from release 1.1 is                    no stall occurs and 0 is still the right value.
              ``DECODER_STALL0``.
E9   low      A counter that skips the stall sample (counts one     The unit bench ``stall_counters`` of the patched copy     unit bench ``stall_counters`` (``make eco-unit``), ECO
              cycle early) passes the case, because the core's      sees the core's access cycle and checks every read        mutation run (``make eco-mutants``),
              access cycle is not seen at the ports and the read    exactly against the count of that cycle.                  ``runs/eco_decoder_stall.rst``
              window covers it.
==== ======== ===================================================== ========================================================= =====================================================

4 Review of the 125 MHz grade
=============================

The plan of the 125 MHz grade (specification, section 12) was reviewed by
reading, before the grade was built. The cases below were found.

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
G1   medium   ``scripts/flat_timing.tcl`` and                       Both scripts read the clocks, the uncertainties and       ``make flat-timing`` (both scopes) and
              ``scripts/handoff/read_back.tcl`` typed in 10 ns and  every port budget from each level's SDC, and fail on a    ``make handoff-check`` at 8.0 ns; each seen failing
              the lane's budgets of release 1.2, so the flat        budget that is missing or set two ways.                   on a copy of the SDC with a budget line removed or
              shares and the hand-off read-back would be judged                                                               doubled
              at the old figures.
G2   medium   The band's worst paths launch 0.15 to 0.27 ns later   The tree is judged by the skew after common path          Top sign-off ``slack`` and ``clocks``, flat timing in
              than they capture. That is the 5% derate on about     pessimism removal. The band's tree is not changed in      both modes at both corners
              2.15 ns of insertion delay that launch and capture    release 2.0, because the rebuilt top meets 8.0 ns with
              do not share, not the tree's spread, and the          the derate share in place.
              derates are locked.
G3   medium   The band of release 1.2 had about 254 um2 of room     The band's utilization is reported at the new synthesis.  ``make utilization``
              under its tolerance of 0.545, so a synthesis at       Above the tolerance it is listed, and no unit is shrunk
              8.0 ns could take it over.                            and no lane moved.
G4   low      The top's ``clk_core`` chains use 3,179 of 3,200      An RTL change may add flops only within the room left.    ``make check-top`` chain lengths, ``make scanshift-top``
              places, and the chain count is fixed by the pins,     Release 2.0 needs no RTL change.
              so flops that an RTL fix adds may not fit.
G5   medium   Regions that hold whole units' registers took the     No region is used. The placement density is set to the    Top global route report, sign-off ``routing``
              band's overflow from 208 to 3,732 edges, so a         band's use, judged at the global route.
              grouping for timing can cost more than it gains.
==== ======== ===================================================== ========================================================= =====================================================

5 Review of the release 2.1 plan
================================

The plan of release 2.1 (specification, section 13) was reviewed by
reading, before the top was laid out again. Its first form grew the outline
to 70 band rows. The cases below were found.

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
T1   high     The plan's first form grew the outline to 70 band     The outline and the goal stay. The band's top row, which  ``make check-top`` (68 band rows, seen failing on
              rows, 2997.60 by 1873.62 um (5,616,364 um2), 44,364   the row cut removes, is restored after the cut, as the    release 2.0's floorplan), the floorplan report and
              um2 over the locked die area goal of 5,572,000 um2.   port row is made.                                         ``make utilization`` at the 2.1 synthesis and
              Meanwhile the row cut removes the band's top row                                                                placement
              (row 67), so the band has 67 placeable rows.
T2   medium   A tree builder call with ``-clk_nets`` naming only    ``clk_reg``'s net and the gated nets are listed in the    Sign-off ``electrical`` and ``clocks`` at the top;
              the band's trunk tap leaves ``clk_reg`` (133 flops)   same call. The lane branch is built by hand, mirrored,    the clock report's lane pin arrivals
              on its port net against the fanout limit of 8, and    with a tolerance of 0.030 ns across the four pins that
              the lane clock pins unbuilt.                          the final stage checks.
T3   medium   A trunk set once on placement estimates drifts after  The trunk's head is set again at the global route after   Clock report and lane alignment report after the
              routing (1.2's first build: +0.13 to +0.29 ns from    the tree is balanced on the routes, and again on          tree, at the global route and on extraction, at both
              the tree to the global route), which breaks the       extracted wires in a routed clock stage, at both          corners; hold on the decoder ports in sign-off
              0.10 ns alignment and the decoder port hold.          corners.
T4   low      The plan's overflow target was weaker than section    No overflow stays the target; what remains is listed      Top global route report and congestion map
              12's rule of no overflow, and a trunk near            with its cause. The trunk stands outside the column.
              ``clk_core`` would stand in the overflowing column
              at x = 1,450 to 1,550 um.
T5   low      With a wider die the lane width rule gives 732.36 um  Moot once T1 keeps the outline; the channels stay         ``make check-top`` lane positions and channel widths
              and not the reused 729.12 um.                         20.16 um.
==== ======== ===================================================== ========================================================= =====================================================

6 Review of the release 2.2 plan
================================

The plan of release 2.2 (specification, section 14) was reviewed by
reading, before the spare cells were built. The cases below were found.

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
U1   high     A spare flop left off the scan chains, or on a clock  Spare flops are the design's scan twin, inserted after    ``make check-lane`` and ``make check-top`` (chains,
              of its own, would need an exclusion in every chain    the scan swap, clocked from ``clk_core`` and stitched     spare clock, scan enable and scan input), ``make
              check and leave the change that uses it without       by place like any flop. The top's ``clk_core`` chains     scanshift-lane`` and ``make scanshift-top``
              scan. The top's four chains hold 3,179 flops, room    take its 16 within 800 flops a chain.
              for 21 at 800 a chain.
U2   medium   A metal-only change needs a check that the base       The change is checked by the sign-off command's           ``make revision-trial`` (sign-off ``frozen`` on a
              layers are unchanged, and the project is not to       ``[frozen]`` table with ``base_layers`` kept against      metal-only move of a revision bit); integration
              write a layer comparison of its own.                  release 2.2's final database of the level.                notes, section 11
U3   medium   A tie cell for each group would drive over 30         Five tie-low cells and one tie-high cell a group, none    Floorplan checks (tie loads, tied inputs, reach,
              inputs against the fanout limit of 8, and groups      over eight inputs. Groups stand on lines computed from    keep-outs), shown failing with a group left out;
              placed by hand could fall into a halo, the port row   the rows, clear of halos, blockages and the crowded       sign-off ``electrical`` (fanout)
              or a crowded column, or leave cells far from any.     columns, each place in the rows within 300 um of one.
U4   medium   The lane's spare flops join its clock tree and its    The lane's targets are set against release 2.1: setup     Lane sign-off ``slack`` and ``power``
              chains, so its timing and power can move from 2.1's   at least +0.40 ns with any loss explained by its path,
              +0.447 ns and 8.503 mW.                               hold at least +0.10 ns, power at most 8.55 mW.
U5   medium   Fixed groups in the band take room from a placement   The top's targets are set against release 2.1 (setup      Top sign-off, ``make flat-timing``, ``make
              that overflows already and add 16 clock sinks to the  +0.552 ns, hold +0.050 ns, unshared path 1.0 ns,          power-split``, the clock and lane alignment reports
              band tree, which can move the clock balance, the      exchange registers 0.10 ns, 23.85 mW less the lanes),     and ``make spare-congestion``
              power and the overflow.                               and no overflowing edge may lie within 20 um of a
                                                                    group.
==== ======== ===================================================== ========================================================= =====================================================

7 Review of the release 2.3 plan
================================

The plan of release 2.3 (specification, section 15) was reviewed by
reading, before the change was made. The cases below were found.

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
V1   high     The masks of release 2.3 are release 2.2's base       The sha256 of release 2.2's top ``final.def`` is a        ``make eco-start`` (every ECO stage depends on it),
              layers. A top rebuilt here with another thread        literal of the make include, taken from the release       ``make eco-start-moved`` (a copy with one component
              count, tool or source would give a start that         run's hand-off manifest. The top is rebuilt at the        moved fails), CI step ``ci-eco-start``
              differs, and a change on it would not be metal-only   release's thread count and the change starts only from
              against the masks.                                    a layout equal to the literal.
V2   high     A fresh synthesis of the patched RTL maps the marker  The change is applied at gate level to a copy of          ``make eco-equivalence`` and ``make
              correlator's sums otherwise, and ``equiv`` against    release 2.2's synthesized netlist, which is the           eco-equivalence-one-gate`` (one gate changed
              one left correlator registers undecided in 1.1 and    synthesized netlist of release 2.3's sign-off. The        fails); sign-off ``equiv`` and ``rtl``
              1.1.1.                                                equivalence step proves it equal to the patched RTL.
V3   medium   Terms formed at one place carry ``dm_valid``,         The set term and the flop come from the band group        ``eco/input_backpressure/eco_top.tcl`` record;
              ``skid_valid`` or the write decode 600 um across the  nearest the input buffer, the clearing write is decoded   sign-off ``slack``, ``electrical`` and ``routing``;
              band, on weak spare gates with combinational logic    beside the register unit and the bit is read through the  ``make eco-classes`` (new paths and the demapper
              at both ends of each long net.                        D input of the read data register. Each long net runs     input class before and after)
                                                                    from a register to a register, driven by a group's
                                                                    buffer.
V4   medium   A change that moves existing cells, adds repair       Every object is found by query and each spare is checked  Sign-off ``frozen`` (``base_layers``, ``pins``,
              cells or uses a spare twice is not metal-only, and a  free before use. Only spare and tie cells and one input   ``pin_order``, ``outline``, ``clock_tree``, no
              spare flop left on its tie cell never resets.         pin of an existing cell change net. The flop's reset      ``except``); the spare view (``make handoff``)
                                                                    moves to the core reset. Hold or setup repair uses only
                                                                    spare buffers and inverter pairs in place.
V5   medium   Back-pressure in the cycle of a clearing write, or    Set wins over a clear in the same cycle. At the ports a   Unit bench case of the register unit; top bench runs
              while a clear crosses from ``clk_reg``, is lost or    clear removes back-pressure seen before ``reg_req`` rises ``workload``, ``resets``, ``decoder_stall`` and
              kept depending on timing, and a clear repeated        and keeps what comes after ``reg_ack`` rises. The         ``registers`` of the patched bench; ``make
              across a ``clk_reg`` reset clears more than one.      repeated clear joins the monitor start among the writes   eco-mutants``; interface document, sections 9 and 10
                                                                    whose repeat can differ.
==== ======== ===================================================== ========================================================= =====================================================

8 Review of the release 2.4 plan
================================

The plan of release 2.4 (specification, section 16) was reviewed by
reading, before the merge and the new layout were made. The cases below
were found.

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
W1   medium   The gated groups' only trim is a delay cell of 0.13   The routed clock stage trims the tree builder's buffer    Top sign-off ``clocks`` skew; the clock report's
              to 0.17 ns against leads of 0.07 to 0.08 ns, and the  sizes on extracted wires: one level above the leaves,     earliest and latest registers before and after
              ungated band registers alone spread 0.135 ns, the     then the leaves, each at its smallest size inside the     (``flow/top/clock_trim.tcl``, ``runs/release_2.4.rst``)
              latest on the longest wires from the tap, so 2.2's    narrowest window that holds every group. Gated trees'
              settings leave the top's skew over 0.15 ns.           cells are trimmed with the rest.
W2   medium   Release 2.3's changed top has only an abbreviated     The full sha256 is committed in                           ``make rebuild-2.3`` in a fresh clone of ``v2.3``
              ``final.def`` digest in the repository, so a fresh    ``runs/release_digests.tsv``, taken from the release      (``runs/rebuild_2.3.rst``)
              clone cannot check a rebuild and a later change on    run's hand-off manifest, and the rebuild from the tag is
              2.3 has no start literal.                             compared with it.
W3   medium   Once the testbench is locked again, the lock check    While the lock holds the limits alone, both tags are      The tags' sign-off in fresh clones
              fails at tags v2.2 and v2.3, so ``make signoff``      signed off again. From then on the tags are rebuilt by    (``runs/rebuild_2.2.rst``, ``runs/rebuild_2.3.rst``);
              stops there and never builds the changed top.         their build targets and compared with committed digests   the README's release table
                                                                    (``make rebuild-2.2``, ``make rebuild-2.3``), and their
                                                                    sign-off stands in their records.
W4   medium   Mutation 10 of 2.3 is a patch against 2.3's tie       Mutation 10 is written again as "revision left at 0x02"   ``make backpressure-mutants`` on the merged sources;
              wiring and does not apply to 2.4's, and the merge     against 2.4's wiring, and the count stays 14.             the bench's ``ID`` reads; ``make merge-equivalence``
              proof boxes the revision wrapper.
W5   medium   The revision trial requires bit 1 on its low cell     The trial moves bit 2 of 2.4's top to its high cell, a    ``make revision-trial`` with the sign-off command's
              and stops on 2.4's top, where bit 1 is high; its      byte of 0x07 that no release uses, and checks the byte.   ``[frozen]`` table against 2.4's ``final.def``
              byte on 2.2 was 0x03, 2.4's own value.
==== ======== ===================================================== ========================================================= =====================================================

9 Results
=========

The following table gives the outcome of each covering test or run on the
frozen RTL and the signed-off layouts (``runs/`` names the runs).

==== =========================================================================================
ID   Outcome
==== =========================================================================================
R1   ``workload`` runs at 1600 Mb/s with ``dm_ready`` high throughout; the lane unit bench's
     ``long_shorts`` shows no input stall.
R2   ``bank_switch`` passes, with the grant on each new frame's first word found.
R3   ``ready_drops`` passes on both seeds, with every word once and in order and each offered
     word held until taken.
R4   With the map banks in the band's southwest corner and Metal3 at the flow's 0.50
     adjustment, the band's global route ends with 97 gcell edges over the adjusted
     capacity in release 1.0.1 (85 in release 1.0; at most 3 tracks, none short of
     physical tracks), against 2,395 for the banks in the middle. Guides for the shifter
     and the dispatcher's lane registers moved the overflow without lowering it.
     Detailed routing ends with no violation. Listed as pending; congestion runs and map
     in ``runs/top_congestion.rst``.
R5   ``offsets`` passes, and the one-word-a-cycle assertions never fire.
R6   Hold passes at both corners in both sign-off runs. At the slow corner the codeword
     banks lead their interface flops by 0.97 ns and the map banks by 1.11 ns.
R7   ``reset_sweep`` passes: no ``reg_ack`` for an undone access, none misattributed.
R8   The top's ``grid``, ``macros`` and ``lvs`` checks pass, and the static drop on
     ``VDD_MON`` is within its 2% share.
R9   The start latency assertions (7 cycles to the dispatcher output, 5 more to the bank
     write) hold in every run.
S1   ``workload`` passes at 1600 Mb/s with the repeated long and 70-word short traffic.
S2   ``reset_sweep`` and the register bridge unit bench pass.
S3   ``bank_switch`` passes: refused accesses read 0, set ``STATUS[2]`` and do not hang.
S4   ``bank_switch`` passes with a switch written just before a frame start.
S5   ``resets`` and the register bridge unit bench pass.
S6   ``make monitor-views`` passes at all three corners. Hold from ``enable`` through ``count``
     is met by +3.349 ns (slow) and +1.334 ns (fast) on the top rebuilt at commit 2f3598d,
     where only the timing groups of sign-off were run.
S7   Release 1.0 still drew a thousandth of 0.4 mA, because the generator wrote the power in
     pW as 4.0e5 times the voltage. From release 1.0.1 the views draw 0.4000 mA at every
     corner (``make monitor-views`` checks it within 1% and failed on the old views). The
     top's sign-off then reads 0.172 mV of drop on ``VDD_MON`` (0.014%), all of it from
     the east pin to the monitor's own pin.
E1   The ECO joins the stall gates to the held port nets and holds them again. The
     frozen comparison of the ECO's sign-off passes, with no release cell moved or resized.
E2   The stall nets run 2.3 to 3.0 mm through the channels between lanes 0 and 1 and
     lanes 1 and 2, with setup slack of about 3.2 ns on the flow's extraction, and the
     ECO's sign-off passes ``routing``, ``slack`` and ``electrical``.
E3   ``decoder_stall`` passes on the patched copy, and the interface document gives the
     rules it checks.
E4   The ECO's ``rtl`` check passes against the patched RTL, and ``make eco-equivalence``
     proves the routed netlist equal to it. Sign-off's ``equiv`` leaves 6 correlator
     registers undecided, which is listed (``runs/eco_decoder_stall.rst``).
E5   ``frozen`` passes: only the 153 listed cells are removed, and fill is redrawn.
E6   Hold on the stall path needs no delay cells. The hold buffers that the ECO adds sit
     on the scan links into the gated counters.
E7   The goals hold: 0 cells moved, 0 resized, 928 added against at most 980.
E8   ``registers`` passes on the patched copy.
E9   The unit bench ``stall_counters`` catches the mutant in the second cycle after the
     start-up reset, and ``decoder_stall`` still passes it. ``make eco-mutants`` catches all
     ten mutations of ``runs/eco_decoder_stall.rst``, section 4.
G1   At 8.0 ns ``make flat-timing`` and ``make handoff-check`` read every budget from the
     constraints and pass on release 2.0 (``runs/release_2.0.rst``). Both scripts failed
     on copies of the SDC with a budget line removed, a budget set two ways, an
     uncertainty removed and a lane period that differs from the top's. The flat run
     also found two lane budgets that left the top's share negative, and they were
     derived again (specification, section 12.3).
G2   The top signs off at 8.0 ns with setup +0.552 ns and flat timing with
     +0.477 ns at the slow corner. Its insertion delay rose to 2.333 ns with the
     lanes' tree, and its skew is 0.121 ns. A shorter band tree is not built and is
     listed among the weaknesses in the README.
G3   ``make utilization`` reads 0.5460 for the band of release 2.0, above 0.545. It is
     listed in ``signoff/pending``, and no unit was shrunk and no lane moved.
G4   No RTL change was needed. The top's ``clk_core`` chains hold 794, 795, 795 and 795 flops, and
     ``make scanshift-top`` shifts every chain.
G5   No region was used. The placement density of 0.55 took the first 8.0 ns build from
     553 to 124 edges at the global route, and the release ends with 115, a rise from
     99 that is listed in ``signoff/pending``.
T1   The 70-row outline was not taken. Release 2.0's floorplan has 67 placeable band rows:
     the lanes stand at y = 268.38 um, 2.52 um under the outline's place, and their halo
     overlaps row 67 by 2.52 um, so the cut took it for an overlap. Moving the lanes to
     the outline's place stopped the power grid (a 1.98 um TopMetal1 channel above the
     lanes), so row 67 is restored at two rows under the lanes. ``make check-top``
     failed on release 2.0's placed top (``67 band rows under the lanes, 68 expected``)
     and passes on release 2.1; ``make utilization`` reads 0.5365 (specification, 13.1).
T2   One tree builder call builds the band's leaf tree, the gate tap's tree, the 17 gated
     trees and ``clk_reg``'s tree. The top's sign-off ``electrical`` and ``clocks`` pass,
     and the lane clock pins spread over 0.013 ns at the slow corner and 0.017 ns at
     the fast one on the flow's extraction, within the branch's 0.030 ns.
T3   The trunk is set after the tree, at the global route with each change routed, and
     in up to three routed rounds on extracted wires. The lane exchange registers lie
     within 0.041 ns (slow) and 0.075 ns (fast) of the lanes' register mean on the
     flow's extraction, and decoder port hold passes in the top's sign-off.
T4   The trunk stands at x = 1,827 to 1,831 um. The band's global route ends with 97
     edges over after repair (2.0: 115), listed with its columns and cause.
T5   The outline is kept; ``make check-top`` reads 20.16 um channels and the lanes in
     their row.
U1   The lane's five chains hold 605 or 606 flops (3,028 with its 20 spares) and the top's
     ``clk_core`` chains 799, 799, 799 and 798. The floorplan checks and both scan shift
     simulations pass, with no exclusion.
U2   ``make revision-trial`` moves revision bit 1 in metal on the routed top; sign-off's
     ``[frozen]`` table passes with ``base_layers``, ``pins`` and ``outline`` unchanged, and
     the spare view reads 0x03. No trial has used a spare cell yet.
U3   Every tie cell of a group drives at most eight inputs, every spare input is tied, and
     the farthest row place lies 265.2 um (lane) and 295.4 um (band) from a group. With
     group 5 left out of the top's layout the check fails (``15 spare groups, 16
     expected``). Sign-off ``electrical`` passes at both levels.
U4   The lane's setup is +0.570 ns and hold +0.127 ns; its worst path moved from the
     ``dec_ready`` input (+0.447 ns) to a codeword bank read (+0.570 ns). With the
     tree builder's own leaves it drew 8.823 mW; with two-drive leaves it draws 8.443 mW.
U5   The top's setup is +0.751 ns at the slow corner and hold +0.051 ns at the fast one,
     the unshared clock path 0.832 ns on the flow's extraction, the exchange registers
     within 0.080 ns (slow) and 0.055 ns (fast), and the top less its lanes draws 23.805
     mW. The band's global route ends with 82 edges over (97 tracks), none within 20 um of
     a group, after the groups got rings of low density.
V1   ``make eco-start`` passes on the release 2.3 run's rebuild of release 2.2's top, whose
     ``final.def`` has the SHA-256 of the release 2.2 hand-off manifest. On a copy with one
     component moved by one site it fails, and the release 2.2 tag rebuilt in a fresh
     clone gives the same DEFs and netlists (``runs/rebuild_2.2.rst``).
V2   The equivalence step proves the ECO netlist equal to the patched RTL, and fails on a
     copy with one NAND2 of the change mapped to a NOR2. Sign-off's ``equiv`` and ``rtl``
     pass on the changed top.
V3   The set term and flop are at group 08, 82 um from the input buffer's centre, and the
     clearing write and read term at group 00, beside the register unit. The two long
     nets run about 800 um each, each driven by a group's BUF4, and reach a register's
     input through at most four gates. Every new path meets setup by 2.7 ns
     or more at the slow corner, and hold by 0.090 ns or more at the fast one.
V4   Sign-off's ``frozen`` table passes with ``base_layers``, ``pins``, ``pin_order``,
     ``outline`` and ``clock_tree`` kept and no ``except``: 0 cells added, removed,
     resized or moved. The stage found every spare free. Two spare inverter pairs on
     ``dm_valid`` raised the new path's hold at the fast corner from +0.018 to about
     +0.09 ns. The spare flop's reset comes from a leaf of the core reset tree.
V5   The register unit's bench checks the same-cycle priority; the patched top bench
     passes all twelve runs in both simulators and under sign-off, and 14 mutations of
     the new logic are all caught (``make eco-mutants``), two of them (priority reversed,
     set with no word offered) by the unit bench alone.
W1   With release 2.2's clock stage release 2.4's top read 0.185 ns of skew by sign-off. The
     routed stage's trim of buffer sizes and the gate tap held at four trunk stages bring it
     to 0.106 ns by sign-off and 0.110 ns in the clock report; the earliest registers moved
     from bank interface 0's gated group (2.260 ns) to ``u_correlator`` (2.235 ns) and the
     latest from ``u_bridge.access_wdata`` at x = 1,166 um (2.424 ns) to
     ``u_registers.cfg_start_pattern`` (2.345 ns). The runs are in ``runs/release_2.4.rst``,
     section 3.
W2   ``runs/release_digests.tsv`` holds ``f7cd8b91...c02f`` in full from the release 2.3
     run's hand-off manifest; the v2.3 rebuild in a fresh clone and ``make rebuild-2.3``
     match it, and a copy of the table with one digit changed fails.
W3   Both tags were signed off again in fresh clones, SIGNOFF PASS at each level with their
     release runs' figures and layouts, and ``make rebuild-2.2`` and ``make rebuild-2.3``
     match the digests. The README's release table says how the tags are kept after the
     re-lock.
W4   ``make backpressure-mutants`` catches all 14 mutations on the merged sources, mutation 10
     rewritten as "revision left at 0x02"; the bench's ``ID`` reads expect 0x5BFEC003, and the
     merge proof passes with the revision boxed and fails with it unboxed at ``reg_rdata[0]``.
W5   ``make revision-trial`` moves bit 2 of release 2.4's top to its high cell; the spare view
     reads 0x07 and sign-off's ``[frozen]`` table passes with 0 changes to the base layers,
     pins and outline.
==== =========================================================================================

From release 1.2 the ECO's RTL, bench case, model change and unit bench are merged into
``rtl/``, ``model/``, ``tb/`` and ``tests/`` as items E1 to E9 reviewed them. The top's
sign-off bench runs ``decoder_stall`` with the other cases, ``make unit`` runs the unit
benches, and ``make stall-mutants`` runs the ten mutations on the merged sources
(``runs/release_1.2.rst``).

10 Review of the release 2.5 plan
=================================

The plan of release 2.5 (power recovery by clock gating at both levels, the
core reset's branch to each lane and the band's overflow) was reviewed by
reading before it was issued. The cases below were found. Release 2.5 is
deferred behind the repairs of releases 2.4.1 and 2.4.2 (specification,
sections 17 and 18), so none of the covering tests has been run. Release 2.4.1 adds a fifth
``clk_core`` chain to the top, so the chain room of X1 is measured again
when the plan is taken up.

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
X1   high     The plan let a late enable be registered one cycle    No flop is added at either level; a late enable is built  Chain lengths from the stitching report; scan shift
              ahead, but the band's four clk_core chains held 3,196 from earlier terms that exist.                            through every chain.
              of 3,200 places, so a fifth new flop breaks the
              800-flop chain target, and a clk_reg chain cannot
              take them.
X2   high     The monitor control's result and cycle counts meet    The monitor control stays ungated with that reason; a new The unit benches and the datapath bench in CI.
              the gating rule, but its unit bench is built without  module goes in rtl/common/ or inside its unit's file.
              the kit's cell models, so a gate cell there is an
              unknown module; the datapath bench lists the band's
              files by name.
X3   medium   The equivalence step pairs registers one to one by    No new flop; the proof is tried on one gated group first  The gate-aware proof against 2.4's RTL and its
              name, so an enable registered ahead has no partner in and seen failing on a copy with one enable changed.       failing copy.
              the reference and a gate on one side only is untried.
X4   medium   ID stays 0x5BFEC003 under a locked bench, and the     The release step sets 0x05, the first byte that no        The release run of 2.5 and its table against the
              plan did not say which database becomes the masks if  release has used since 2.4.2 took 0x04, in the RTL,      candidate; the bench diff.
              the revision moves later.                             model, bench and cases, rebuilds from that source and
                                                                    signs off that database, compared with the candidate.
X5   medium   A mutant that does not change function was to survive Enable mutations include the dropped reset term and run   The enable mutations at both starts.
              with an unchecked reason, and every gate opens on the from an all-zero and a random start; a survivor needs a
              reset term, which a run from an all-zero start cannot proof that no output changes.
              test.
==== ======== ===================================================== ========================================================= =====================================================

11 Review of the release 2.4.2 change
=====================================

The change of release 2.4.2 (specification, section 18) was reviewed by
reading before its RTL was written. The cases below were found.

==== ======== ===================================================== ========================================================= =====================================================
ID   Severity Failing case                                          Fix                                                       Covered by
==== ======== ===================================================== ========================================================= =====================================================
Y1   high     A read of START_THRESHOLD (0x257), then a read of     One flop, ``acknowledge_deliver``, samples the port at    The case ``acknowledge_sweep`` (a 46 ns core reset
              ``ID`` with a 46 ns core reset that falls within the  the edge that takes the acknowledge, and ``reg_ack`` and  swept in steps under 1 ns) and the bench's check of
              two ``clk_reg`` cycles before the edge that takes the ``reg_rdata`` load from it one edge later. Interface 7.1  ``reg_rdata`` at every ``clk_reg`` edge, seen failing
              acknowledge: ``reg_rdata`` turns to 0x5BFEC003 at     rule 5 and the section 9 row are restored, with the      on release 2.4.1's RTL.
              that edge while ``reg_ack`` stays low.                deciding edge named one cycle ahead of ``reg_ack``.
Y2   high     Loading ``reg_rdata`` only where ``reg_ack`` rises,   No flop but ``acknowledge_deliver`` reads the port, and   The sign-off ``crossings`` check with one entry for
              from each flop's own sample of the port, lets 33      the decision has one ``clk_reg`` cycle to settle before   the port at ``acknowledge_deliver``; ``make
              flops sample an asynchronous input that can resolve   ``reg_ack``, ``reg_rdata`` and the request logic read it. reset-reach`` on the synthesized netlist.
              apart near the edge.
Y3   medium   The acknowledge reaches ``reg_ack`` a cycle later. A  ``request_start`` also waits for ``acknowledge_deliver``, The register bridge's unit bench and the cases in the
              new request started in that cycle could change the    and the read data's 10 ns bound now meets a load at       sign-off bench; sign-off ``timing`` and ``crossings``.
              read data before ``reg_rdata`` takes it.              least three ``clk_reg`` cycles after the acknowledge.
Y4   medium   With bit 2 high in 0x04, the revision trial finds no  The trial moves bits 0 and 1 to their high cells, still   ``make revision-trial`` with the ``[frozen]`` table;
              net on bit 2's low cell, and back-pressure mutation   0x07, and mutation 10 is written again as revision left   ``make backpressure-mutants``.
              10 no longer applies to the tie wiring.               at 0x03.
==== ======== ===================================================== ========================================================= =====================================================

On release 2.4.2's release run (``runs/release_2.4.2.rst``) the covering
tests gave the following outcomes.

==== =========================================================================================
ID   Outcome
==== =========================================================================================
Y1   ``acknowledge_sweep`` and the bench's ``reg_rdata`` check pass in both simulators, and on
     release 2.4.1's RTL they fail with 174 changes of ``reg_rdata`` without an acknowledge.
Y2   Sign-off ``crossings`` passes (10 of 10) with the port's one entry at
     ``acknowledge_deliver``; ``make reset-reach`` finds 0 offenders.
Y3   The register bridge's unit bench and every bench run pass; sign-off timing passes with the
     read data's 10 ns bound.
Y4   ``make revision-trial`` reads 0x07 and the ``[frozen]`` table passes; ``make
     backpressure-mutants`` catches 14 of 14, mutation 10 by the unit bench, ``registers``
     and ``resets``.
==== =========================================================================================
