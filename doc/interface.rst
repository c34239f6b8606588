.. =====================================================================
.. interface.rst   ports, protocols and registers of Stompbox-FEC
.. =====================================================================

==============================
Stompbox-FEC interface
==============================

1 Design
========

Stompbox-FEC has one demapper input, four decoder outputs and a register
port. The demapper and decoder ports run on ``clk_core``, and the register
port runs on ``clk_reg``, which is asynchronous to it. From release 2.0
``clk_core`` runs at 125 MHz (8.0 ns) and ``clk_reg`` at 50 MHz, and the
budgets below are those of releases 2.0 to 2.4.2. These differ in their
layouts, in the revision byte of ``ID``, from release 2.3 in bit 5 of
``STATUS`` (section 8) and from release 2.4.1 in the scan ports, which carry
26 chains (section 2.2). They differ in no other port. Inside the top level
``stompbox_fec`` the dispatcher drives four copies of the partition
``fec_lane`` over lane buses with credit return, and each lane drives one
decoder port.

Behaviour behind the ports is given in the *Stompbox-FEC specification*,
which is cited here by section.

Every output of both levels is driven by a flop, and every input is
captured by a flop, with one exception. The decoder's ready input acts on
the lane's output buffer in the same cycle. All signals are active high
except the two resets.

2 Top-level ports
=================

2.1 Port list
-------------

The following table lists the ports of ``stompbox_fec``. ``N`` is the
decoder port number, 0 to 3. A budget is the delay outside the block in ns,
counted from the clock edge at the port, and is the maximum input or output
delay. The minimum delay is 0 ns on every port. The reset column gives an
output's value while the logic of its clock domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 9 7 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     -
     - Datapath clock.
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     -
     - Core reset, low active (specification, section 7).
   * - ``clk_reg``
     - in
     - 1
     -
     -
     -
     - Register port clock, asynchronous to ``clk_core``.
   * - ``rst_reg_n``
     - in
     - 1
     - async
     -
     -
     - Register port reset, low active (specification, section 7).
   * - ``scan_en``
     - in
     - 1
     - static
     -
     -
     - Scan enable. High in scan shift, low in functional mode.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     -
     - 0 in functional operation. At 1, the resets follow their ports and
       the monitor's inputs are held low.
   * - ``scan_in``
     - in
     - 26
     - see 2.2
     - see 2.2
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 26
     - see 2.2
     - see 2.2
     -
     - Scan chain outputs.
   * - ``dm_valid``
     - in
     - 1
     - ``clk_core``
     - 4.0
     -
     - A word is offered.
   * - ``dm_llr``
     - in
     - 64
     - ``clk_core``
     - 4.0
     -
     - 16 LLRs (specification, section 2.1).
   * - ``dm_side``
     - in
     - 24
     - ``clk_core``
     - 4.0
     -
     - Symbol and subcarrier index (specification, section 2.2).
   * - ``dm_ready``
     - out
     - 1
     - ``clk_core``
     - 4.0
     - 0
     - The block takes an offered word at this edge.
   * - ``decN_valid``
     - out
     - 1
     - ``clk_core``
     - 4.5
     - 0
     - A word is offered to decoder ``N``.
   * - ``decN_data``
     - out
     - 64
     - ``clk_core``
     - 4.5
     - not reset
     - Scaled word in codeword order.
   * - ``decN_desc``
     - out
     - 32
     - ``clk_core``
     - 4.5
     - not reset
     - Descriptor of the word's codeword (specification, section 2.4).
   * - ``decN_last``
     - out
     - 1
     - ``clk_core``
     - 4.5
     - 0
     - Last word of the codeword.
   * - ``decN_ready``
     - in
     - 1
     - ``clk_core``
     - 4.5
     -
     - Decoder ``N`` takes the offered word at this edge.
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - 10
     -
     - Access request.
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 10
     -
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - 10
     -
     - Word address (specification, section 6.2).
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - 10
     -
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - 10
     - 0
     - The access is complete.
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - 10
     - 0
     - Read data of the last acknowledged access.

2.2 Test ports
--------------

