.. =====================================================================
.. eco_decoder_stall.rst   decoder stall counters as an ECO
.. =====================================================================

=============================
ECO: decoder stall counters
=============================

Release 1.1 added the four decoder stall counters of the specification,
section 11, to the routed top of release 1.0.1 by a scripted ECO
(``make eco-top``), and release 1.1.1 rebuilds the same change with the
counters grouped and their clock balanced. The RTL change and the bench
case are patches in ``eco/decoder_stall/``, which the build applies to a
copy of the frozen sources, so ``make finish-top`` still rebuilds the
release's database exactly. The lane is not touched. Figures of release
1.1 come from its run at commit c9c71e3, and those of release 1.1.1 from
the release run that ``runs/release_1.1.1.rst`` names, unless a paragraph
names another run.

1 Method
========

The patched top is synthesized with the release's script. ``cones.py``
takes from that netlist the 164 new flops, the 4 new clock gates and the 32
bits of the bridge's ``read_hold``, whose next-state logic the patch
changes, and walks each register's data and enable pins back to register
outputs, ports, macro pins and the reset tree. That gives 602 logic cells.
``eco_top.tcl`` then reads the release's routed top and its extraction,
takes out the fill, and locks every other cell for the rest of the run. It
creates the copied cells with the registers' own names, joins each cone
input to the net that the routed top gives the same driver, behind the
input buffer for a port, moves each ``read_hold`` data pin to its new cone
and removes the 153 cells of the old cones that then drive nothing.

The stall gates, whose inputs all come from the release, stand at the mean
of their drivers in the port row. Every other new cell belongs to a group:
a counter (its sample flop, clock gate, 32 flops and incrementer), the read
register with its multiplexer, or the new cone of ``read_hold``. Registers
are grouped by name and logic by the registers that its outputs reach. Each
counter group and the read register have a region in free sites of the
release (specification, section 11.3), grown round a given centre until it
holds twice the group's cell area free. The flops stand in a serpentine
grid over their region in bit order, and the logic moves to the mean of the
pins it shares with nets of at most 16 pins and stays in its region. The
multiplexer's first level stands with the two counters that it selects.

Clock, reset and scan enable pins join their trees as the specification,
section 11.3, gives. Each clock gate drives 4 new buffers of 8 flops, and
the read register's 32 flops get 4 leaf buffers. Each of these 8 clock
units is driven by a new tap buffer beside the driver of a tree net, chosen
on the timer's placement estimates to come 0.19 ns before the register
block's mean, and once the top is routed and extracted, a unit whose flops
come early by more than 0.03 ns gets a trim buffer in front of its clock
pin, for at most two rounds. The ECO times its extraction with the kit's
capacitance scaled by 1.12 and 0.88 at the slow and fast corners, as
sign-off does. The new flops are placed as scan flops and spliced onto the
ends of the four ``clk_core`` chains in placed order, each chain ending on a
flop of the free clock. Repair runs with every release cell held and may
change only the ECO's own nets, to a setup margin of 1.2 ns. The nets that
gained or lost a pin are routed again, with new nets over 300 um on Metal4
and above, and a release clock net keeps its wiring unless its pins
changed. Antenna repair, detailed routing and fill follow, and one more
hold round runs on the extracted top if hold is short.

2 Result
========

The following table gives the cells that release 1.1.1 adds, by kind, from
the ECO's database against the release's, fill aside.

=================================== ======= ==========================================
Kind                                Cells   Note
=================================== ======= ==========================================
Logic from the patched netlist      602     the copied cones, none remapped by repair
Scan flops                          164     4 samples, 128 count bits, 32 read bits
Clock gates                         4       one per counter
Clock buffers                       20      4 under each gate, 4 leaves of the read
                                            register
Tap buffers                         8       one for each clock unit
Trim buffers                        9       added on the extracted top
Reset and scan enable buffers       7       2 reset, 5 scan enable
Repair: fanout and slew buffers     61      fanout 52, load slew 9
Total                               875     plan 850, goal at most 980
=================================== ======= ==========================================

The ECO removes 153 cells, all of ``read_hold``'s old next-state logic, and
moves and resizes none of the release's cells. The chains hold 795, 795,
795 and 794 flops, each ending on a flop of the read register.

The groups stand in these regions, which ``eco.rpt`` gives:

