.. =====================================================================
.. integration.rst   integration notes for the chip team
.. =====================================================================

==================================
Stompbox-FEC integration notes
==================================

1 Block
=======

Stompbox-FEC is a hard block in IHP SG13G2 with the top cell
``stompbox_fec``. It holds four placed copies of the partition ``fec_lane``,
two 256x32 map banks and the analog team's process monitor. The ports and
their protocols are given in the *Stompbox-FEC interface*, and the
behaviour behind them in the *Stompbox-FEC specification*.

Every measured figure in these notes comes from release 2.2, the 125 MHz
grade with ``clk_core`` at 8.0 ns, with spare cells at both levels and a
revision byte that a metal change can rewrite. It comes from commit
057d0a9, built from a clean checkout by ``make signoff``, which ran the
whole sign-off of both levels. Releases 2.0 (commit 949635a) and 2.1
(commit c94d8f7) have the same pins and outline without spares, and
release 1.2 (commit 1c4b06a) is the 100 MHz grade.
Figures marked as sign-off are read from those runs, and the others from
the layout flow's reports and the project's own checks on the same
layouts. Releases 1.1 and later add the registers ``DECODER_STALL0`` to
``DECODER_STALL3`` (interface, section 8) and change no port, pin or
outline. Release 2.4 (commit bac3637) has the same pins, outline and
budgets, with a top laid out again from the merged RTL (section 11.2); its
measured figures are in its run record, ``runs/release_2.4.rst``. Release
2.4.1 (commit b21f3b9) has the same outline and budgets and 26 scan chains
(sections 7 and 11.3); its measured figures are in
``runs/release_2.4.1.rst``. Release 2.4.2 (commit a9bbff4) has the pins,
outline and budgets of release 2.4.1 (section 11.4); its measured figures
are in ``runs/release_2.4.2.rst``, and the chain table of section 7 is its
own.

2 Outline
=========

The block is a rectangle with its origin at the lower left corner of the
die. The following table gives the outline and the placed macros, which
the pin table's script of section 3 prints as well.

=========================== ================== ===================================
Item                        Value (um)         Note
=========================== ================== ===================================
Die                         2985.60 x 1866.06  5,571,311 um2, aspect ratio 1.5999
Core                        (3.84, 3.78) to
                            (2981.76, 1862.28)
Lanes ``u_lane0`` to 3      729.12 x 1583.82   R0, y from 268.38, west to east
Lane x origins              4.32, 753.60,      20.16 um channels
                            1502.88, 2252.16
Map banks                   (3.84, 3.78) to    two banks side by side, MX
                            (857.28, 122.56)
Process monitor             (2861.76, 3.78) to R0, 20 um halo to the west and
                            (2981.76, 93.78)   north
=========================== ================== ===================================

3 Pins
======

Signal pins stand on the die edge, 0.20 um wide and 1.00 um deep, at a
pitch of 2.88 um on the north and south edges and 1.26 um on the west edge.
Each decoder port stands above its own lane. The scan inputs and outputs
alternate (``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, and so on). The
following table lists the pins by side, from west to east and from south to
north. Positions are the pin centres along their edge, and for the supply
straps the centres across the die.