``scan_in`` and ``scan_out`` carry 26 chains. Chains 0 to 4 hold the top's
``clk_core`` flops and chain 5 its ``clk_reg`` flops. Chains 6 to 25 are
the lanes' chains, five for each lane, and lane ``N`` uses bits ``5N+6`` to
``5N+10``. In scan shift ``scan_en`` and ``test_mode`` are held at 1 and
both clocks run at 25 MHz.

The following table gives the budgets of the test and reset ports in ns.

================================= ============ ========== ========== =========
Ports                             Clock        Functional Shift      Minimum
================================= ============ ========== ========== =========
chains 0 to 4 and 6 to 25         ``clk_core`` 3.2        10.0       0
chain 5                           ``clk_reg``  8.0        10.0       0
``rst_core_n``                    ``clk_core`` async      10.0       0
``rst_reg_n``                     ``clk_reg``  async      10.0       0
================================= ============ ========== ========== =========

In functional mode each reset reaches its synchronizers asynchronously,
with a path of at most 8.0 ns for ``rst_core_n`` and 10 ns for
``rst_reg_n``. The test ports' functional budget is 40% of the
``clk_core`` period, 4.0 ns in the releases before 2.0.

3 Lane ports
============

The following table lists the ports of ``fec_lane``. The top connects lane
``N``'s decoder side to the ``decN`` ports and its lane bus to the
dispatcher. Every budget of this table is given, with its derivation, in the
specification, section 9 (Lane port budgets), and for releases 2.0 to 2.4
in section 12.3.

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 9 10 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Reset
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     -
     - Datapath clock.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - section 9
     -
     - Core reset, synchronized inside the lane.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     -
     - The reset follows its port.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     -
     - Scan enable.
   * - ``scan_in``
     - in
     - 5
     - ``clk_core``
     - section 9
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 5
     - ``clk_core``
     - section 9
     -
     - Scan chain outputs.
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - section 9
     -
     - A word is on the lane bus.
   * - ``in_first``
     - in
     - 1
     - ``clk_core``
     - section 9
     -
     - First word of a codeword.
   * - ``in_last``
     - in
     - 1
     - ``clk_core``
     - section 9
     -
     - Last word of a codeword.
   * - ``in_data``
     - in
     - 64
     - ``clk_core``
     - section 9
     -
     - The word, in channel order and rotated to the codeword.
   * - ``in_desc``
     - in
     - 32
     - ``clk_core``
     - section 9
     -
     - Descriptor of the codeword, read with ``in_first``.
   * - ``in_scale``
     - in
     - 4
     - ``clk_core``
     - section 9
     -
     - Profile scale of the codeword, read with ``in_first``.
   * - ``in_credit``
     - out
     - 1
     - ``clk_core``
     - section 9
     - 0
     - One input FIFO entry is free.
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - section 9
     - 0
     - A word is offered to the decoder.
   * - ``dec_data``
     - out
     - 64
     - ``clk_core``
     - section 9
     - not reset
     - Scaled word in codeword order.
   * - ``dec_desc``
     - out
     - 32
     - ``clk_core``
     - section 9
     - not reset
     - Descriptor of the word's codeword.
   * - ``dec_last``
     - out
     - 1
     - ``clk_core``
     - section 9
     - 0
     - Last word of the codeword.
   * - ``dec_ready``
     - in
     - 1
     - ``clk_core``
     - section 9
     -
     - The decoder takes the offered word at this edge.

4 Demapper port
===============

A word moves from the demapper when ``dm_valid`` and ``dm_ready`` are both
high at a rising edge of ``clk_core``. The block samples ``dm_llr`` and
``dm_side`` only at that edge. The following rules hold.

1. ``dm_ready`` comes from a flop and does not depend on ``dm_valid`` in
   the same cycle. The demapper may raise or drop ``dm_valid`` in any cycle,
   and a word offered while ``dm_ready`` is low is not taken.
2. ``dm_ready`` falls only when the input buffer holds two words that the
   top pipeline has not taken, which happens when the next word's lane has
   no credit (specification, section 4.4).
3. A word whose ``dm_side`` is all zero starts a frame (specification,
   section 2.2). Word positions count the words taken, so a cycle without a
   handshake moves no position.
4. ``dm_ready`` is low while the core logic is in reset. It rises at the
   third rising edge of ``clk_core`` after ``rst_core_n`` rises, or at the
   fourth when the release meets the synchronizer's setup window.

5 Decoder ports
===============