=========== ===== ======== ============================= ==========
Group       Cells Area um2 Region (x0 y0 x1 y1, um)      Free um2
=========== ===== ======== ============================= ==========
Counter 0   97    2,836    880 130 1000 250              6,664
Counter 1   97    2,836    885 7 995 117                 6,190
Counter 2   97    2,834    1285 130 1405 250             6,523
Counter 3   97    2,836    1285 4 1405 122               6,639
Read        112   2,709    1200 73 1310 183              6,234
=========== ===== ======== ============================= ==========

The clock units end as follows on the ECO's extraction at the slow corner
(``counter_clock.rpt``, arrivals against the register block's mean of 2.288
ns; the same figures at the fast corner lie between -0.063 and -0.007 ns).
The first column of taps is the tree net, the others the ECO's own.

=================== ============================ ============================= ================
Unit                Tap                          Trims                         Flops (ns)
=================== ============================ ============================= ================
Counter 0 gate      buf_4 on clknet_3_0_0        buf_4                         +0.050 to +0.064
Counter 1 gate      buf_8 on clknet_3_0_0        buf_1, buf_4                  +0.020 to +0.033
Counter 2 gate      buf_16 on counter 1's tap    buf_4                         +0.057 to +0.063
Counter 3 gate      buf_16 on counter 1's tap    none                          -0.069 to -0.040
Read leaf 16        buf_8 on clknet_leaf_3       buf_1, buf_4                  +0.035
Read leaf 17        buf_16 on clknet_7_0_0       buf_1                         -0.049
Read leaf 18        buf_4 on clknet_6_3_0        buf_4                         -0.020
Read leaf 19        buf_16 on clknet_7_0_0       buf_1                         -0.042
=================== ============================ ============================= ================

Every ``clk_core`` flop arrives between 2.218 and 2.369 ns there, and the
release's own flops moved by -0.005 to +0.035 ns (before 2.230 to 2.358
ns). The incremental global route ends with 64 gcell edges over the
adjusted capacity (902 in release 1.1), all with free physical tracks, and
detailed routing with 0 violations. The picture
``doc/images/stompbox_fec_eco.png`` marks the added cells.

.. image:: ../doc/images/stompbox_fec_eco.png
   :width: 600

3 Runs that decided the ECO
===========================

3.1 Release 1.1
---------------

The first build tapped each clock gate on the nearest leaf and put a
``sg13g2_buf_4`` under it for each eight flops. Sign-off then failed the
port skew, because a chain's last flop drives ``scan_out`` and counts as a
port register, and the counters' clock arrived 1.2 ns after the mean.
Taps chosen by arrival and ``sg13g2_buf_8`` groups brought that to 0.597
ns, and ending each chain on a flop of the free clock passed the check. In
the release the gates hung directly on tree nets at 1.499 and 0.933 ns
against a wanted 1.22 to 1.31 ns, because the wanted nets had no free load
or lay out of reach, so the counters came up to 0.6 ns after the mean,
sign-off read 1.052 ns of ``clk_core`` skew, and the hand-off read-back
failed on output hold. The 928 new cells had all started at ``read_hold``
and were legalized round it over x = 950 to 1,300 um, in and beside the
band's overflow column at 1,075 to 1,100 um, so each incrementer spread
over about 300 um (worst setup +0.416 ns) and the incremental route left
902 edges over.

3.2 Release 1.1.1
-----------------

Each change below was judged at the incremental global route
(``ECO_STAGE=global``) or on the ECO's routed top, one build a change, on 8
threads. Figures are the flow's, at the slow corner.

======================================================= ======== ======== ==========================================
Build                                                   Overflow Setup ns Clock
======================================================= ======== ======== ==========================================
Groups in free sites, gates tapped directly             45       +0.762   units -0.055 to +0.104 ns (estimates)
                                                                 (global)
+ first multiplexer level with its counters,            56       +1.360
repair to a 1.2 ns margin                                        (global)
Routed                                                  -        +1.445   flops 1.789 to 2.418 ns, release flops
                                                                          moved up to +0.221 ns
Taps through tap buffers beside the tree net's driver   -        -        release flops moved up to +0.092 ns
Read register on its own leaves, one new load a leaf    47       +1.413   sign-off: skew 0.300 ns, 530 release
                                                                          flops moved by more than 0.03 ns
Extraction scaled as sign-off, re-tap on the routed top -        -        register block mean moved 2.279 to
                                                                          2.337 ns over the rounds, dropped
Taps only on short nets, one a net                      49       -        units +0.06 to +0.32 ns, none early
Trim buffers, taps aimed early, early taps preferred    58       +1.076   one unit on a level-1 net with 4 delay
                                                                          cells, dropped