============================== ===== ========= ================ ============================
Pins                           Side  Layer     Interface        Position (um)
============================== ===== ========= ================ ============================
``dm_ready``                   west  Metal3    demapper         140.70
``dm_valid``                   west  Metal3    demapper         141.96
``dm_side[23:0]``              west  Metal3    demapper         143.22 to 172.20
``dm_llr[63:0]``               west  Metal3    demapper         173.46 to 252.84
``dec0_last``                  north Metal4    decoder 0        54.72
``dec0_ready``                 north Metal4    decoder 0        57.60
``dec0_valid``                 north Metal4    decoder 0        60.48
``dec0_desc[31:0]``            north Metal4    decoder 0        63.36 to 152.64
``dec0_data[63:0]``            north Metal4    decoder 0        155.52 to 336.96
``dec1_last``                  north Metal4    decoder 1        804.00
``dec1_ready``                 north Metal4    decoder 1        806.88
``dec1_valid``                 north Metal4    decoder 1        809.76
``dec1_desc[31:0]``            north Metal4    decoder 1        812.64 to 901.92
``dec1_data[63:0]``            north Metal4    decoder 1        904.80 to 1086.24
``dec2_last``                  north Metal4    decoder 2        1553.28
``dec2_ready``                 north Metal4    decoder 2        1556.16
``dec2_valid``                 north Metal4    decoder 2        1559.04
``dec2_desc[31:0]``            north Metal4    decoder 2        1561.92 to 1651.20
``dec2_data[63:0]``            north Metal4    decoder 2        1654.08 to 1835.52
``dec3_last``                  north Metal4    decoder 3        2302.56
``dec3_ready``                 north Metal4    decoder 3        2305.44
``dec3_valid``                 north Metal4    decoder 3        2308.32
``dec3_desc[31:0]``            north Metal4    decoder 3        2311.20 to 2400.48
``dec3_data[63:0]``            north Metal4    decoder 3        2403.36 to 2584.80
``reg_ack``                    south Metal4    register         1066.56
``reg_req``                    south Metal4    register         1069.44
``reg_we``                     south Metal4    register         1072.32
``reg_addr[11:0]``             south Metal4    register         1075.20 to 1106.88
``reg_wdata[31:0]``            south Metal4    register         1109.76 to 1199.04
``reg_rdata[31:0]``            south Metal4    register         1201.92 to 1291.20
``rst_core_n``                 south Metal4    clock, reset     1489.92
``clk_core``                   south Metal4    clock, reset     1492.80
``clk_reg``                    south Metal4    clock, reset     1495.68
``rst_reg_n``                  south Metal4    clock, reset     1498.56
``scan_en``                    south Metal4    test             1501.44
``test_mode``                  south Metal4    test             1504.32
``scan_in[25:0]``              south Metal4    test             1507.20 to 1651.20
``scan_out[25:0]``             south Metal4    test             1510.08 to 1654.08
``VDD_MON``                    east  TopMetal2 monitor supply   y = 28.78, 8 um wide
``VSS``                        die   TopMetal2 core supply      16 straps, y = 53.78 to 1858.00
``VDD``                        die   TopMetal2 core supply      14 straps, y = 117.78 to 1781.78
============================== ===== ========= ================ ============================

The table is printed from the routed layout by::

    openroad -no_init -no_splash -exit scripts/pin_table.tcl

which reads ``build/stompbox_fec/final.def`` (or the DEF named by
``LAYOUT``), prints the die, the core and the placed macros as well, and
fails on a port without a shape or outside every interface.

4 Power
=======

``VDD`` and ``VSS`` are horizontal TopMetal2 straps, 4 um wide, that run
across the whole die and are the block's supply pins. Each strap also has a
short pin shape at the west and east die edges. They join the lanes'
TopMetal1 supply pins and the band's TopMetal1 straps. No core ``VDD``
strap crosses the monitor. The first ``VSS`` strap lies over the monitor and
joins its ``VSS`` pin.

``VDD_MON`` feeds only the monitor, at 1.2 V and 0.4 mA. It is a TopMetal2
strap, 8 um wide, from the monitor's ``VDD_MON`` pin to the east die edge,
where it is the block's ``VDD_MON`` pin. The chip must bring a separate
1.2 V supply to that pin and must keep its own routing out of the monitor's
keep-out, which is the monitor with a 20 um halo to the west and north.
The halo holds no cells and no routing but the monitor's own nets.

The static drop limit of 3% on each core rail is shared between the levels
because their drops add. The following table gives the shares and the
drops that sign-off measured.

=============== ============= ============== =================== =========
Rail            Lane share    Top share      Measured (lane,     Total
                                             top, sign-off)