A word moves to decoder ``N`` when ``decN_valid`` and ``decN_ready`` are
both high at a rising edge of ``clk_core``. The following rules hold.

1. Once ``decN_valid`` is high, it stays high, and ``decN_data``,
   ``decN_desc`` and ``decN_last`` stay unchanged, until the word moves.
2. ``decN_ready`` may change in any cycle, whether or not a word is
   offered. It acts in the same cycle, so no word is lost or repeated when
   it falls for one cycle.
3. The words of a codeword come in codeword order, each with the same
   descriptor, and ``decN_last`` is high on the last word only. A codeword
   has ``ceil(L/16)`` words, with ``L`` from its descriptor.
4. Codewords are numbered in the order in which they start after the core
   reset, from 0. Port ``N`` carries codewords ``N``, ``N+4``, ``N+8`` and
   so on, in that order, and never starts a codeword before the previous
   one's last word has moved.
5. With ``decN_ready`` held high, a lane offers a word every cycle while it
   holds complete codewords, apart from one cycle for each bank conflict
   (specification, section 5.4). With the lane idle, a codeword's first
   word is offered at most 17 cycles after the handshake of the input word
   that holds the codeword's last LLR.
6. ``decN_valid`` and ``decN_last`` are low while the core logic is in
   reset. A core reset in the middle of a codeword ends that codeword
   without a last word, and the decoder must discard it.

A decoder that holds ``decN_ready`` low fills its lane's store and input
FIFO. The dispatcher then stops at the next word for that lane, and
``dm_ready`` falls once the input buffer is full. No word is dropped.

6 Lane bus
==========

The lane bus has no ready signal. The dispatcher sends a word only against a
credit, and the lane takes every word whose ``in_valid`` is high at a rising
edge of ``clk_core``. The following rules hold.

1. The dispatcher keeps one credit counter for each lane, which is zero
   after the top's core reset, rises by one for each cycle in which
   ``in_credit`` is high and falls by one for each word sent. It never sends
   a word while the counter is zero.
2. After the lane's reset the lane returns its start-up credits and then
   one credit for each FIFO entry freed (specification, section 4.4).
   ``in_credit`` is high for one cycle for each credit, so consecutive high
   cycles are separate credits.
3. The words of one codeword reach a lane in channel order, and no word of
   another codeword reaches that lane between its ``in_first`` and
   ``in_last`` words. The codeword has ``ceil(L/16)`` words, where ``L`` is
   the length in its first word's descriptor. They need not come in
   consecutive cycles.
4. ``in_first`` marks channel word 0 and ``in_last`` the last channel word.
   The lane takes the descriptor and scale from the first word and ignores
   ``in_desc`` and ``in_scale`` on the others (specification, section 5.1).
5. ``in_first``, ``in_last``, ``in_data``, ``in_desc`` and ``in_scale`` have
   no meaning while ``in_valid`` is low.
6. The dispatcher drives at most one word a cycle on each lane bus, and at
   most two lane buses in one cycle.

Because the lane announces its credits only after its own reset ends, a
skew between the reset releases of the top and the lanes loses no word.

7 Register port
===============

7.1 Handshake
-------------

The register port is a four-phase request and acknowledge handshake
(specification, section 6.1). All its signals are sampled and driven at
rising edges of ``clk_reg``. The following rules hold.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
   write, ``reg_wdata``, all valid at the same edge, and holds them until it
   sees ``reg_ack`` high.
2. The block raises ``reg_ack`` when the access is complete. For a read,
   ``reg_rdata`` is valid from the edge at which ``reg_ack`` rises. For a
   write, ``reg_rdata`` is 0.
3. The requester lowers ``reg_req`` after it sees ``reg_ack``. ``reg_ack``
   falls at the second rising edge of ``clk_reg`` after ``reg_req`` falls.
4. The requester may raise ``reg_req`` again once ``reg_ack`` is low. The
   block starts the new access only after the old acknowledge has cleared
   through ``clk_core``, so an early request waits and is not lost.
5. ``reg_rdata`` keeps its value until the next acknowledge.
6. A requester that lowers ``reg_req`` before ``reg_ack`` breaks the
   protocol. An access whose request was captured is still performed, and
   ``reg_ack`` is then high for one cycle.

