.. =====================================================================
.. eco_decoder_stall.rst   decoder stall counters as an ECO
.. =====================================================================

=============================
ECO: decoder stall counters
=============================

Release 1.1 adds the four decoder stall counters of the specification,
section 11, to the routed top of release 1.0.1 by a scripted ECO
(``make eco-top``). The RTL change and the bench case are patches in
``eco/decoder_stall/``, which the build applies to a copy of the frozen
sources, so ``make finish-top`` still rebuilds the release's database
exactly. The lane is not touched. This record gives the build of the ECO
in the release 1.1 run (commit c9c71e3) unless a paragraph names another.

1 Method
========

The patched top was synthesized with the release's script. ``cones.py``
took from that netlist the 164 new flops, the 4 new clock gates and the 32
bits of the bridge's ``read_hold``, whose next-state logic the patch
changes, and walked each register's data and enable pins back to register
outputs, ports, macro pins and the reset tree. That gave 602 logic cells,
46 of them synthesis buffers. ``eco_top.tcl`` then read the release's
routed top, took out the fill, and locked every other cell for the rest of
the run. It created the copied cells with the registers' own names and
joined each cone input to the net that the routed top gives the same
driver, behind the input buffer for a port. It moved each ``read_hold``
data pin to its new cone and removed the 153 cells of the old cones that
then drove nothing.

The stall gates, whose inputs all come from the release, started at the
mean of their drivers in the port row, and the other new cells at the
``read_hold`` flops, from where they moved to the mean of their short nets
before legalization. Clock, reset and scan enable pins were joined to the
nearest net of their tree with fewer than 8 loads, and new buffers took
the rest. Each new clock gate drives 4 new buffers of 8 flops. The new
flops were placed as scan flops and spliced onto the ends of the four
``clk_core`` chains in placed order. Repair then ran with every release
cell held, the nets that gained or lost a pin were routed again with the
release's layer adjustments (new nets over 300 um on Metal4 and above),
antenna repair and detailed routing followed, and the rows were refilled.

2 Result
========

The following table gives the cells that the ECO added, by kind. The
counts come from the ECO's DEF against the release's, fill aside.

=================================== ======= =============================================
Kind                                Cells   Note
=================================== ======= =============================================
Logic from the patched netlist      517     of 602 copied; repair remapped the rest
Scan flops                          164     4 samples, 128 count bits, 32 read bits
Clock gates                         4       one per counter
Clock buffers                       17      4 under each gate, 1 leaf buffer
Reset and scan enable buffers       8       1 reset, 7 scan enable
Repair: remapped gates              102     setup repair of the incrementers
Repair: fanout and slew buffers     82      fanout 53, rebuffer 26, load slew 3
Repair: hold buffers                31      scan links into the gated counters
Antenna diodes                      3
Total                               928     plan 850, goal at most 980
=================================== ======= =============================================

The ECO removed 153 cells, all of ``read_hold``'s old next-state logic, and
moved and resized none of the release's cells. The scan chains end as
follows::

    chain  clock      flops  first                                            last
    0      clk_core     795  u_bridge.access_address\[5\]$_DFFE_PP0P_         u_registers.stall_sample\[3\]$_DFF_PP0_
    1      clk_core     795  u_aligner.queue_grant\[0\]\[45\]$_DFFE_PP_       u_registers.stall_read_data\[7\]$_DFFE_PP0P_
    2      clk_core     795  u_aligner.queue_grant\[1\]\[62\]$_DFFE_PP_       u_registers.stall_read_data\[5\]$_DFFE_PP0P_
    3      clk_core     794  u_shifter.out_late_data\[25\]$_DFFE_PP_          u_registers.stall_read_data\[31\]$_DFFE_PP0P_
    4      clk_reg      133  u_bridge.command_address\[4\]$_DFFE_PP_          u_bridge.command_wdata\[28\]$_DFFE_PP_

The four stall nets run as the following table gives, on the flow's
extraction at the slow corner. Each leaves its gate in the port row, is
driven along the row to a channel's mouth, runs down the channel and is
buffered again where it enters the band.

===== ======================== ========= ================
Lane  Gate (x, y in um)        Wire (um) Setup slack (ns)
===== ======================== ========= ================
0     50, 1858 (channel 0/1)   2,924     -
1     801, 1858 (channel 0/1)  2,264     +3.316
2     1550, 1858 (channel 1/2) 2,293     +3.196
3     2297, 1858 (channel 1/2) 2,983     +3.222
===== ======================== ========= ================

The slack of lane 0's net was not printed by the script that read the
others. Sign-off's own figures follow in section 3.