=============== ============= ============== =================== =========
``VDD``         1.0%          2.0%           0.039%, 0.177%      0.216%
``VSS``         1.0%          2.0%           0.060%, 0.104%      0.164%
``VDD_MON``     -             2.0%           -, 0.014%           0.014%
=============== ============= ============== =================== =========

The drops come from the sign-off runs of release 2.2, with the workload's
activity at the typical corner. The monitor's views draw 0.4 mA from
``VDD_MON`` at 1.2 V, and sign-off reads a drop of 0.172 mV on it, from the
block's ``VDD_MON`` pin to the monitor's own pin. The chip's own drop up to
the block's pins comes on top of these figures.

5 Clocks
========

The following table gives the clocks.

============ =========== =========== ============================================
Clock        Functional  Scan shift  Use
============ =========== =========== ============================================
``clk_core`` 125 MHz     25 MHz      datapath, demapper and decoder ports
``clk_reg``  50 MHz      25 MHz      register port, asynchronous to ``clk_core``
============ =========== =========== ============================================

The uncertainty is 300 ps for setup on ``clk_core``, 600 ps on ``clk_reg``
and 50 ps for hold on both. Every port budget is counted from the mean
clock arrival at the block's registers, so the chip sees each budget at
the clock pin plus the insertion delay below. The following table gives
the insertion delay of release 2.2, from its sign-off unless the row
names another source. The rows from the clock report and the flat timing
are read from the same run of ``make signoff`` at commit 057d0a9.

=================================== ============== ============== ===========
Figure (ns)                         Slow           Fast           Source
=================================== ============== ============== ===========
``clk_core``, top registers, mean   2.463          1.000          sign-off
``clk_core``, top registers, skew   0.181          -              sign-off
``clk_core``, port registers,       0.092          -              sign-off
largest offset from the mean
``clk_core``, lane registers, mean  2.370 to 2.402 1.009 to 1.033 flat timing
``clk_core`` at the lane clock pins 0.675          0.295          clock report
``clk_reg``, registers, mean        0.602          0.244          sign-off
``clk_reg``, registers, skew        0.017          0.008          clock report
Map bank clock lead                 1.094          0.436          clock report
=================================== ============== ============== ===========

The top's registers hang on a hand-built trunk whose delay puts their mean
at the lanes' register mean (specification, section 13.2). The lane's
own tree has two-drive leaves from release 2.2, which put its registers
about 0.1 ns later than in release 2.1, and the band's trunk follows them,
so the insertion delay is 0.13 ns longer at the slow corner than in release
2.1 (2.334 ns). The lanes' clock pins are fed by a mirrored branch of their
own, within 0.030 ns of each other.