Each access crosses into ``clk_core`` and back through two-flop
synchronizers, so the time from ``reg_req`` to ``reg_ack`` is not fixed. A
map bank access takes two ``clk_core`` cycles more than a register access,
and a refused map access takes as long as a register access.

7.2 Read data
-------------

The following table gives the read data of each kind of access.

===================================== =========================================
Access                                ``reg_rdata`` while ``reg_ack`` is high
===================================== =========================================
read of a listed register             the register's value
read of an unlisted address           0
read of a map word the port may reach the map word
read of a map word that is refused    0
any write                             0
===================================== =========================================

8 Registers
===========

The register map, with every field, its access type and its reset value, is
given in the specification, section 6.2. The access types have the
following meaning.

======== ===================================================================
Access   Meaning
======== ===================================================================
RO       Writes are ignored.
RW       Reads return the last value written. Unused bits read 0 and ignore
         writes.
RO/W1C   Writing 1 to a sticky bit clears it, and writing 0 leaves it. The
         sticky bits of ``STATUS`` are bit 2 and, from release 2.3, bit 5.
         The other bits are read only.
======== ===================================================================

Two registers differ from their access type. ``BANK_SELECT`` returns the
last value accepted, and a write during a pending switch is not accepted
(specification, section 6.3). ``MONITOR_CONTROL`` reads 0, and a write with
bit 0 set asks for a measurement (specification, section 8).

The counters ``BURSTS_FOUND`` to ``FRAMES`` are cleared only by the core
reset and wrap to 0 after their largest value. From release 1.1 (by an
ECO in releases 1.1 and 1.1.1, in the RTL from release 1.2) the same
holds for ``DECODER_STALL0`` to ``DECODER_STALL3`` (0x015 to 0x018), which
count the ``clk_core`` cycles in which ``decN_valid`` is high and
``decN_ready`` is low. A stall in cycle ``t`` is included in every access
that the core performs in cycle ``t+2`` or later, and in none performed
earlier (specification, section 11.1). A write to them is ignored. Release
1.0.1 reads 0 at these addresses. Map words keep every bit
written, reserved bits included. The map banks are not cleared by either
reset, and a reset changes no map word but that of a requested map write
(section 9).

``STATUS[5]`` (input back-pressure seen, from release 2.3) is set by every
rising edge of ``clk_core`` at which ``dm_valid`` is high and ``dm_ready``
is low, except the edges after the core reset before ``dm_ready`` first
rises. It stays set until a write to ``STATUS`` with bit 5 at 1 clears it,
is cleared by the core reset and keeps its value through a ``clk_reg``
reset (specification, section 15.1). Section 10.3 gives the outcome when
back-pressure meets a clearing write. Releases before 2.3 read 0 in bit 5.

``ID`` reads 0x5BFEC004 from release 2.4.2, 0x5BFEC003 in releases 2.4 and
2.4.1, 0x5BFEC002 in release 2.3 and 0x5BFEC001 in the releases before it. Its low byte is the revision and its
upper 24 bits are fixed. From release 2.2 each revision bit comes from a
pair of tie cells, one high and one low, and a change in metal alone can
move any of the eight bits to the other cell of its pair, so that a metal
revision of the block reads a new revision in ``ID`` without a change to
the base layers (specification, section 14.1; integration notes, section
11). The upper 24 bits cannot be changed in metal. Release 2.3 moves bits
0 and 1 this way, release 2.4 sets bits 0 and 1 on their tie-high cells in
the RTL (specification, section 15.2), and release 2.4.2 sets bit 2 alone
on its tie-high cell (specification, section 18).

A configuration write takes effect as follows.

* ``START_THRESHOLD`` and ``END_THRESHOLD`` apply to every marker total
  compared after the write.
* ``START_PATTERN`` and ``END_PATTERN`` apply as the specification,
  section 4.1, states.
* ``PROFILE_SCALE`` applies to bursts whose start is declared after the
  write. A burst keeps the scale it had at its start.
* ``CONTROL``, ``BANK_SELECT`` and the monitor registers apply as the
  specification, sections 2.2, 6.3 and 8, state.

9 Resets
========