No tap on the first three levels or the banks' clock,   64       +1.056   flops 2.218 to 2.369 ns, kept
two taps a net, at most two trims
======================================================= ======== ======== ==========================================

The direct taps loaded upper tree nets with long stubs, which delayed the
release's flops beneath them by up to 0.22 ns. A tap buffer beside the tree
net's driver keeps the stub short, but any tree net whose pins change is
rerouted, and rerouting a trunk moved hundreds of the release's flops at
sign-off, so the taps now avoid the tree's first three levels and a tree
net takes two taps at most. The placement estimates read the new clock
wires 0.03 to 0.13 ns short against the extraction, and on the build with
the read register's own leaves the flow's nominal extraction gave 0.215 ns
of ``clk_core`` skew where sign-off gave 0.300 ns, so the taps aim early on estimates and the trims close the rest on
the scaled extraction, where only the ECO's own nets change. A re-tap on
the routed top was dropped because each round rerouted tree nets again and
moved the register block's mean by up to 0.06 ns. Delay cells are kept out
of the final build: the only unit that needed them hung on a level-1 net.

The equivalence check of sign-off leaves registers undecided, all in the
marker correlator, which the ECO does not touch (section 5). The same
routed netlist compared with the release's own synthesis differs only in
the 32 changed ``read_hold`` bits and lacks a partner only for the 164 new
flops, so the correlator's cells are the release's, and the patched RTL's
new synthesis maps its sums differently. ``make eco-equivalence`` proves
the routed netlist equal to the patched RTL with both clocks, and fails on
a copy with one incrementer gate changed from an XOR to an AND.

4 Function
==========

The bench case ``decoder_stall`` (in ``eco/decoder_stall/bench.patch``)
holds each decoder port's ready low in a pattern of its own (1 of 3, 3 of
8, 7 of 29 and 40 of 97 cycles), counts the stalls at the ports, and reads
the four counters 73 times: 48 times in mid-traffic, after two core resets
and two register-port resets alone, in the first ``clk_reg`` cycle after
each reset, and exactly once traffic has drained. Each read must lie
between the counts at the rise of ``reg_req`` and of ``reg_ack``.
``MONITOR_RESULT``, address 0x019 and writes to the counters are checked
beside them. Over the run the ports stalled 1,537, 2,412, 991 and 2,309
cycles.

The unit bench ``stall_counters`` (``tb/unit/stall_counters_tb.sv``, in the
same patch) holds the register bridge and ``control_registers`` of the
patched copy. It drives ``decoder_stall`` at each falling edge of
``clk_core``, with each port off, always stalled, in its pattern above, or
stalled at random in one cycle of four. Its reference keeps a stall sample
and a count for each port as the specification, section 11.1, gives them.
The bench sees the cycle in which the core performs each access, so every
read is checked exactly against the count of that cycle and not against a
window. Most reads are made by the bench itself on the core side of the
access port, which lets it read a counter in every cycle. The rest go
through the register port, where ``reg_rdata`` must equal what the core
read for the acknowledged access. The following table gives the parts of
the bench.

=============================================== ============================================
Part                                            Checked
=============================================== ============================================
Start-up reset with every port stalled          each counter read in the 24 cycles after it
Periodic patterns                               each counter read in 400 cycles running
Random stalls                                   3,000 steps of counter reads, reads of
                                                0x000, 0x013, 0x014 and 0x019 just after
                                                them, and ignored writes to the counters
Wrap                                            each counter loaded with 2\ :sup:`32` - 4 - N
                                                and read in every cycle across the wrap
Core reset alone in mid-traffic (8)             read in every cycle from the first after it
Reads through the register port                 200 rounds with reads of 0x014 and 0x019
                                                and writes to the counters
Core reset alone, then a read (8)               read in the first ``clk_reg`` cycle after it
Core reset in mid-access of a read (12)         the acknowledge carries its own access's count
``clk_reg`` reset alone in mid-traffic (8)      running count read in its first cycle after
``clk_reg`` reset in mid-access of a read (8)   request held, the new access checked
=============================================== ============================================

The count has no write path at the register port, so the bench forces each
counter's flops to its load value for one cycle in which no stall is
sampled. In the run at commit 52c4aba the bench made 5,458 counter reads at
the core side, 9 of them in the first cycle after a core reset, and counted
252 counter reads through the register port. It checked 966 reads just
after a counter read and 499 writes, and saw each counter pass 0xFFFFFFFF,
wrap to 0 and count on. It fails when any of these figures falls below its
floor.