Sign-off gives one skew figure for all corners, counted over the top's own
registers. The lane figures come from the flat timing of both levels, one
mean for each lane, with every register counted midway between its early
and late arrival. The rest is printed by the top's clock report at the end
of the layout flow (``reports/final_tree.rpt`` in the top's build folder).

Timed flat across both levels on the sign-off extraction, the block has a
worst setup slack of +0.569 ns and a worst hold slack of +0.065 ns over
both modes and both corners, with ``clk_core`` at 8.0 ns.

6 Resets
========

``rst_core_n`` and ``rst_reg_n`` are low active, asserted asynchronously
and released through two-flop synchronizers in their own domains, one in
the top and one in each lane for ``rst_core_n``. A reset of one domain
alone leaves the other running, as the following table gives.

=============== ==================================================================
Reset           What it does alone
=============== ==================================================================
``rst_core_n``  ``dm_ready``, every ``decN_valid`` and ``decN_last`` are low and
                no ``reg_ack`` is given. Words in flight are lost, configuration,
                counters and the monitor return to their reset values and the map
                banks keep their contents. A pending register access completes
                after the reset.
``rst_reg_n``   ``reg_ack`` and ``reg_rdata`` are low. The datapath, configuration
                and map banks are not affected, and a half-done access is dropped
                without a second one.
=============== ==================================================================

Both resets may be released at any time relative to either clock. In
functional mode the core reset's path is bounded by 8.0 ns and the register
port reset's by 10 ns to their synchronizers,
and in ``test_mode`` every synchronized reset follows its port directly.

7 Scan
======

Every flop is a scan flop. The block has 26 chains from release 2.4.1, each
on one clock, as the following table gives. The lengths are those of
release 2.4.2, whose chains hold the spare flops (16 at the top, 20 in each
lane).

=========== ============ ============================ ==========================
Chains      Clock        Flops                        Location
=========== ============ ============================ ==========================
0 to 4      ``clk_core`` 751, 752, 752, 752, 752      top
5           ``clk_reg``  132                          top
6 to 25     ``clk_core`` 605, 606, 605, 606, 606      lane ``N`` on 5N+6 to 5N+10
=========== ============ ============================ ==========================

Releases 2.0 to 2.4 have 25 chains, with the top's ``clk_core`` flops on
chains 0 to 3, its ``clk_reg`` flops on chain 4 and lane ``N`` on 5N+5 to
5N+9. The longest chain holds 752 flops, against the specification's 800.
The grant records' 508 flops, the stall counters' 164 flops and the spare
flops are stitched by location with the other flops. A shift is done as
follows.

1. Hold ``test_mode`` and ``scan_en`` at 1 and both resets high.
2. Run ``clk_core`` and ``clk_reg`` at 25 MHz (40 ns).
3. Drive each ``scan_in`` bit and sample each ``scan_out`` bit of a chain
   on that chain's own clock, with 10 ns outside the block in both
   directions. A chain is unloaded after as many cycles as it holds flops.

The scan shift simulation shifts a pattern through every chain of a
routed netlist (``make scanshift-lane`` and ``make scanshift-top``), and it
passed at both levels of release 2.2. Capture patterns are not part
of the block.

8 Process monitor
=================

A measurement is started and read over the register port as follows.

1. Write the settle time to ``MONITOR_SETTLE`` and the window ``N`` in
   ``clk_core`` cycles to ``MONITOR_WINDOW``.
2. Write 1 to ``MONITOR_CONTROL``. The monitor is enabled, and after the
   settle time ``gate`` is high for exactly ``N`` cycles.
3. Poll ``MONITOR_RESULT`` until bit 31 (valid) is set, or ``STATUS[4]``.
   The block sets it once the monitor's ``done`` has passed its two-flop
   synchronizer and the count has been copied.
4. Read the count from ``MONITOR_RESULT[15:0]``. The oscillator frequency is
   the count divided by ``N`` times the ``clk_core`` period (8.0 ns). The
   count wraps at 65,536, so ``N`` is chosen to keep it below that
   (specification, section 8).

The monitor holds its count steady while ``done`` is high, and the copy is
taken only behind the synchronized ``done``, so the count crosses without
an edge relation, bounded by 8.0 ns. The pulse width at the ``gate`` pin
differs from ``N`` times 8.0 ns by -23.8 ps at the slow corner and -9.9 ps
at the fast corner on the parasitics that sign-off extracted (``make
pulsewidth`` on release 2.2), against the specification's 150 ps.

9 Routing layers
================

The following table gives the layers that each level uses.

============ =================== =================== ========================= =========================
Level        Signals             Clock               Pins                      Power
============ =================== =================== ========================= =========================
``fec_lane`` Metal2 to Metal5    Metal3 to Metal5    signals Metal4,           Metal1 rails, Metal5 and
                                                     supplies TopMetal1        TopMetal1 straps
Top          Metal2 to TopMetal1 Metal3 to TopMetal1 Metal3 (west),            Metal1 rails, TopMetal1
                                                     Metal4 (north, south),    and TopMetal2 straps
                                                     TopMetal2 (supplies)
============ =================== =================== ========================= =========================

The lane's abstract obstructs Metal1 to TopMetal1 over the whole lane, so
it leaves only TopMetal2 free above it, where the top places its supply
straps. The top uses every layer of the kit up to TopMetal2, which carries
its supply straps at a pitch of 128 um. The block leaves no layer free
for chip routing above it. Chip wires that cross the block on TopMetal2
between its straps were not considered and are not checked.

10 Hand-off views
=================

``make handoff`` delivers each level in its own folder (``fec_lane`` and
``stompbox_fec``), with a manifest that gives each file's generating
command, source, commit and MD5 sum. The files of both levels come from
release 2.2. The following table lists the files of one level
(``LEVEL``), where ``CORNER`` is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``.

======================================= ======== ======================================
File                                    Corner   Content
======================================= ======== ======================================
``LEVEL.gds``                           all      layout
``LEVEL.lef``                           all      abstract
``LEVEL_CORNER.lib``                    each     timing view, written on the flow's
                                                 extraction
``LEVEL.v``, ``LEVEL_power.v``          all      netlist without and with supply pins
``LEVEL_slow_1p08V_125C.spef``          slow     sign-off's extraction
``LEVEL_typ_1p20V_25C.spef``            typical  the flow's extraction
``LEVEL_fast_1p32V_m40C.spef``          fast     sign-off's extraction
``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` all      constraints of each mode
``LEVEL_spares.txt``                    all      spare cells with place and pin nets,
                                                 and at the top the revision byte's
                                                 tie cells
======================================= ======== ======================================

The slow and fast SPEF are those on which the level was signed off. They
hold one extraction with its capacitance scaled by 1.12 and 0.88, and equal
resistance. The manifest names their sign-off run and the sha256 of the
final DEF that the run read, and the hand-off fails unless that DEF is the
level's layout. The typical SPEF is the flow's nominal extraction, which
is tied to no sign-off run. Release 1.2's read 3.1% (lane) and 2.0% (top) more wire
capacitance than sign-off's typical figure, and those of releases 2.0 and
2.1 were not compared.

11 Spare cells and metal-only changes
=====================================

Both levels hold fixed groups of spare cells for changes made in metal
alone, which keep the chip's base layers (specification, section 14). The
lane has 10 groups of 26 cells in its logic column, each with two scan
flops, and the top's band has 16 groups of 25 cells, each with one. A group
also holds four NAND2, four NOR2, four inverters, two MUX2, two AOI21, an
XOR2 and a BUF4. Every place in a level's rows lies within 300 um of a
group. ``LEVEL_spares.txt`` lists every spare cell with its place and the
net on each pin.

Every functional input of a spare cell is tied, data and select low and
the flops' reset high, through tie cells of at most eight loads each, and
every other output is open. The spare flops are clocked from a leaf of
``clk_core``'s tree and stand in the scan chains like any flop, so a change
that uses one keeps full scan. Each spare flop's scan input comes from the
flop before it in its chain, and its output feeds the next one.

A metal-only change is made as follows.

1. Take the spare cell nearest to the logic to be changed from the view,
   and the tie net on each input that the change needs.
2. Cut the input's connection to its tie net and connect it to the new
   driver. Connect the spare output to its new loads, cutting their old
   drivers. Leave any unused input on its tie net.
3. For a spare flop, keep its clock, scan enable, scan input and output as
   they are, and connect D and, where the change needs it, RESET_B.
4. Route the new connections on the metal and via layers alone. No cell
   may be added, removed, moved, turned or resized, and fill stays.
5. Check the result with the sign-off command's ``[frozen]`` table, with
   ``base_layers`` kept, against the final database of the level's release,
   with the level's sign-off run and its own targets.

``make revision-trial`` makes such a change on release 2.4.2's top, moving
revision bits 0 and 1 to their high cells (a byte of 0x07, which no release
uses), and the sign-off command's ``[frozen]`` table passes on it with the
base layers, pins and outline unchanged.

The revision byte, the low byte of ``ID``, records such a change. Its eight
bits come from pairs of tie cells in one fixed block of the top,
``u_registers.u_revision.u_bitN_high`` and ``u_bitN_low``. The view lists
each pair, the cell that now holds the bit's net, the net's readers and the
byte they spell. To change bit ``N``, the bit's net is cut from the output
of the cell that drives it and joined to the output of the other cell of
the pair, within the block. Any bit can be changed this way, and the upper
24 bits of ``ID`` cannot.

The revision byte counts the mask sets delivered, as the following table
gives.

======== ======= ========== ================================================
Revision ``ID``  Release    Mask set
======== ======= ========== ================================================
0x01     ...C001 2.2        every layer
0x02     ...C002 2.3        metal and via layers on release 2.2's base
                            layers
0x03     ...C003 2.4        every layer
0x03     ...C003 2.4.1      every layer
0x04     ...C004 2.4.2      every layer
======== ======= ========== ================================================

Releases before 2.2 read 0x5BFEC001 from a constant of the RTL.

11.1 Release 2.3
----------------

Release 2.3 is a change of this kind on the routed top of release 2.2. Bits
0 and 1 of the revision byte move to the other cell of their pairs, and the
new bit 5 of ``STATUS`` is built from spare cells of the band's groups,
with no cell added, moved or resized (specification, section 15). The lane
is that of release 2.2. An integrator sees the following differences from
release 2.2:

* ``ID`` reads 0x5BFEC002, and the top's spare view spells the revision
  byte 0x02.
* ``STATUS[5]`` records a word offered while ``dm_ready`` is low. It is
  sticky, a write of 1 clears it, and only the core reset resets it
  (interface, section 8).

The pins, the outline, the budgets and every other register are those of
release 2.2. The spare cells that the change uses and the figures of the
changed layout are kept in the run record of release 2.3.

The change was made by the procedure above, in these steps, each a make
target of ``eco/input_backpressure``:

1. Release 2.2's top is built again at the release's thread count, and
   its ``final.def`` must match the SHA-256 recorded in the hand-off
   manifest of the release 2.2 run (``make eco-start``). A layout that
   differs stops the change.
2. The function is applied at gate level to a copy of release 2.2's
   synthesized netlist, with the spare cells' instance names, and the
   equivalence step proves that netlist equal to the patched RTL (``make
   eco-netlist``, ``make eco-equivalence``). It is the synthesized
   netlist of release 2.3's sign-off.
3. The layout stage reads release 2.2's routed top and finds by query the
   band group nearest the input buffer (group 08) and the one nearest the
   register unit's cells that the change reads and feeds (group 00), the
   leaves of the buffer trees of the nets that it reads, and each spare
   cell, which must still be free. It connects the spares, moves the D
   input of the read data register of ``STATUS`` bit 5 to a spare output,
   moves the spare flop's ``RESET_B`` from its tie cell to a leaf of the
   core reset tree, and moves revision bits 0 and 1. The wires of every
   touched net are removed, and the router routes them again in an
   incremental global route and a detailed route (``make eco-layout``).
4. Hold at the fast corner was met with two spare inverter pairs on
   ``dm_valid``'s way to the set term. No cell was added or resized.
5. The sign-off configuration ``signoff/stompbox_fec_eco.toml`` judges
   the changed top with the patched RTL and bench, the ECO netlist and
   release 2.2's lane, and its ``[frozen]`` table keeps ``base_layers``,
   ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against release
   2.2's ``final.def``.
6. The spare view of the changed top marks each used cell with the
   function that it serves and gives what is left in each group.

The targets of ``eco/input_backpressure`` and the configuration
``signoff/stompbox_fec_eco.toml`` build from tag ``v2.3``. At main the folder
stays as the record of the method.

11.2 Release 2.4
----------------

Release 2.4 carries release 2.3's function in its RTL and is laid out again
on new base layers, so it is a mask set of every layer. An integrator sees
the following differences from release 2.3:

* ``ID`` reads 0x5BFEC003, and the top's spare view spells the revision
  byte 0x03. Bits 0 and 1 stand on their tie-high cells.
* Every spare cell of both levels is free again. The top's spare groups are
  those of release 2.2 in number, cells and places.
* The top's cells and wires are new. The lane is that of release 2.2 and
  2.3, with the same netlists, layout and views.

``STATUS[5]`` and every other port and register behave as in release 2.3.

11.3 Release 2.4.1
------------------

Release 2.4.1 repairs the top's RTL and is laid out again, so it is a mask
set of every layer. An integrator sees the following differences from
release 2.4:

* ``scan_in`` and ``scan_out`` are 26 bits wide. The top's ``clk_reg``
  chain moves from bit 4 to bit 5 and lane ``N``'s chains from bits 5N+5
  to 5N+9 to bits 5N+6 to 5N+10 (section 7). The test pins span 1507.20 to
  1654.08 um on the south edge.
* A list may hold empty grants anywhere without costing stream time, and
  the core reset may be asserted at any time without changing a word of
  either map bank (specification, sections 3.1 and 7).
* ``rst_core_n`` is held low for more than 2 ``clk_reg`` cycles (40 ns)
  outside ``test_mode`` (specification, section 7).
* ``ID`` still reads 0x5BFEC003, as in release 2.4, so software cannot
  tell the two apart by ``ID``. The spare groups are fresh, with no cell in
  use.

11.4 Release 2.4.2
------------------

Release 2.4.2 repairs the register port's acknowledge under a core reset
and is laid out again, so it is a mask set of every layer. An integrator
sees the following differences from release 2.4.1:

* ``ID`` reads 0x5BFEC004, and the top's spare view spells the revision
  byte 0x04. Bit 2 stands on its tie-high cell, the other bits on their
  tie-low cells.
* ``reg_rdata`` changes only at the ``clk_reg`` edge at which ``reg_ack``
  rises (interface, section 7.1). A core reset cancels an acknowledge only
  if it is asserted before the edge one cycle ahead of the one at which
  ``reg_ack`` would rise (interface, section 9).
* Every acknowledge comes one ``clk_reg`` cycle later than in release
  2.4.1.
* The top's cells and wires are new, and the spare groups are fresh, with
  no cell in use. The lane, the outline, the pins and the scan chains'
  places are those of release 2.4.1.

A later change in metal starts from release 2.4.2's final database.

12 Models behind the figures
============================

The following figures rest on a model other than the routed layout and the
kit's corner libraries.

* The top's own timing, its clock balance and its sign-off use each lane
  through its abstract and its timing views at three corners, written from
  the routed lane. The flat timing reads the lanes' routed netlist and
  the sign-off extraction of both levels at each corner instead.
* Every figure that involves the monitor (its pin loads, its arcs, its
  leakage and the drop on ``VDD_MON``) rests on the team's LEF and Liberty
  views, which describe a macro whose analog netlist is not part of this
  block.
* The power (57.58 mW on the workload at 8.0 ns from the top's sign-off,
  with each lane counted at the 8.44 mW of its own sign-off) and the static
  drops are computed at the typical corner only.
* The SRAMs are timed with the kit's Liberty views at the slow, typical and
  fast corners. No figure rests on a typical-only SRAM model.
* The hand-off timing views of both levels are written on the flow's
  nominal extraction at every corner, not on sign-off's scaled one.

13 Not run or not checked
=========================

The following was not run on releases 2.2 and 2.3, or not checked at all.

* The chip's drop up to the block's pins.
* The hand-off SPEF is not read into a timer by the read-back.
* Chip routing over the block, and any chip-level check of the pin
  positions against the neighbouring blocks.
* The strip between the die edge and lane 0 is obstructed for the block's
  routing from release 2.0, and lane 0's stall net runs inside the core.
* A second metal-only change on release 2.3's top. Release 2.3 used spare
  cells of two band groups (section 11.1), and the cells left in each group
  are in the top's spare view.