The two resets are described in the specification, section 7. The
following table gives what is seen at the ports around each of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Core reset alone
     - ``dm_ready``, every ``decN_valid`` and ``decN_last`` fall. Words in
       the input buffer, the pipeline, the lane FIFOs and the codeword
       stores are lost. Configuration, counters (the decoder stall counters
       too, from release 1.1), ``STATUS`` and the monitor return to their reset
       values, and map bank 0 becomes the active bank. The map banks keep their contents. The register port keeps
       running, and an access that is pending completes after the reset.
   * - Core reset during a map write from the register port
     - The word takes its new value or keeps its old one, and no other word
       of either bank changes. The core may still write the word in the
       first ``clk_core`` cycles of the reset (specification, section 7).
       Its acknowledge is then cancelled, and the write is performed again
       after the reset, as the row for a reset after the core has
       acknowledged gives.
   * - ``clk_reg`` reset alone
     - ``reg_ack`` and ``reg_rdata`` fall to 0. The datapath, the
       configuration, the counters, ``STATUS`` and the map banks are not affected. An access that the
       core has already started keeps its effect but is not acknowledged,
       and an access that it has not started is dropped.
   * - Access in the first cycle after a core reset
     - A demapper word is taken from the edge given in section 4. A
       register request is performed once the core is out of reset and is
       acknowledged in the usual way. A decoder stall counter read then
       returns the stalls counted since the reset ended, 0 if none, and
       ``STATUS[5]`` reads 0 unless back-pressure (section 8) has come
       since the reset ended. The lanes take no word before they
       have returned their start-up credits.
   * - Access in the first cycle after a ``clk_reg`` reset
     - The request is captured and started after the hold-off of the
       specification, section 7, and then completes in the usual way. A
       decoder stall counter read returns the running count.
   * - Core reset 0 to 2 ``clk_reg`` cycles after the core has acknowledged
     - If the reset is asserted before the ``clk_reg`` edge one cycle ahead
       of the edge at which ``reg_ack`` would rise, ``reg_ack`` does not
       rise and ``reg_rdata`` keeps its value. The access stays
       pending and is performed again after the reset, so a read returns
       the value after the reset and a write is applied after the reset.
       A map write performed again after the reset
       is refused if its bank is then held by the aligner (map bank 0 is
       active after the reset), and ``STATUS[2]`` is set, though the word
       already holds the written value. A reset asserted after that edge
       does not cancel the acknowledge. ``reg_ack`` then rises at the next
       edge, or has already risen, stays high until ``reg_req`` falls, and
       the access counts as done before the reset.
   * - Core reset while ``reg_ack`` is high
     - ``reg_ack`` stays high until ``reg_req`` falls. The next access
       waits until the core reset has ended.
   * - ``reg_req`` held high across a ``clk_reg`` reset
     - ``reg_ack`` is low during the reset. The request is a new access
       when the reset ends, and it is performed and acknowledged after the
       hold-off. If the core had already performed the old access, the
       access is performed twice. Every write except a ``MONITOR_CONTROL``
       start and, from release 2.3, a ``STATUS`` write with bit 5 set gives
       the same result when repeated. A repeated start at most measures
       again (specification, section 8), and a repeated clear of
       ``STATUS[5]`` also clears the back-pressure seen between the two
       (specification, section 15.1).
   * - Core reset pulse in ``test_mode`` with no ``clk_core`` edge inside
     - As a core reset alone.
   * - Both resets together
     - Every port and register takes its reset value.

10 Requests that meet
=====================

10.1 Map banks and the bank switch
----------------------------------

The following table gives the outcome where register accesses and the
aligner meet on a map bank.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Map access to a bank that the aligner holds
     - Refused as the specification, section 6.3, states. The register port
       and the aligner never reach one map bank in the same cycle.
   * - Map access while a switch is pending
     - Refused for both banks until the frame start that ends the switch.
   * - Map access after the switch has taken effect
     - The old bank is reachable from the cycle after the frame start.
       Software waits until ``STATUS[0]`` reads 0.
   * - ``BANK_SELECT`` write with the active bank
     - The value is accepted and read back. No switch starts.
   * - ``BANK_SELECT`` write during a pending switch
     - Changes nothing. The read-back value, the pending switch and
       ``STATUS`` are unchanged.
   * - Switch written shortly before a frame start
     - The frame keeps the old bank or takes the new one by the rule of the
       specification, section 6.3.
   * - Frame start during a burst of the old frame
     - The burst keeps its grant to its end (specification, section 3.2),
       whichever bank the new frame uses.