The clock gates' tap was chosen from the timer's arrivals on placement
estimates. The gate and its buffers delay the counters' clock by 0.89 to
0.98 ns, so three gates hang on a net at 1.499 ns and the fourth, whose
first choice was full, on one at 0.933 ns, against a wanted tap of 1.22 to
1.31 ns for the register block's mean of 2.197 ns::

    clock gate u_registers.g_stall_counter\[0\].u_gate_counter.u_cell: subtree 0.912 ns, tap wanted at 1.285 ns, taken at 1.499 ns on clknet_6_2__f_clk_core
    clock gate u_registers.g_stall_counter\[3\].u_gate_counter.u_cell: subtree 0.982 ns, tap wanted at 1.215 ns, taken at 0.933 ns on clknet_3_0_0_clk_core

The incremental global route left 902 gcell edges over the adjusted
capacity by 1,206 tracks, all with free physical tracks, in the rows round
the added cells, and detailed routing ended with 0 violations. The picture
``doc/images/stompbox_fec_eco.png`` marks the added cells: all but the
stall gates and their drivers stand in the band east of the map banks,
from x = 950 to 1,300 um.

.. image:: ../doc/images/stompbox_fec_eco.png
   :width: 600

3 Runs that decided the ECO
===========================

The first build tapped each clock gate on the nearest leaf and put a
``sg13g2_buf_4`` under it for each eight flops. Sign-off then failed the
port skew, because a chain's last flop drives ``scan_out`` and counts as a
port register, and the counters' clock arrived 1.2 ns after the mean::

    fail port_skew/func/slow_1p08V_125C/clk_core: 1.1987 ns (at most 0.5), u_registers.g_stall_counter[3].count[16]$_DFF_PP0_/CLK at 3.559, mean 2.36; 3 of 148 port registers over

Taps chosen by arrival and ``sg13g2_buf_8`` groups split by location
brought that to 0.597 ns and the clock slew at the counters from 180 to
under 150 ps. Ending each chain on a flop of the free clock then passed the
check. The same build first lost 17 ps of hold after routing on the scan
links from the read register into the counters, and a hold buffer that
repair had put on the reset tree cut the block's recovery slack from 2.2
to 0.25 ns. Repair now changes only the ECO's own nets, and one more hold
round on the extracted routed top closes the links. Spreading the new cells
with a free site on each side left the overflow at 898 edges and added 63
cells, so it was dropped.

The equivalence check of sign-off leaves 6 registers undecided, all in
the marker correlator, which the ECO does not touch::

    error registers: 6 of 3312 registers' next states are undecided: u_correlator.stage3_end_high[4], u_correlator.stage3_end_high[5], u_correlator.stage3_end_low[4], u_correlator.stage3_end_low[5], u_correlator.stage3_end_low[6] and 1 more

The same routed netlist compared with the release's own synthesis differs
only in the 32 changed ``read_hold`` bits and lacks a partner only for the
164 new flops, so the correlator's cells are the release's, and the patched
RTL's new synthesis maps its sums differently. ``make eco-equivalence``
proves the routed netlist equal to the patched RTL with both clocks (58 s,
equivalent), and fails on a copy with one incrementer gate changed from an
XOR to an AND (not equivalent). The item stands in ``signoff/pending``.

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
sampled. In the run at commit 96e4c25 the bench made 5,458 counter reads at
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
at commit 96e4c25 took 333 s on 4 threads and gave the following table.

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

The release 1.1 run gave the ECO's configuration SIGNOFF OPEN with 31
checks passed and the equivalence item open, and its frozen comparison
figures read 925 cells added, 153 removed, 0 resized, 0 moved and 2,127
nets rerouted (the script's own count of 928 added includes 3 antenna
diodes that the comparison leaves out). The goals hold: no release cell
moved or resized, and 925 cells added against at most 980. Setup and hold
of the top before and after the ECO at each mode and corner, the flat
timing and the own checks on the ECO's database are tabled in
``runs/release_1.1.rst``: worst setup went from +1.493 to +0.416 ns, on a
counter's incrementer, and worst hold from +0.064 to +0.065 ns. Scan shift
passed through all 25 chains (15,344 flops, longest 795).

6 Not run
=========

The read-back of the top's hand-off views fails on output hold, because it
takes the views' longest clock path, now the counters' gated branch, as the
register latency (``runs/release_1.1.rst``, section 2). The ECO was built at
8 threads only. The kit's stricter antenna deck was not run on the ECO's
GDS. ``make eco-mutants`` runs outside CI and outside ``make signoff``.