``make eco-mutants`` applies each of the ten mutations in
``eco/decoder_stall/mutations/`` to its own copy of the patched sources and
runs the unit bench and the top case ``decoder_stall`` on that copy, once
both have passed on an unmutated copy. It fails on a survivor, on a
mutation that does not apply and on an unmutated copy that fails. The run
at commit 52c4aba took 333 s on 4 threads and gave the following table.

=============================================== ============ ============= ========
Mutation                                        Unit bench   decoder_stall Outcome
=============================================== ============ ============= ========
None (unmutated copy)                           pass         pass          -
Lane 0 and 1 stall nets swapped                 pass         FAIL          caught
Stall formed as valid and ready                 pass         FAIL          caught
Counter not cleared by the core reset           FAIL         FAIL          caught
Counter cleared by ``rst_reg_n``                FAIL         FAIL          caught
Read register not cleared by other accesses     FAIL         FAIL          caught
Address decode 0x014 to 0x017                   FAIL         FAIL          caught
Ready alone, valid ignored                      pass         FAIL          caught
A write clears the counter                      FAIL         FAIL          caught
Address decode 0x016 to 0x019                   FAIL         FAIL          caught
Stall sample skipped (count one cycle early)    FAIL         pass          caught
=============================================== ============ ============= ========

The unit bench stops at its first error. For the skipped sample and the
held read register it reported::

    access to 0x015 (write 0) gave read data 0x00000001, expected 0x00000000
    access to 0x019 (write 0) gave read data 0x0000019c, expected 0x00000000

The first is the second cycle after the start-up reset, so the skipped
sample is now caught by the unit bench, while the top case still passes it.
The unit bench holds no stall gates, so the three mutations of the gates in
the top pass it and only the top case catches them. The ``rst_reg_n``
mutation adds a port to ``control_registers`` that the unit bench leaves
open. The open input reads 0 and holds the counters clear, so the unit
bench fails that mutant without testing a ``clk_reg`` reset, and only the
top case catches it on its merits.

Each check of the unit bench was seen to fail once. The mutations fail the
read data check, and edited copies failed the others: the bridge returning
``read_hold`` with bit 0 inverted, ``access_done`` dropped at addresses with
bit 3 set, the bridge accessing the address with bit 0 inverted, the
acknowledge synchronizer reset by ``rst_reg_n`` instead of the core reset
(``reg_ack`` in core reset, and an acknowledge with no access completed), a
counter load with every port stalled, the bench's phases cut (every floor),
and a bridge that never acknowledges (watchdog). The mutation run exited 1
on an unmutated copy that carried the skipped sample (``the unmutated copy
does not pass``), on a mutation whose context no longer matched (``does not
apply``) and on a change of a comment alone (``survived``).

The following table gives the run times on 4 threads.

============================================================= =======
Run                                                           Time
============================================================= =======
``make eco-unit``: lint and three unit benches, built anew    33 s
CI step ``ci-unit-stompbox_fec_eco`` from a new patched copy  39 s
Stall counter bench alone, build and run                      7-11 s
``make eco-mutants``: 11 copies, both benches on each         333 s
============================================================= =======

CI runs ``make eco-unit`` as the step ``ci-unit-stompbox_fec_eco`` after
the ECO's function checks. The release's register bridge bench connects the
new ``decoder_stall`` input to 0 in the patched copy.

5 Sign-off and own checks
=========================

The release 1.1.1 run gave the ECO's configuration SIGNOFF OPEN with 31
checks passed and the equivalence item open, with 6 of 3,312 registers
undecided (7 in release 1.1), all in the marker correlator. Its frozen
comparison reads 875 cells added, 153 removed, 0 resized, 0 moved and
1,743 nets rerouted, so the goals hold. Worst setup went from +1.493 ns in
release 1.0.1 (+0.416 ns in release 1.1) to +1.431 ns, on a counter's
incrementer, worst hold from +0.064 to +0.047 ns, and ``clk_core`` skew
from 0.119 ns (1.052 ns in release 1.1) to 0.192 ns. Flat timing across
both levels gives +1.173 ns of setup and +0.015 ns of hold. Scan shift
passed through all 25 chains (15,344 flops, longest 795), and the hand-off
read-back passed at every corner. ``runs/release_1.1.1.rst`` tables each
mode and corner against releases 1.0.1 and 1.1.

6 Not run
=========

The ECO was built at 8 threads only. The kit's stricter antenna deck was not run on the ECO's
GDS. ``make eco-mutants`` runs outside CI and outside ``make signoff``.