10.2 Codeword banks
-------------------

The following table gives the outcome where the lane's writer and reader
meet in its codeword store.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Writer and reader on one bank in one cycle
     - The write goes first and the read waits one cycle (specification,
       section 5.3). The decoder port loses one cycle.
   * - Codeword whose region still holds unread words
     - Its first word waits in the input FIFO until the region has been
       read out. The FIFO then stops returning credits, and the dispatcher
       stalls when the lane has no credit left.
   * - More codewords than the lane keeps descriptors for
     - The next codeword waits in the input FIFO (specification, section
       5.3).
   * - Read-out of a codeword that has just been written
     - The read-out may start in the cycle after its last word enters the
       bank input registers (specification, section 5.3). No word is read
       before it is written.

10.3 Events, counters and the monitor
-------------------------------------

The following table gives the outcome where events, counters and register
accesses meet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Events of different counters in one cycle
     - Every counter counts its own event in that cycle.
   * - Several missed grants in one cycle
     - ``BURSTS_MISSED`` counts each of them (specification, section 4.1).
   * - Counter read in the cycle of an event
     - The read returns the count before or after that event. The order is
       free.
   * - Decoder stall counter read near a stall
     - The order is fixed. A stall in cycle ``t`` is counted in a read that
       the core performs in cycle ``t+2`` or later, and not in one performed
       earlier. Because the core performs the access a few ``clk_reg``
       cycles after ``reg_req`` rises, software sees a count that lies
       between the counts at the rise of ``reg_req`` and of ``reg_ack``.
   * - ``STATUS[2]`` set and cleared
     - A refused map access and a write to ``STATUS`` cannot come in one
       cycle, because accesses come one at a time. A write of 1 clears
       what was set before it.
   * - ``STATUS[5]`` set and cleared (from release 2.3)
     - Back-pressure in the cycle in which the core applies a clearing
       write leaves the bit set (specification, section 15.1). At the
       ports, back-pressure before ``reg_req`` rises is cleared by the
       write and back-pressure after ``reg_ack`` rises is kept. For
       back-pressure between the two, either outcome is correct.
   * - ``STATUS[5]`` read near back-pressure
     - A read returns back-pressure seen before ``reg_req`` rises and not
       cleared since. For back-pressure between the rise of ``reg_req``
       and that of ``reg_ack``, the order is free.
   * - ``MONITOR_CONTROL`` start while a measurement runs or with
       ``MONITOR_WINDOW`` at 0
     - Ignored (specification, section 8). ``MONITOR_RESULT`` keeps its
       value and valid bit.
   * - ``MONITOR_SETTLE`` or ``MONITOR_WINDOW`` write during a measurement
     - The measurement uses ``MONITOR_SETTLE`` as it stands when the start
       is accepted and ``MONITOR_WINDOW`` as it stands when ``gate`` rises
       (specification, section 8). Software writes them before the start.
   * - Read that follows a write
     - The read returns its own data only.

10.4 Burst processing
---------------------

The following table gives the outcome where configuration writes and frame
starts meet the burst logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``START_PATTERN`` or ``END_PATTERN`` write while a marker is being
       correlated
     - The marker's remaining words use the new pattern (specification,
       section 4.1). Software changes the patterns while ``CONTROL.run`` is
       clear.
   * - Threshold write while a marker is being correlated
     - The total is compared with the value in the register at the time of
       the comparison.
   * - ``PROFILE_SCALE`` write during a burst
     - The burst keeps its scale. Later bursts use the new one.
   * - ``CONTROL.run`` cleared during a burst
     - The burst finishes its codewords, and no new grant is taken until a
       frame start with run set (specification, section 2.2).
   * - Frame start while a start marker is partly correlated
     - The grant is abandoned and counted in ``BURSTS_MISSED``
       (specification, section 4.1).
   * - Start marker that begins right after a missed start marker
     - Missed and counted if it begins in the word in which the missed
       marker ends, correlated if it begins two or more words later, and
       either for the word between (specification, section 4.1).
   * - Frame start during a burst
     - The burst continues to its end. A grant of the new frame whose start
       marker begins before that burst's end marker has ended is missed
       (specification, section 4.1).
