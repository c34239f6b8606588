.. =====================================================================
.. specification.rst   Stompbox-FEC functional and physical specification
.. =====================================================================

==================================
Stompbox-FEC specification
==================================

1 Overview
==========

Stompbox-FEC is the upstream soft-decision LDPC deinterleaver and codeword
aligner of an EPON-over-coax line terminal. It takes the soft bits of one
192 MHz upstream channel from the demapper, finds each burst from the
upstream map, cuts the burst into LDPC codewords, and hands whole,
deinterleaved and scaled codewords to four decoder ports.

The block is built in IHP SG13G2 and runs its datapath on one clock,
``clk_core``, at 125 MHz in release 2.0 (section 12) and at 100 MHz in the
releases before it. Configuration and map writes arrive over a request and
acknowledge register port on ``clk_reg`` (50 MHz), which is asynchronous to
``clk_core``.

The top level ``stompbox_fec`` holds the burst logic, two map memories, the
register port and the process monitor. Four copies of the hardened partition
``fec_lane`` (instances ``u_lane0`` to ``u_lane3``) hold the codeword
memories and drive the decoder ports.

The following table lists the units.

=================== ====================== ======= ==============================================
Unit                Module                 Level   Function
=================== ====================== ======= ==============================================
Input buffer        ``input_skid_buffer``  top     captures demapper words, two-entry skid
Marker correlator   ``marker_correlator``  top     start and end marker detection
Burst aligner       ``burst_aligner``      top     grant fetch, codeword cutting, bank switch
Realignment shifter ``realign_shifter``    top     rotation, split of straddling words, padding
Dispatcher          ``lane_dispatcher``    top     round-robin codeword dispatch with credits
Register bridge     ``register_bridge``    top     four-phase handshake into ``clk_core``
Control registers   ``control_registers``  top     configuration, map access, status
Monitor control     ``monitor_control``    top     process monitor measurement sequence
Input FIFO          ``lane_input_fifo``    lane    input queue of ``FIFO_DEPTH`` words
Deinterleaver       ``deinterleaver``      lane    circular store over two banks, write side
Scaler              ``llr_scaler``         lane    profile scaling of read LLRs
Output stage        ``lane_output``        lane    read sequencing, decoder port
=================== ====================== ======= ==============================================

2 Data formats
==============

2.1 LLR words
-------------

A word holds 16 LLRs of 4 bits each, in two's complement (-8 to +7). LLR
``j`` of a word occupies bits ``4j+3:4j``, and LLR 0 is the earliest in
channel order. A positive LLR favours bit value 0.

2.2 Demapper sideband
---------------------

``dm_side`` travels with every input word.

=========== ======================================================
Bits        Meaning
=========== ======================================================
23:12       symbol index within the frame
11:0        subcarrier index of LLR 0 of the word
=========== ======================================================

A word whose sideband is all zero (symbol 0, subcarrier 0) is the first
word of a frame. The block counts accepted words from the frame's first
word, which has word position 0. The LLR position of LLR ``j`` in the word
at word position ``w`` is ``16w + j``. Positions are 20 bits wide, so a
frame holds at most 65,536 words.

Grants are processed from the first frame start after the run bit of
``CONTROL`` is set (6.3), and every word outside a processed burst is
dropped. Clearing run stops new grants. A burst that has started still
finishes its codewords, and a start marker that is already being correlated
is still declared. Processing restarts when run is set again.

2.3 Codes
---------

The codes are the EPoC upstream codes.

====== ==== =========== ============ ============== ===================
Code   Code Coded LLRs  Payload bits Parity LLRs    Words of 16 LLRs
====== ==== =========== ============ ============== ===================
long   0    16200       14400        1800           1012.5
medium 1    5940        5040         900            371.25
short  2    1120        840          280            70
====== ==== =========== ============ ============== ===================

A codeword of ``L`` LLRs occupies ``W = ceil(L/16)`` words. A long
codeword takes 1013 words, so one 1024x64 bank holds one.

2.4 Decoder descriptor
----------------------

``decN_desc`` is valid with every word of its codeword.

=========== ======================================================
Bits        Meaning
=========== ======================================================
31:30       code (0 long, 1 medium, 2 short)
29:16       codeword length ``L`` in LLRs, after shortening
15:0        burst ID from the grant
=========== ======================================================

3 Upstream map
==============

3.1 Grant entries
-----------------

Each map bank holds 256 words of 32 bits, or 128 grants of two words. Grant
``g`` occupies bank words ``2g`` (word 0) and ``2g+1`` (word 1). Grants of a
frame are listed in order of start position from grant 0, and the list ends
with the first grant whose last flag is set, or with grant 127.

======= ======= =========================================================
Word    Bits    Field
======= ======= =========================================================
0       19:0    ``start``: LLR position of the start marker's first LLR
0       21:20   ``profile``: index of the LLR scale (``PROFILE_SCALE0..3``)
0       30:22   reserved, write 0
0       31      ``last``: this is the frame's last grant
1       15:0    ``bytes``: burst payload in bytes; 0 marks an empty grant
1       31:16   ``burst_id``
======= ======= =========================================================

An empty grant (``bytes`` = 0) is skipped without a marker search and takes
no stream time, so the next grant is searched wherever section 3.2 lets it
begin, however many empty grants stand before it. An empty grant with
``last`` set still ends the list, so a map for a frame without bursts is one
empty grant with ``last`` set.

3.2 Burst layout
----------------

A burst of ``P = 8 * bytes`` payload bits with start position ``S`` occupies
the channel as follows, where ``C`` is the burst's coded length from 4.2.

================= =================================
LLR positions     Content
================= =================================
S to S+31         start marker, 32 LLRs
S+32 to S+31+C    codewords, back to back
S+32+C to S+63+C  end marker, 32 LLRs
================= =================================

The next grant's start marker may begin at ``S+64+C`` at the earliest, so
bursts from different coax network units can follow with no idle LLR. A
burst may run past the next frame start; it keeps its grant to its end.

4 Burst processing
==================

4.1 Marker correlation
----------------------

The start and end markers are 32 LLRs long. Marker LLR ``k`` (0 to 31)
carries pattern bit ``k`` of ``START_PATTERN`` or ``END_PATTERN``. The
correlation of a marker is the sum over its 32 LLRs of ``+llr`` where the
pattern bit is 0 and ``-llr`` where it is 1, a signed value from -256 to
+256.

A start marker is found when its correlation is greater than or equal to the
signed 10-bit ``START_THRESHOLD``, and the burst starts. Otherwise the burst
is missed: ``BURSTS_MISSED`` counts it, its data is dropped and the next
grant that is not empty is searched. A grant whose start marker begins
before the current burst's end marker has ended, or before the position of
the word being correlated when the grant comes up, is also missed. After a
start marker that is missed, the next grant that is not empty is missed if
its start marker begins in the input word in which the missed marker ends,
and is correlated if it begins two or more words later. If it begins in
the next word, the outcome depends on the input's timing and is free (at
the full input rate it is missed, and with an idle cycle between the two
words it is correlated). The outcome is also free for a grant that begins
within 8 words of the end of the marker two grants ahead of it, where both
of those grants were missed, as such grants stand closer than section 3.2
allows. A frame start while a start marker is partly correlated abandons
that grant, and the grant counts as missed. When several grants are missed in one cycle,
``BURSTS_MISSED`` counts each of them, one a cycle in the cycles that follow.
An end marker is checked against ``END_THRESHOLD``. A failed end check counts
in ``ENDS_MISSED`` and changes nothing else, since the burst's codewords are
already on their way.

The correlator keeps one accumulator for the current burst's end marker and
one for the next grant's start marker, so one word can carry the end of one
burst and the start of the next.

A write to ``START_PATTERN`` or ``END_PATTERN`` applies to the marker words
correlated from the cycle after the register takes the new value. A marker
in progress is then correlated partly with each pattern.

4.2 Codeword cutting
--------------------

The aligner cuts a burst of ``P`` payload bits into codewords by the
following rule, with ``R`` the payload bits not yet cut, starting at ``P``.

1. While ``R >= 14400``: a long codeword, ``L = 16200``, and ``R = R - 14400``.
2. Then, if ``R > 5040``: a shortened long codeword, ``L = R + 1800``.
3. Else, if ``R > 840``: a shortened medium codeword, ``L = R + 900``.
4. Else, if ``R > 0``: a shortened short codeword, ``L = R + 280``.

Only the last codeword is shortened, and every codeword keeps its parity
LLRs, so no codeword is shorter than 281 LLRs (18 words). The coded length
``C`` is the sum of the codeword lengths.

4.3 Realignment
---------------

The codewords follow one another in the channel with no gap, so a codeword
can start at any LLR of a word. The shifter rotates the LLRs so that LLR 0 of
each codeword is LLR 0 of its first output word, and output word ``i`` of a
codeword holds codeword LLRs ``16i`` to ``16i+15``. An input word that holds
the end of one codeword and the start of the next is split in the cycle in
which it arrives. The last word of a codeword holds ``L - 16(W-1)`` LLRs and
is padded with zeros.

When two output words of one codeword complete with the same input word (the
codeword starts inside a word and its last word is short), the last word is
sent one cycle later, in the same cycle as the next codeword's first word on
the next lane.

4.4 Dispatch
------------

Codewords go to lanes 0, 1, 2, 3, 0 and so on, in the order in which they
start, whole codewords only. Each lane bus carries at most one word a cycle.
The dispatcher keeps a credit counter for each lane, which counts the free
entries of that lane's input FIFO. A word is sent only against a credit. When
the next word's lane has no credit the top pipeline stalls, and ``dm_ready``
falls once the skid buffer fills. ``CODEWORDS`` counts a codeword in the cycle
in which its first word is dispatched.

The lane's input FIFO holds ``FIFO_DEPTH`` = 20 words. Depths of 8 to 20 are
accepted, and 20 brings the lane nearest its cell estimate. After the lane's
synchronized reset releases, ``in_credit`` stays low for 4 cycles. The first
pulse comes in the fifth cycle, and ``FIFO_DEPTH`` pulses follow in a row.
The lane then returns one pulse for each entry freed. The dispatcher's
counters start at zero.

4.5 Start latency
-----------------

At most 13 ``clk_core`` cycles pass from the handshake of a start marker's
last word to the first codeword bank write of that burst, with the decoders
ready. The stages below follow the first data word, which is needed for the
burst's first codeword word. Cycle 0 is the handshake of the marker's last
word.

===== ======================================================================
Cycle Stage
===== ======================================================================
1     handshake of the first data word
2     input register
3, 4  marker partial sums, total and threshold, start declared
5     codeword cut and remaining count
6     split and rotation
7     lane select, credit check, dispatcher output register
8     lane input register
9     FIFO write
10    FIFO read and deinterleaved address
11    codeword bank input registers
12    codeword bank write at the ``A_CLK`` edge
===== ======================================================================

One cycle is spare. The top asserts that the first word of each started
burst leaves the dispatcher by cycle 7, and the lane asserts that a
codeword's first word reaches its bank within 5 cycles of the lane input
register when its FIFO is empty and its region is free.

5 Lane
======

5.1 Lane bus
------------

============== ===== ======================================================
Signal         Width Meaning
============== ===== ======================================================
``in_valid``   1     a word is present
``in_first``   1     first word of a codeword (channel index 0)
``in_last``    1     last word of a codeword (channel index W-1)
``in_data``    64    the word, in channel order
``in_desc``    32    the codeword's descriptor (2.4)
``in_scale``   4     the burst profile's scale (6.2)
``in_credit``  1     lane to top: one FIFO entry is free
============== ===== ======================================================

The lane takes a codeword's descriptor and scale from its first word and
ignores ``in_desc`` and ``in_scale`` on the other words. The top produces
only lengths from 281 to 16200 LLRs, and the lane's behaviour for any other
length is undefined.

5.2 Deinterleaving
------------------

The channel carries the words of each codeword in an interleaved order. The
lane writes channel word ``i`` at codeword offset ``p(i)`` and reads offsets
0 to ``W-1`` in order, so the decoder receives words in codeword order. The
offset sequence ``p(0), p(1), ...`` is built as follows.

* ``Q = floor((W-1)/2)`` pairs of offsets ``(2k, 2k+1)``, ``k < Q``, are
  interleaved by a block of 8 rows and ``K = ceil(Q/8)`` columns. Pair ``k``
  lies in row ``floor(k/K)`` and column ``k mod K``. The channel carries the
  pairs column by column, from row 0 down, and skips cells with ``k >= Q``.
  Each pair is sent as offset ``2k`` then ``2k+1``.
* The remaining one or two offsets (``2Q`` to ``W-1``) follow in order, so
  the channel's last, padded word is always the codeword's last word.

Every second channel word therefore has an odd offset.

5.3 Circular store
------------------

The lane's two 1024x64 banks form one circular store of 2048 words. Store
address ``a`` lies in bank ``a mod 2`` at row ``floor(a/2)``, so both the
write order and the read order alternate between the banks. Each codeword
takes the next ``W`` addresses after the previous codeword's, modulo 2048,
from address 0 after reset. Channel word ``i`` is written at address
``(base + p(i)) mod 2048``.

A codeword's first word is written only once no unread word remains in its
``W`` addresses. A codeword is read only once it has been written in full,
and its read-out may start in the cycle after its last word enters the bank
input registers.
When the writer and the reader need the same bank in one cycle, the write
goes first and the read waits one cycle. Because both orders alternate, the
reader then runs in the other bank until a stall puts the two in step again.

A lane keeps the descriptors and scales of at most 8 codewords. The limit
counts the codewords that have started into the store and have not yet been
taken by the reader. The codeword being read holds its descriptor in the
reader's registers and does not count. A further codeword waits in the
input FIFO.

5.4 Output
----------

Each codeword is read out in offset order, scaled (6.2) and driven on the
decoder port with its descriptor, ``decN_last`` on its last word. A word
moves when ``decN_valid`` and ``decN_ready`` are both high at a rising edge
of ``clk_core``. ``decN_ready`` acts on the lane's two-entry output buffer in
the same cycle, so the decoder may drop it in any cycle and no word is lost
or repeated. With ``decN_ready`` held high a lane sends a word every cycle
while it holds complete codewords, apart from one cycle for each bank
conflict. With the lane idle and ``decN_ready`` high, a codeword's first word
is offered at most 17 ``clk_core`` cycles after the handshake of the input
word that holds the codeword's last LLR.

6 Registers
===========

6.1 Register port
-----------------

The register port is a four-phase handshake on ``clk_reg``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` (a word address) and, for a
write, ``reg_wdata``, and holds them until ``reg_ack`` is high. The block
raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds it until
``reg_req`` falls. After a write ``reg_rdata`` is 0, and a read returns
only its own data. The requester may raise ``reg_req`` again once
``reg_ack`` has fallen.

6.2 Register map
----------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.

========= =================== ====== ========== =================================================
Address   Name                Access Reset      Fields
========= =================== ====== ========== =================================================
0x000     ``ID``              RO     -          0x5BFEC004 from release 2.4.2, 0x5BFEC003
                                                in releases 2.4 and 2.4.1, 0x5BFEC002 in
                                                release 2.3, 0x5BFEC001 before
0x001     ``CONTROL``         RW     0          [0] run
0x002     ``STATUS``          RO/W1C 0          [0] switch pending, [1] active bank, [2] map
                                                access refused (sticky, write 1 clears),
                                                [3] monitor busy, [4] monitor result valid,
                                                [5] input back-pressure seen (sticky, write 1
                                                clears, from release 2.3, section 15)
0x003     ``BANK_SELECT``     RW     0          [0] wanted map bank
0x004     ``START_THRESHOLD`` RW     0x060      [9:0] signed threshold
0x005     ``END_THRESHOLD``   RW     0x060      [9:0] signed threshold
0x006     ``START_PATTERN``   RW     0x5A3C96E1 [31:0] pattern bit ``k`` for marker LLR ``k``
0x007     ``END_PATTERN``     RW     0xA5C3691E [31:0]
0x008-00B ``PROFILE_SCALE``   RW     4          [3:0] scale ``s`` of profile 0 to 3
0x00C     ``BURSTS_FOUND``    RO     0          [31:0] start markers found
0x00D     ``BURSTS_MISSED``   RO     0          [31:0] grants missed
0x00E     ``ENDS_MISSED``     RO     0          [31:0] end markers below threshold
0x00F     ``CODEWORDS``       RO     0          [31:0] codewords dispatched
0x010     ``FRAMES``          RO     0          [31:0] frame starts seen
0x011     ``MONITOR_CONTROL`` RW     0          [0] start (write 1 starts a measurement, reads 0)
0x012     ``MONITOR_SETTLE``  RW     16         [7:0] cycles from enable to gate
0x013     ``MONITOR_WINDOW``  RW     100        [15:0] gate window ``N`` in ``clk_core`` cycles
0x014     ``MONITOR_RESULT``  RO     0          [15:0] count, wraps (section 8), [31] valid
0x015-018 ``DECODER_STALL``   RO     0          [31:0] stall cycles of decoder port 0 to 3
                                                (from release 1.1, section 11)
0x100-1FF map bank 0          RW     -          grant words (3.1)
0x200-2FF map bank 1          RW     -          grant words (3.1)
========= =================== ====== ========== =================================================

The scale ``s`` multiplies each LLR by ``s/4``: the scaled LLR is
``floor(llr * s / 4)``, saturated to -8 and +7. A scale of 4 passes LLRs
unchanged.

6.3 Map banks and the bank switch
---------------------------------

The aligner reads the active bank, and the register port reaches the other
one. ``BANK_SELECT`` holds the wanted bank. Writing it with the active bank
changes nothing. Writing it with the other bank starts a switch, whose
cycle 0 is the cycle in which the core applies the write (``control_registers``
pulses ``bank_select_write``). The aligner takes the other bank at once and
has fetched the list's first two grants by cycle 8, passing over empty grants
that do not end the list, and ``STATUS[0]`` shows the switch as pending. The
switch takes effect at the first frame start whose first word is accepted in
cycle 8 or later, whether or not ``CONTROL.run`` is set, and the old bank
then returns to the register port. A frame whose first word is accepted
earlier keeps the old bank and its prefetched grants, and the switch takes
effect at the following frame start.

After reset no grant is fetched. Setting run fetches the list's first two
grants in the same way from the bank that the next frame takes, which is the
wanted bank while a switch is pending. Cycle 0 is then the first cycle in
which ``CONTROL`` holds run, for a pending switch as well, and frame starts
are processed from the first one whose first word is accepted in cycle 8 or
later. Grants fetched while run is 0 are never used, so software loads a map
and switches to it before it sets run.

The register unit keeps a record of the ``last`` flag and the empty flag
(``bytes`` = 0) of every grant of both banks, written with the grant's words.
The aligner finds each grant that it fetches from these records, so it never
reads an empty grant that does not end the list. The records follow a map
write within three cycles, before the register port's next access can take
effect, and like the banks they are not cleared by either reset.

``BANK_SELECT`` reads back the last value accepted. A write during a pending
switch changes nothing.

A map access to a bank that the aligner holds (the active bank, or either
bank while a switch is pending) is acknowledged at once without reaching the
bank. A read returns 0, and ``STATUS[2]`` is set. Software polls
``STATUS[0]`` before it loads a map, so a pending switch never blocks the
register port.

Without a switch, every frame reuses the active bank's grants from grant 0.
The grants of a frame that are not reached before the next frame start are
dropped uncounted. While a burst runs past the next frame start, a grant of
the old frame whose start position the stream has passed before that frame
start counts as missed, and the later ones are dropped uncounted.

7 Resets
========

``rst_core_n`` and ``rst_reg_n`` are low active. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. Each lane has its own synchronizer for ``rst_core_n``. In
``test_mode`` each synchronized reset follows its port directly.

The register access path decides register accesses and map bank writes.
It holds the bridge's ``clk_core`` side, the end of each access,
``BANK_SELECT`` and the bank switch, and it takes the core reset through a
second two-flop synchronizer with no asynchronous clear. Its reset is
asserted two ``clk_core`` edges after that of the rest of the core logic
and released two edges after it, and outside ``test_mode`` it acts only at
clock edges. The flops at the map bank pins have no reset, so a core reset
changes a bank input only at a clock edge. No ``clk_reg`` flop is cleared
by the core reset outside ``test_mode``. Instead the ``rst_core_n`` port
gates the acknowledge at the input of its synchronizer into ``clk_reg`` and
at one flop, which decides at the edge that takes the acknowledge whether
it is delivered. ``reg_ack`` and ``reg_rdata`` are loaded from that
decision at the next ``clk_reg`` edge, so a reset near the deciding edge
gives both or neither, and ``reg_rdata`` changes only where ``reg_ack``
rises.

Outside ``test_mode``, ``rst_core_n`` must be held low for more than 2
``clk_reg`` cycles (40 ns), so that an acknowledge already inside the
synchronizer is cancelled as well. After a shorter pulse such an
acknowledge can still be delivered, and the access can then be performed
once more after the reset.

A reset of one domain alone leaves the other running.

* While the ``clk_core`` logic is in reset, ``dm_ready`` and every
  ``decN_valid`` are low, and the register port gives no new ``reg_ack``.
  A pending access completes after the reset ends. The core reset cancels
  an acknowledge that has not yet been taken in ``clk_reg``, one cycle
  before ``reg_ack`` would rise, so the request stays pending and is served
  again after the reset. An acknowledge taken before the reset is asserted
  still rises on ``reg_ack`` at the next ``clk_reg`` edge, which can fall
  inside the reset, and stays high until ``reg_req`` falls. No new access
  starts before then. For the first 2 or 3 ``clk_core`` edges after ``rst_core_n``
  falls, until the register access path is in reset, the core can still
  perform a pending access, and its acknowledge is cancelled in the same
  way. No word of either map bank changes through a core reset, except the
  word of a map write that the register port has requested, which holds
  either its old or its new value.
* While the ``clk_reg`` logic is in reset, ``reg_ack`` is low, and the core
  side drops any half-done handshake without a second access. After the
  reset the bridge waits 3 ``clk_reg`` cycles before it starts a new
  request, so that a late acknowledge of the old access cannot complete the
  new one. A ``reg_req`` that is high when the reset ends is a new access
  and is performed. A repeated ``BANK_SELECT`` write changes nothing, so a
  switch repeated this way is harmless.

8 Process monitor
=================

The process monitor is a gated ring oscillator whose delay tracks its own
1.2 V supply, ``VDD_MON``. Its counter counts oscillator periods while
``gate`` is high. The principle follows the gated ring oscillator of
*Design and Implementation of a Time-to-Digital Converter for digital Silicon
Photomultipliers*, section 3.4 (Design of the GRO) and section 3.7
(Counters).

A measurement starts with a write of 1 to ``MONITOR_CONTROL``. The
controller raises ``enable``, waits ``MONITOR_SETTLE`` cycles, drives
``gate`` high for exactly ``N = MONITOR_WINDOW`` cycles of ``clk_core``, then
waits for ``done`` through a two-flop synchronizer, copies ``count`` into
``MONITOR_RESULT`` with the valid bit, and lowers ``enable``. The monitor
lowers ``done`` when ``enable`` falls. ``count`` is quasi-static while
``done`` is high. One flop launches both edges of ``gate``, so the pulse
width at the pin differs from ``N`` times the ``clk_core`` period only by the
difference of its rising and falling arrival times, which must stay within
150 ps at the slow and fast corners. In ``test_mode`` both inputs of the
monitor are held low. ``test_mode`` is 0 in functional operation, since a
measurement started while it is 1 gets no ``done`` and never ends, and
``STATUS[3]`` then stays set until a core reset.

A start while a measurement runs, or with ``MONITOR_WINDOW`` at 0, is
ignored. A measurement runs from its start until ``done`` has fallen again,
which ``STATUS[3]`` shows. The valid bit of ``MONITOR_RESULT`` clears at
each accepted start. ``MONITOR_SETTLE`` is read when the start is accepted
and ``MONITOR_WINDOW`` when ``gate`` rises, so both are written before the
start.

The count is the monitor's 16-bit counter, copied unchanged, so it wraps to
0 after 65,535 and does not saturate. It stays below 65,536 while the window,
``N`` times the ``clk_core`` period, is shorter than 65,536 ring periods. With
the ring period of 1.37 ns that the testbench's monitor model takes, that is
``N`` up to 11,223 at 8.0 ns.

The monitor cell belongs to the analog team, and its analog netlist is not
part of this block. The LEF and the Liberty views in ``views/`` describe a
macro of that name with its pins, obstructions, timing arcs and leakage, as
this block needs them for layout and timing, and the stream leaves the cell
empty. Any figure that involves the monitor's inside (its oscillator, its
counter or its own drop on ``VDD_MON``) rests on those views and not on the
circuit.

9 Lane partition
================

9.1 Port budgets
----------------

The lane's port budgets follow from the floorplan of the top, where the
dispatcher sits near the middle of the die and drives each lane bus over up
to 1.2 mm of wire. Each budget is a delay outside the lane, counted from the
mean clock arrival at the lane's registers. Every lane input except
``dec_ready`` is captured by a flop, and every lane output is driven by one.

At the slow corner the dispatcher's output flop takes about 0.5 ns from its
clock, and 1.2 mm of signal wire (2.1 ohm and 0.17 fF per um) driven by a
``sg13g2_buf_4`` adds about 0.6 ns. An input delay of 3.0 ns on the lane bus
leaves the top about 1.9 ns for detours, repeaters and the clock skew between
the levels, and leaves the lane 6.7 ns from its pin to its input register.
The fastest dispatcher path is taken as 0.2 ns for hold.

``in_credit`` feeds the dispatcher's credit counter over the same distance.
Its output delay of 6.0 ns gives the top the wire and the counter update, and
leaves the lane 3.7 ns from its flop to the south edge.

The decoder port runs straight through the top, whose ports stand on the
north edge just above the lane. Its budget is the specification's 4.5 ns plus
0.3 ns for the top's port buffer and wire. ``dec_ready`` therefore leaves the
lane 4.9 ns to enable its output buffer, after the setup uncertainty.

The test ports are given 40% of the functional period and 25% of the shift
period. The core reset reaches the lane's reset synchronizer asynchronously in
functional mode and is bounded there by a maximum delay of one period, while
in shift mode it drives every flop reset directly and is timed as an input.

The following table lists the budgets in ns.

=============================================================================== ========= ===== ======= =======
Ports                                                                           Direction Mode  Maximum Minimum
=============================================================================== ========= ===== ======= =======
``in_valid``, ``in_first``, ``in_last``, ``in_data``, ``in_desc``, ``in_scale`` input     both  3.00    0.20
``in_credit``                                                                   output    both  6.00    0.00
``dec_valid``, ``dec_last``, ``dec_data``, ``dec_desc``                         output    both  4.80    0.00
``dec_ready``                                                                   input     both  4.80    0.00
``scan_in``                                                                     input     func  4.00    0.00
``scan_out``                                                                    output    func  4.00    0.00
``scan_in``                                                                     input     shift 10.00   0.00
``scan_out``                                                                    output    shift 10.00   0.00
``rst_core_n``                                                                  input     shift 10.00   0.00
=============================================================================== ========= ===== ======= =======

Every signal port is driven by a ``sg13g2_buf_4`` and every output carries
10 fF. The layout flow through placement is timed with the functional
constraints, and the shift constraints are applied from the clock tree on,
where hold on the scan paths is repaired.

Each budget leaves the rest of the period to a path in the top. The
following table names that path for each port group.

=============== ======================================================================
Group           Top-level path that uses the rest of the period
=============== ======================================================================
``in_*``        dispatcher output flop, up to 1.2 mm of wire, lane input pin (south)
``in_credit``   lane output pin, wire back to the dispatcher's credit counter
``dec_*`` out   lane output pin (north), port buffer, ``decN_*`` port with 4.5 ns outside
``dec_ready``   ``decN_ready`` port with 4.5 ns outside, port buffer, lane input pin
``scan_in``     ``scan_in`` port (south edge), wire to the lane pin (south)
``scan_out``    lane pin (south), wire to the ``scan_out`` port (south edge)
``rst_core_n``  ``rst_core_n`` port (south edge), wire to every lane's pin
=============== ======================================================================

``make flat-timing`` times both levels flat and splits the slack of every
path through a lane port at the lane cell next to the port. The top's share
is the slack that the path would have if the lane used exactly its budget,
counted from that lane's mean register clock arrival in the flat run, and
the lane's share is the rest. The short wire from that cell to the pin
counts for the top. With ``FLAT_SCOPE=fec_lane`` the same script gives the
lane's own slack on each group at its budget, which is the lane column
"alone". Functional mode at the slow corner gives every worst setup figure
and at the fast corner every worst hold figure, except for the reset, whose
removal is timed only in shift.

The following table gives the worst slack in ns over both modes and both
corners. It comes from the release build, commit 74af826, timed on the
parasitics that sign-off extracted from each level at each corner (maximum
RC at the slow corner and minimum RC at the fast one). The reset's setup in
functional mode is a maximum delay of 10 ns at both levels, so it is not
split, and its split in the table is from shift.

=============== ====== ======= ======= ======= ===========
Group           Check  Flat    Top     Lane    Lane alone
=============== ====== ======= ======= ======= ===========
``in_*``        setup  5.440   0.027   5.058   5.173
``in_*``        hold   0.217   -0.050  0.257   0.201
``in_credit``   setup  6.302   4.461   1.841   2.797
``in_credit``   hold   0.247   0.051   0.174   0.175
``dec_*`` out   setup  4.094   0.138   3.951   3.926
``dec_*`` out   hold   0.090   -0.019  0.108   0.122
``dec_ready``   setup  2.927   -0.050  2.971   2.923
``dec_ready``   hold   0.288   -0.020  0.308   0.282
``scan_in``     setup  3.173   -1.000  4.154   4.306
``scan_in``     hold   0.262   0.055   0.202   0.150
``scan_out``    setup  2.343   -1.408  2.958   3.737
``scan_out``    hold   0.265   0.009   0.180   0.143
``rst_core_n``  setup  7.700   -1.622  25.496  9.306
``rst_core_n``  hold   0.308   0.117   0.173   0.125
=============== ====== ======= ======= ======= ===========

Every flat figure is positive, and so is every lane share. A negative top
share means that the top uses more than the rest of the period and relies
on the lane's spare time. The test ports and the reset are budgeted at the
lane with the same delay as at the top's own ports, so the top's wire and
buffers from the port to the lane pin have no room in the budget, and its
share on them is negative by their delay. The top's hold shares on
``in_*``, ``dec_*`` and ``dec_ready`` lie between -0.05 and 0 ns at the fast
corner, and its setup share on ``dec_ready`` is -0.05 ns at the slow
corner. The lane's shares on the same paths cover them with at least
0.108 ns for hold and 2.971 ns for setup. The lane's share on ``in_credit``
is 0.96 ns smaller flat than alone, because in the flat run its driver
carries the wire back to the dispatcher instead of the 10 fF of its
constraints.

9.2 Outline
-----------

The lane is as high as the column of its two codeword banks, which are
turned by 90 degrees and stacked along the east core edge with their pins
facing west. Its width is set by the top instead of by its own cells. Four
lanes in a row must span the top's 1.6:1 outline, which gives each lane
729.36 um (section 10), while its cells at 53% would need about 640 um. The width is
one setting of the layout flow, rounded down to the 0.48 um site grid, and
it follows the top's final figure. The lane's utilization is therefore
reported as measured and is not held to 53%. Utilization is counted as in
the top's floorplan, with scan flops and over the placeable rows.

The following table gives the outline of the release build.

=============================== ============= ===============================
Figure                          Value         Source
=============================== ============= ===============================
Die width                       729.12 um     729.36 um on the site grid
Die height                      1583.82 um    bank column, whole rows
Core margins                    3.84, 3.78 um
Logic column width              374.90 um     core less banks and halo
Cell area with scan flops       236,607 um2   synthesized netlist
Placeable area                  590,908 um2   rows outside the bank halos
Utilization at the floorplan    40.0%         measured
=============================== ============= ===============================

Three arrangements of the lane were weighed against the 53% of both levels.
Each keeps the top's 1.6:1 outline, its band area and the derivation of
section 10. The band needs ``A`` = 331,649 / 0.53 + 115,170 + 15,400 =
756,323 um2, and the lane's cells need 236,607 / 0.53 = 446,428 um2 of
rows, with the cell areas that ``make utilization`` counts. A codeword bank
is 784.48 by 336.46 um as drawn, so a turned bank is 336.46 um wide, and
with its 10.08 um halo it takes 346.54 um of the lane's width.

* Stacked column (present). The column sets the lane's height, and the top's
  ratio sets its width.
* Banks side by side, with the lane's height free. Two turned banks stand
  next to each other, and one is mirrored so that both face a column of
  logic of width ``m`` between them. That column must hold the interface
  flops of both banks (about 140 each, 16.8 um wide) along a 784 um pin
  edge, which takes two flop columns and pin access, about 40 um. The lane
  is then ``693.08 + m`` um wide, and its height follows from the top's ratio.
* Narrower lanes with the band taking the spare width. Each lane keeps its
  column but is only as wide as 53% needs (637.44 um). The lane row then
  spans 2610.24 um, and a strip of band east of lane 3, as high as the lane
  row, takes the rest of the die width. The south band shrinks until the
  band area is ``A``.

The following table gives the arithmetic. Areas are in um2, and the band's
utilization is that of its whole placeable area.

========================= ====================== ============ ================================ ============ ===========
Arrangement               Lane outline (um)      Lane         Top die (um)                     Band         Both nearer
                                                 utilization                                   utilization  53%
========================= ====================== ============ ================================ ============ ===========
Stacked column (present)  729.12 x 1583.82,      40.0%        2985.60 x 1866.06, 5,571,311     52.2%        -
                          1,154,795
Side by side, ``m`` = 0   700.80 x 1504.44,      48.6%        2871.36 x 1794.24, 5,151,909     52.9%        yes, but no
                          1,054,312                                                                         pin access
Side by side, ``m`` = 30  731.04 x 1587.60,      40.0%        2992.32 x 1869.84, 5,595,160     52.1%        no
                          1,160,599
Side by side, ``m`` = 40  741.12 x 1614.06,      37.7%        3032.64 x 1892.52, 5,739,332     52.2%        no
                          1,196,212
Narrower lanes and strip  637.44 x 1583.82,      53.0%        2828.16 x 1767.78, 4,999,565;    53.4%        yes
                          1,009,590                           south band 158.76 high, strip
                                                              190.08 x 1601.46
========================= ====================== ============ ================================ ============ ===========

Banks side by side do not help. With four lanes in a row, the 1.6:1 ratio
makes the die about 2.5 lane widths high, so a wider bank block makes every
lane taller as well. Only a column of zero width between the banks would
bring the lane near 49%, and from about 30 um the lane is emptier than now.
From ``m`` = 30 um the die also exceeds the limits of 5,572,000 um2 for
the top and 1,155,000 um2 for the lane.

Narrower lanes with a strip of band beside them put both levels at 53% on
paper, in 4,999,565 um2. They break the floorplan that the requirements
fix, with all top logic in the south band. The south band would be 158.76
um high instead of 257.04 um, while the four lane buses cross it. The
present band ends global routing near the router's capacity (85 gcell
edges over it in the release build) only with every long net held to Metal4
and above. And 40% of the band's placeable area would lie in a strip
1.6 mm long beside lane 3, far from the dispatcher. None of the three
is taken. The lane stays a stacked column at 40.0%, and that miss of the
53% stays listed as pending with its cause.

9.3 Clock tree
--------------

The lane's tree is built from ``clk_core`` in clusters of at most 8 sinks,
because the cell library's fanout limit of 8 binds clock nets too, and its
register skew is held to 0.15 ns. The banks' clock pins are taken off the
net before the register tree is built. Each bank is then fed from the clock
port through a buffer at the port and one beside the bank, and delay cells
at the head of the register tree are added until the bank's interface flops
(those that drive a bank input or capture a bank output) trail the bank's
clock pin by 1.0 ns at the slow corner, counted from the mean of their rising
arrivals. The lead covers the bank's input hold time of up to 1.38 ns
(``A_ADDR``) and gives the same time back to the 7.44 ns read path. At the
fast corner the lead shrinks to about 0.43 ns against a hold time of 0.64 ns,
and hold repair covers the rest. ``scan_en`` is given a buffer tree by the
same fanout limit.

The lane's timing views carry the register tree as their longest clock path
and the banks' early clock as their shortest. The top's tree is balanced to
the former.

10 Floorplan
============

The top level is a 1.6:1 rectangle. The four lanes stand R0 in a row along
the north core edge, lane 0 to the west, with 20.16 um channels (20 um on
the 0.48 um site grid). The band below them holds the top logic, the two
map banks and the process monitor. Its utilization is 53%, counted as the
standard-cell area of the synthesized netlist with scan flops over the
band's placeable area, which is the core less the lanes, the map banks, the
halos and the monitor keep-out.

The outline is derived from the top down. With ``H`` the lane height, ``h``
the band height, ``m`` the core margins and ``A`` the band area that the
cells at 53%, the map banks with their halos and the monitor keep-out
need, the die height is ``H + 10.08 + p + h + 2 my``, where 10.08 um is the
halo between the lanes and the band and ``p`` (7.56 um) holds the row of the
decoder ports' buffers above the lanes with one clear row, and the die width
is 1.6 times the die height. The band then follows from ``(die width - 2 mx) h = A``, which is
solved for ``h`` and rounded up to whole rows. The lane width that fills
the row is the core width less three channels, divided by four.

The following table gives the figures of the release 1.0 layout, of
release 2.1 where the rows changed (section 13.1), and of release 2.2 with
its spare cells (section 14.2).

================================= ============= ==========================================
Figure                            Value         Source
================================= ============= ==========================================
Top cell area with scan flops     331,649 um2   netlist, flops counted as scan flops
Map bank keep-out                 115,170 um2   two banks with 10.08 um halos
Monitor keep-out                  15,400 um2    120 x 90 um with a 20 um halo
Lane height                       1583.82 um    the lane's abstract (its SRAM column)
Band height                       257.04 um     68 rows of 3.78 um
Placeable band rows               67            releases 1.0 to 2.0: the row cut took row 67
Placeable band rows, release 2.1  68            row 67 restored after the cut (13.1)
Core margins ``mx``, ``my``       3.84, 3.78 um
Die width                         2985.60 um    aspect ratio 1.5999
Die height                        1866.06 um
Lane width, derived               729.36 um     the lane's width setting
Lane width, abstract              729.12 um     on the 0.48 um site grid
Band utilization                  0.5199        floorplan report; 0.5220 by ``make utilization``
Row area, release 2.1             649,181 um2   floorplan report, band and port row
Band utilization, release 2.1     0.5343        floorplan report; 0.5365 by ``make utilization``
Band utilization, release 2.2     0.5363        ``make utilization``, the netlist's cells only
Spare cells, release 2.2          4,326 um2     16 groups of 25 cells (14.2); 0.5430 with them
================================= ============= ==========================================

A lane of the derived width is wider than its own 53% figure needs,
because its height is set by its SRAM column. The lane is built to the
derived width so that the row fills the die. The band is rounded up to
whole rows, so its utilization lies just under 53%. Releases 1.0 to 2.0 had
67 placeable band rows, not 68, because the lanes stand 2.52 um under the
place the outline gives them and their halo cut the top row (13.1); their
records keep the figures they measured.

The map banks stand side by side in the southwest core corner, mirrored
(MX) so that their pins face north, from x = 3.84 to 857.28 um and up to
y = 122.56 um. East of them the band is free over its whole height, so that
the shifter's outputs and the lane buses of lanes 1 to 3 cross no bank.
Only lane 0's bus passes over the strip above the banks, where its pins
are. The demapper pins are on the west edge in the band above the bank
halo, at a pitch of 1.26 um (three Metal3 tracks). The register port pins
follow on the south edge just east of the banks (x = 1069 to 1291 um),
because the register bridge writes the banks, and ``clk_core`` is at the
middle of the south edge with the other clock, reset and test pins east of
it. Each decoder port stands on the north edge directly above its lane's
own pins.

The band's logic is placed by the placer without fences. The skid buffer
and the correlator come to the west end above the banks and the banks'
capture registers along the banks' pin edge. The aligner, by far the
largest unit, spreads over the band east of the banks, the dispatcher
stands near the die middle under lanes 1 and 2, and the shifter east of it
near x = 2,100 um, between the aligner's last stages and the dispatcher. Every
net that spans more than 300 um, the lane buses among them, is held to
Metal4 to TopMetal1, so that it crosses the band on Metal5 and leaves
Metal3 to local wiring. Global routing uses the same layer adjustments as
the lane (0.65 on Metal2, 0.50 on Metal3, 0.15 above). In the release
build its last report leaves 85 gcell edges over that adjusted capacity,
by at most 3 tracks and none short of physical tracks, and detailed
routing ends without violations (``runs/top_congestion.rst``).

The process monitor stands in the southeast core corner with its pins
facing west. Its 20 um halo is a hard placement blockage, and Metal1 to
TopMetal1 are obstructed over it, except for one corridor on Metal3 for each
signal pin, a single track wide, straight from the pin to the halo's outer
edge. A foreign net can neither cross the halo nor turn inside it, and
``make halo`` checks the routed top for any cell or foreign shape there. The flop that drives ``gate`` stands in the row facing the
``gate`` pin, just west of the halo.

The power grid uses Metal1 rails and TopMetal1 straps in the band, and
TopMetal2 straps over the whole die that are the block's ``VDD`` and
``VSS`` pins and join the lanes' TopMetal1 supply pins. The first TopMetal2
pair puts ``VSS`` over the monitor, where it joins the monitor's ``VSS``
pin, and ``VDD`` just north of the halo, so that no core ``VDD`` strap
crosses the monitor. Its own ``VDD_MON`` strap runs on TopMetal2 from the
monitor to the east die edge, where it is the block's ``VDD_MON`` pin. Each
map bank has two pairs of Metal5 stripes, one over its array supply pins
and one over its periphery supply pins, which rise to the band's TopMetal1
straps.

10.1 Decoder stall counters
---------------------------

The decoder stall counters of section 11 are part of the top's RTL from
release 1.2 and are placed with the rest of the band. Each stall is formed
at the decoder port, sampled at the top of the band below its lane, and
counted beside the register block, which is the only reader of the counts.

Each lane's stall gate stands in the port row above its own lane, within
16 um of its ``decN_ready`` pin and port buffer. Both of its inputs are
decoder port nets there, and these nets are held against repair from the
clock tree on, so a gate anywhere else would leave one of them running
unbuffered down to the band. The placer puts the gates there without a constraint, and the
floorplan check fails a placed top in which a stall gate stands outside the
port row or above another lane.

The stall net is the only part of the stall path that carries the 4.5 ns
input budget. It runs from the gate along the port row to the gap west of
its lane and down that gap on Metal4 to the top row of the band, where the
placer puts the lane's ``stall_sample`` flop. Lanes 1 to 3 take the channel
west of them. Lane 0 has no channel on its west side. Up to release 1.2 it
took the 4.3 um strip between the die edge and the lane, in which no other
net runs. From release 2.0 that strip is obstructed for routing, lane 0's
net runs east along the port row and down the channel between lanes 0 and
1, and its ``stall_sample`` flop is placed at the foot of that channel. Repair
drives each net from a buffer in the port row at the top of its gap, and
the net needs no buffer in the band, because its flop stands at the gap's
foot. The long run along the band to the register block is the path from
``stall_sample`` to the counter's clock gate, which has the whole period.

The following table gives the stall paths of the release 1.2 build at the
global route after the clock tree, at the slow corner for setup and the
fast corner for hold.

===== ===================== ===================== ========= ======== =========
Lane  Stall gate (x, y um)  Sample flop (x, y um) Gap       Setup    Hold
                                                            (ns)     (ns)
===== ===================== ===================== ========= ======== =========
0     55, 1859              65, 249               die edge  +3.705   +0.249
1     792, 1859             790, 253              lanes 0/1 +3.617   +0.240
2     1541, 1859            1488, 253             lanes 1/2 +3.645   +0.243
3     2301, 1859            2252, 223             lanes 2/3 +3.643   +0.270
===== ===================== ===================== ========= ======== =========

The paths from the samples to the clock gates have 7.43 to 8.07 ns of
setup slack.

The four counters, their clock gates and the read register are left to the
placer without a region, because a region keeps every other cell out of its
box in this flow and the placer already puts them where their data goes.
They stand at x = 1,144 to 1,306 um over the band's height, beside the
register bridge's ``read_hold`` (x = 1,014 to 1,246 um) and east of the
event counters (x = 899 to 1,142 um). The worst counter path is the
incrementer of a counter, from ``count[1]`` to ``count[31]``, with 2.272 ns
of setup slack at the global route. The 164 new flops are stitched by
location with the rest, and the four ``clk_core`` chains hold 794 or 795
flops.

Each counter's clock gate hangs on a leaf net of the register tree like the
event counters' gates, and the tree builder balances the four gated
branches with the rest. At the global route their mean arrivals lie within
0.03 ns of the mean arrival of all ``clk_core`` registers. The tree is
built on placement estimates, and on the global routes its branches at the
band's west end, over and beside the map banks, came out up to 0.15 ns
later than those at the east end. The global route stage therefore
balances the tree again on the routes, within the same skew limit of
0.15 ns, before hold is repaired.

The following table gives the ``clk_core`` arrivals of the top's registers
at the slow corner in ns.

=============================== ========= ========= ========= =========
Stage                           Minimum   Maximum   Mean      Skew
=============================== ========= ========= ========= =========
Global route, before balance    1.931     2.146     2.015     0.215
Global route, after balance     1.996     2.137     2.044     0.142
Extracted, routed top           1.970     2.092     2.043     0.122
=============================== ========= ========= ========= =========

Sign-off reads 2.145 ns of insertion delay, 0.125 ns of skew and 0.069 ns
of port register skew on the same layout.

The counters add 14,375 um2 of cells with scan flops, and the band at 53%
would need two more rows. The outline stays at the 68 rows of the band
frozen at RTL freeze, because the die area limit of 5,572,000 um2 admits no
more, and the band's utilization rises from 0.5199 to 0.5424 in the
floorplan report. The utilization check counts 0.5446, which is 0.0004
inside its tolerance of 0.015 around 53%, so any further growth of the
top's cells needs a decision on the outline.

11 Decoder stall counters
=========================

Four read-only counters, ``DECODER_STALL0`` to ``DECODER_STALL3`` at
addresses 0x015 to 0x018, count the stall cycles of the decoder ports.
Release 1.1 added them as a functional ECO on the routed top of release
1.0.1 (commit c9c71e3). That ECO left the RTL of release 1.0.1 and its
layout scripts unchanged, and its change was a patch in
``eco/decoder_stall`` that the build applied to a copy (section 11.4).
From release 1.2 the counters are part of the RTL, in ``control_registers``
and ``stompbox_fec``, and sections 11.3 to 11.5 record the ECO of release
1.1. Release 1.0.1 reads 0 at these addresses.

11.1 Function
-------------

Counter ``N`` counts the ``clk_core`` cycles in which ``decN_valid`` is high
and ``decN_ready`` is low. It is 32 bits wide, wraps to 0 after its largest
value, and is cleared only by the core reset, as ``BURSTS_FOUND`` to
``FRAMES`` are. A stall in cycle ``t`` is sampled at the end of that cycle and
counted at the end of cycle ``t+1``, so a register access that the core
performs in cycle ``t+2`` or later returns a count that includes it. A read
returns the value that the counter held in the cycle in which the core
performed the access, which lies between the request's rise at ``reg_req``
and the rise of ``reg_ack``.

The following table gives what each reset does to the counters.

============================================ =====================================================
Case                                         Outcome
============================================ =====================================================
Core reset alone                             Every counter and its stall sample clear to 0. A
                                             cycle in which the core logic is in reset is never
                                             counted, and ``decN_valid`` is low then.
``clk_reg`` reset alone                      The counters keep counting. A read after the reset
                                             returns the running count.
Read in the first cycle after a core reset   Performed once the core is out of reset, and returns
                                             the stalls counted since the reset ended, 0 while
                                             none has been counted yet.
Read in the first cycle after a ``clk_reg``  Performed after the bridge's hold-off
reset                                        (section 7) and returns the running count.
============================================ =====================================================

11.2 Logic
----------

Each lane's stall is the AND of ``decN_valid`` and the inverse of
``decN_ready``, formed in the top's netlist next to the port. The register
block samples the four stalls in a 4-bit register, ``stall_sample``, whose
bits enable one clock gate each, like the event counters' gates. Each gate
clocks a 32-bit counter that adds 1. A read of 0x015 to 0x018 loads the
selected count into a 32-bit register, ``stall_read_data``, in the cycle of
the access, and any other access loads 0 into it. ``register_read_data``
already reads 0 at these addresses, so the two registers are ORed into the
access's read data, and the bridge's ``read_hold`` takes the result as
before. The change therefore adds 164 flops (4 samples, 128 count bits and
32 read bits) and 4 clock gates, and of the existing registers it changes
only the next-state logic of ``read_hold`` in the bridge.

The following table gives the cells that the patch is planned to add, before
the layout's buffers. They are estimates from the RTL, and section 11.5 gives
what the ECO added.

==================================== ========== =================================================
Part                                 Cells      Note
==================================== ========== =================================================
Stall gates                          4          one beside each lane's ``decN_ready`` buffer
Stall samples and their clock gates  8          4 flops, 4 clock gates
Counters                             450        128 flops, four 32-bit incrementers
Read register and select             170        32 flops, a 4-to-1 select of 32 bits
``read_hold`` next state             100        replaces about 70 cells of the release
Clock, scan and reset buffers        40         section 11.3
Hold and repair buffers              up to 80   mostly on the four stall nets
Total                                about 850
==================================== ========== =================================================

11.3 Floorplan, clock and scan
------------------------------

The four ``decN_valid`` and ``decN_ready`` pairs meet on the north edge,
far from the register block in the band. Each pair is joined into one
stall signal by a single gate in the row of decoder port buffers above its
lane, next to the ``decN_ready`` input buffer, so four nets run south and
not eight. The gate adds one input load to each lane's ``dec_valid`` pin net
and to each ``decN_ready`` buffer's output net. These nets are held against
repair since the clock tree stage, so the ECO lifts the hold on those eight
nets only to connect the gate, and sets it again.

The lanes' abstract obstructs Metal1 to TopMetal1 over the whole lane, and
the channels between lanes hold no rows. Each stall net therefore runs along
the port row to the nearest channel, down that channel on Metal4 and along
the band to the register block, 2.0 to 3.1 mm in all (lane 0 has no channel
on its west side and runs east to the channel between lanes 0 and 1). It is
held to Metal4 to TopMetal1 like every net over 300 um, and it is driven
from the port row and buffered again where it enters the band, the only
places where cells can stand. The counters, the samples and the read
register stand in the band near the register block, because their 128
count bits and 32 read bits go only to the read data path there. From
release 1.1.1 each counter stands as one compact group, with its flops in
bit order so that the incrementer's carry runs from flop to flop, in sites
that the release left free between the band's overflow columns at x = 825,
1,075 to 1,100 and 1,400 to 1,425 um. The counters of lanes 0 and 1, whose
stall nets come down the channel at x = 745 um, stand west of the bridge at
x = 880 to 1,000 um, those of lanes 2 and 3, whose nets come down the
channel at x = 1,495 um, at x = 1,285 to 1,405 um, and the read register
between them at x = 1,200 to 1,310 um. Each group's region holds twice its
cell area in free sites. The read multiplexer's first level stands with the
two counters that it selects, so that 32 of its nets cross to the read
register and not 64.

The decoder ports keep their 4.5 ns budgets. The stall path from
``decN_ready`` (4.5 ns after the clock at the port) to ``stall_sample``
has about 3.4 ns of setup slack at the slow corner on the longest route.
The port's input delay is given against the mean clock arrival at the
band's registers, so the capture flop sees no extra clock latency, and
hold on this path needs no delay cells.

Each counter's clock gate drives 4 new buffers of 8 flops each, grouped by
location, and the gate and its buffers delay the counters' clock by about
0.7 ns. A chain's last flop drives a scan port and counts as a port
register, and the skew of ``clk_core`` is judged over every register, so
each counter's flops must arrive near the mean clock arrival of the
register block. From release 1.1.1 each gate is driven by a new tap buffer
that stands beside the driver of the tree net it hangs from, so that the
tree net gains only a short stub and keeps its other loads' arrival. The
tap is chosen on the timer's arrivals to come early, and once the top is
routed and extracted, a trim buffer beside the gate adds what is missing.
A tree net takes at most two taps, and the tree's first three levels and
the banks' early clock take none, because rerouting a trunk moves the clock
of every flop beneath it. The read register's 32 flops get 4 leaf buffers
of their own, tapped and trimmed in the same way, and every other new flop
of the free clock joins a leaf of the tree that takes one new load at most.
The ECO times its extraction with the capacitance of the kit's nominal
rules scaled by 1.12 at the slow and 0.88 at the fast corner, as sign-off
does. ``scan_en`` and
the core reset are taken from nets of their existing buffer trees of the
same polarity, within the same fanout limit. The new flops are placed as
scan flops and joined at the ends of the four ``clk_core`` chains of the
top in the order of their position, spread so that no chain exceeds 800
flops (753 or 754 flops in release 1.0.1, 794 or 795 after the ECO). Each
chain ends on a flop of the free clock. The
clock gates take ``scan_en`` as their test enable.

11.4 Change method
------------------

The ECO starts from the routed top of release 1.0.1 and leaves the lane
untouched, with the same GDS and views. The patched RTL is synthesized with
the same script, and the next-state cones of the new and changed registers
and the enables of the new clock gates are copied from that netlist into
the routed database. Register names match
between the two netlists, and a cone's inputs are joined to the nets that
the routed database gives the same drivers. Logic cells of the release that then
drive nothing are removed. Fill is taken out first and put back after
routing. Only the new cells are placed, and every cell of the release stays
locked where it stands through placement, repair and antenna repair.
Timing repair may change only the ECO's own nets, so that no buffer lands
on a tree or path of the release, and hold is repaired once more on the
extracted routed top. The new flops are swapped to scan flops
and stitched, the clock, reset and scan enable are joined as above, and
timing is repaired on the new nets only. Routing is incremental, and fill
and the stream follow as in the release flow.

The ECO has its own sign-off configuration with the top's locked limits,
the patched RTL and testbench, and a frozen comparison against the routed
top of release 1.0.1 for ports, pins, pin order, outline and the placement of
every start cell. The added cells and the removed cells of ``read_hold``'s
old cone are listed there with the reason.

11.5 Result
-----------

The following table gives what the ECO added in the release 1.1 build
against the plan of section 11.2. The counts come from the ECO's layout
against the release 1.0.1 top, and ``runs/eco_decoder_stall.rst`` records
the run.

==================================== ========== =====
Part                                 Plan       Built
==================================== ========== =====
Logic from the patched netlist       about 630  517
Flops and clock gates                168        168
Clock, scan and reset buffers        40         25
Repair and hold buffers              up to 80   215
Total added                          about 850  925
Removed from ``read_hold``'s cone    about 70   153
==================================== ========== =====

Repair remapped 102 of the copied gates on the incrementers' paths, which
is why the logic count fell and the repair count rose. No cell of the
release moved or changed size. The worst setup slack of the top fell from
+1.493 ns to +0.416 ns, on a counter's incrementer, and the worst hold
slack stayed at +0.065 ns.

12 Speed grade 125 MHz
======================

Release 2.0 is the 125 MHz speed grade of the block. ``clk_core`` runs at
8.0 ns, one word of 16 coded LLR bits a cycle gives 2.0 Gb/s of coded input,
and everything else stays as in release 1.2. The speed study of release 1.2
(``runs/speed_study.rst``) chose the grade: at 8.0 ns the present codeword
memory, floorplan and outline carry every path class, while 7.0 ns needs
another codeword memory and floorplan.

12.1 Targets
------------

The following table lists the grade's targets. The 10 ns period of the
block's limits stays the longest period allowed.

=========================================== ==================================================
Item                                        Target at 8.0 ns
=========================================== ==================================================
``clk_core`` period                         8.0 ns in both levels' design descriptions and
                                            every functional constraint file
``clk_reg`` period                          20 ns (ratio 2.5 : 1 to ``clk_core``)
Scan shift                                  40 ns on both clocks
Uncertainty                                 0.30 ns (``clk_core``), 0.60 ns (``clk_reg``)
                                            setup, 0.05 ns hold
Derates                                     5% early and late, cells and nets
Demapper, decoder and register port budgets 4.0 ns, 4.5 ns and 10 ns outside, in ns
Coded input throughput                      at least 2000 Mb/s (``bench_coded_mbps``), beside
                                            the 1600 Mb/s of the block's limits
Start latency                               13 ``clk_core`` cycles (4.5), 104 ns
Outlines, pins, macros, monitor and halo    as release 1.2
Scan                                        full scan, at most 800 flops a chain
Static drop                                 lane 1.0%, top 2.0%, ``VDD_MON`` 2.0%
Monitor gate pulse width                    within 150 ps at the slow and fast corners
=========================================== ==================================================

The demapper's, the decoders' and the register port's budgets are the
neighbours' own timing, so they stay in ns and are not scaled with the
period. The test ports keep 40% of the functional period (3.20 ns) and 25%
of the shift period (10 ns) at the top's own pins.

12.2 Cell library
-----------------

Every stage of the layout flow, synthesis, the lane's timing views and the
project's own timing scripts read the cell Liberty of the flow platform
(revision 0.1.3), which is the one that sign-off times with. Release 1.2
read the kit's revision 0.1.4 in the flow and its own scripts, which timed
release 1.2's paths 6 to 149 ps slower in setup than sign-off. The memory
Liberty is the kit's at both levels, because the platform's copy of the
codeword memory differs from it only in the unit of one capacitance limit,
which sign-off corrects to the kit's value.

12.3 Lane budgets
-----------------

The lane's budgets are derived again from the top's measured paths in the
flat timing of release 1.2 (commit 1c4b06a), whose top-side delays in ns do
not depend on the period. Each budget is set so that the top's share of
the flat slack is positive with at least 0.07 ns, and the lane keeps the
rest of the 8.0 ns period. The top's own paths are the ones in the table
of 9.1.

The following table gives the top's part of each path from release 1.2,
the budget at 8.0 ns and the share that these leave each side, in ns.
For setup, the top's part is its delay from its launching flop or port to
the lane pin, or from the lane pin to its capturing flop or port, counted
from the lanes' mean register clock arrival. For hold, it is the top's
share at a budget of zero. Setup is at the slow corner and hold
at the fast corner, in functional mode.

============= ===== ======== =========== ======== ========= ==========
Ports         Check Top part Budget 1.2  Budget   Top share Lane share
                                         2.0      at 2.0    at 2.0
============= ===== ======== =========== ======== ========= ==========
``in_*``      setup 3.005    3.00        4.00     0.995     2.020
``in_*``      hold  0.085    0.20        0.00     0.085     0.061
``in_credit`` setup 1.799    6.00        4.00     2.201     2.014
``dec_*`` out setup 4.763    4.80        4.90     0.137     1.841
``dec_*`` out hold  -0.022   0.00        -0.10    0.078     0.007
``dec_ready`` setup 4.849    4.80        5.00     0.151     0.756
``dec_ready`` hold  -0.027   0.00        -0.10    0.073     0.210
``scan_in``   setup 4.126    4.00        4.40     0.274     1.769
``scan_out``  setup 4.555    4.00        5.10     0.545     -
============= ===== ======== =========== ======== ========= ==========

The lane shares in the table are release 1.2's lane at the new budgets and
period. The lane bus budget was first set to 3.20 ns from release 1.2's
paths, but the rebuilt top's dispatcher path to lane 0 took 3.831 ns in its
flat timing, because the top's own flow times the bus only against the
lane's view. The budget is therefore 4.00 ns, which the lane meets with
about 2 ns to spare. For the same reason the lane's ``scan_out`` budget
in functional mode went from 4.70 to 5.10 ns, since the rebuilt top took
4.953 ns from the lane pin to its ``scan_out`` port (a top share of
-0.253 ns). The lane of release 2.0 is laid out and repaired against the new
budgets, so its hold shares include at least the repair margin of 0.10 ns.
The test ports' budgets in functional mode are the top's 3.20 ns plus the
top's wire from its pin to the lane pin. In shift mode the lane's scan
ports and its reset take 12.0 ns, which covers the top's wire of up to
1.36 ns on top of the top's 10 ns. The core reset is bounded by one period
(8.0 ns) in functional mode at both levels.

``make flat-timing`` gives both shares of every group on the release
layout, and the flat top must meet both.

12.4 Timing exceptions
----------------------

Every exception of the functional constraints was read again at 8.0 ns.
The crossings of the register bridge and the monitor keep their
synchronizers, and only their maximum delays change with the clock ratio. The following table gives each bound and its derivation.

===================================== ======= ======= ==================================================
Crossing                              1.2     2.0     Derivation at 8.0 ns
===================================== ======= ======= ==================================================
``rst_core_n`` to its synchronizers   10.0    8.0     one ``clk_core`` period, so the release reaches
                                                      every stage within one cycle
``rst_reg_n`` to its synchronizer     10.0    10.0    half a ``clk_reg`` period, the longest bound
                                                      allowed
Request level into ``clk_core``       10.0    8.0     one ``clk_core`` period
Acknowledge level into ``clk_reg``    10.0    10.0    half a ``clk_reg`` period
Held command into ``clk_core``        10.0    8.0     loaded no earlier than two ``clk_core`` cycles
                                                      (16 ns) after it changes, one cycle left as margin
Held read data into ``clk_reg``       10.0    10.0    loaded no earlier than two ``clk_reg`` cycles
                                                      (40 ns, five ``clk_core`` cycles)
Monitor ``done`` and ``count``        10.0    8.0     one ``clk_core`` period into the synchronizer
===================================== ======= ======= ==================================================

The false hold paths and the case analysis of the modes are unchanged,
because none of them depends on the period. The shift constraints keep
their 40 ns clocks and bounds.

12.5 Codeword memory clock
--------------------------

The codeword memory's read takes 7.35 ns from ``A_CLK`` at the slow corner,
7.72 ns with the late derate. At 8.0 ns the read data reaches the capture
flops only because the memory's clock leads the lane's register tree
(9.3). Release 1.2's lead of 0.92 ns left the read 6 ps at 8.0 ns. The lead
of release 2.0 is set to 1.20 ns at the slow corner, which gives the read
about 0.25 ns more, and the flow stops within half a delay-cell step of it.
The lead costs the memory's write inputs the same time, which leave their
flops one stage ahead of the memory and have over 5 ns of slack at 8.0 ns.
At the fast corner the lead falls to about 0.5 ns, and the read's access
time of over 2 ns keeps its hold, while the write inputs' hold gains the
lead.

13 Release 2.1: band rows and band clock trunk
==============================================

Release 2.1 lays the top out again at 8.0 ns in the outline of RTL freeze.
The RTL, the testbench and its cases, the lane and its database, the outline,
the pins, the macro places and every limit are those of release 2.0. This
section replaces the top's rows of section 10 and the top's clock of
section 9.3 for release 2.1; the lane's tree of section 9.3 is unchanged.

13.1 Band rows
--------------

Release 2.0's floorplan (``build/stompbox_fec/floorplan.odb``, read by row)
has 67 band rows, at y = 3.78 to 253.26 um, and the port row at 1858.50 um:

==================== ===================== ==================================
Rows                 x (um)                Cut by
==================== ===================== ==================================
0 to 26              867.36 to 2851.68     map bank halos, monitor halo
27 to 34             867.36 to 2981.76     map bank halos
35 to 66             3.84 to 2981.76       nothing
67 (257.04 um)       none                  the lanes' halo
port row             3.84 to 2981.76       made after the cut
==================== ===================== ==================================

The rows hold 637,925 um2, and the band's cells of 346,866 um2 with scan
flops stand at 0.5437 in the floorplan report and 0.5460 by ``make
utilization``, which counts the placeable area without the rows' overlap
with blockages. Releases 1.0 to 2.0 had 67 placeable band rows.

The outline of section 10 puts the lanes 10.08 um above the band's 68 rows,
at y = 270.90 um. The rows of the core end on whole rows, though: 491 rows
end at y = 1859.76 um, 2.52 um under the core's north edge of 1862.28 um,
and the lanes hang from the rows' edge, so they stand at y = 268.38 um. Their
halo of 10.08 um begins at 258.30 um and overlaps row 67 (257.04 to
260.82 um) by 2.52 um, and the row cut takes the row for that overlap, not
for a touch. The port row above the lanes stands 6.30 um clear of them
instead of one row (3.78 um).

Two ways bring row 67 back. With the lanes at the outline's y = 270.90 um
the cut keeps the row, but the power grid then finds a channel of 1.98 um on
TopMetal1 between the lanes and the port row that no strap fits, and stops
(``Unable to repair all channels``). Release 2.1 keeps the lanes where
releases 1.0 to 2.0 placed them and restores row 67 after the cut, as the
port row is made, at a clearance of two rows (7.56 um) under the lanes: the
restore step puts back every band row segment that no map bank or monitor
halo overlaps and that keeps that clearance. The halo between the lanes and
the band is thus 7.56 um as laid, while the outline still counts 10.08 um.
The band's top row holds the lane branch of the clock (13.2), the diodes
of the lane pins and the lane 0 stall sample flop, and the lane buses leave
the lanes' south edge on Metal4 and above.

================================= ============= ==============================
Figure                            Release 2.0   Release 2.1
================================= ============= ==============================
Band rows                         67            68
Row area, band and port row       637,925 um2   649,181 um2
Utilization, floorplan report     0.5437        0.5343
Utilization, ``make utilization`` 0.5460        0.5365
================================= ============= ==============================

The floorplan check (``make check-top``) counts the band's rows under the
lanes and fails on fewer than 68, and checks the rows' clearance under the
lanes. On release 2.0's placed top it fails: ``67 band rows under the lanes,
68 expected``.

A first form of this plan grew the outline to 70 band rows (2997.60 by
1873.62 um, 5,616,364 um2). It breaks the die area goal of 5,572,000 um2
that RTL freeze fixed and was not taken. The channels stay 20.16 um.

13.2 Band clock trunk
---------------------

In release 2.0 the tree builder balanced the top's registers against the
lanes' registers from the ``clk_core`` port, about 2.3 ns at the slow
corner, and the launch and capture clocks of two band registers could part
anywhere in the tree's upper levels: on sign-off's parasitics the worst
band path (``cfg_run`` to the aligner's ``fetch_done``, +0.552 ns) parted at
1.285 ns and had 1.064 ns of launch and 1.021 ns of capture clock below that
point. In release 2.1 the upper levels of the top's ``clk_core`` tree are
built by hand (``flow/top/clock_trunk.tcl``), and the port feeds three
branches:

* The lane branch: a ``sg13g2_buf_16`` in the band's top row midway between
  the four lane clock pins, one midway between the pins of lanes 0 and 1
  and one midway between those of lanes 2 and 3, which drive the pins, and a
  root buffer beside the port that drives the middle one. The lanes are
  alike and stand at one pitch, so the branch is mirrored about its middle.
  Its tolerance across the four pins is 0.030 ns at the slow and the fast
  corner: the clock report checks it, and the final stage stops on a larger
  spread. Each lane's registers lie behind its pin by the lane view's longest
  clock path (``max_clock_tree_path`` at the pin's slew), which the reports
  add to the pin's arrival. Repeaters on the branch's long wires were tried
  and put the pins 0.22 ns later on placement estimates; they were not kept.
  On the routed layout the root, which drives the one wire to the middle,
  is sized down to ``sg13g2_buf_8`` to save power.
* The map bank taps with their lead, as in release 2.0 (9.3).
* The band trunk: a chain of ``sg13g2_buf_4`` cells at an 8 um pitch, its
  tap at the centre of the band's clock sinks moved out of the column at
  x = 1,450 to 1,550 um, where the dispatcher's buses cross the band. The
  release's trunk has seven stages at x = 1,827 to 1,831 um, y = 94 to
  140 um. The tap drives the band's leaf tree. The 17 clock gates hang on a
  tap of their own, fed from the trunk five stages ahead of the band's tap,
  because a gated register trails its gate by the gate and its own tree.

One call of the tree builder then builds every tree that the hand-built
levels leave: the band's leaf tree below the tap, the gate tap's tree, the
17 gated trees behind the gates and ``clk_reg``'s tree, each net listed in
``-clk_nets``, so that no root is left unbuilt. The tree builder is told not
to wait for another tree and not to count the time behind the gates: with
both, its first builds padded the band's tree to 2.4 ns, 15 levels deep,
against gated trees that it had timed long. The leaves are ``sg13g2_buf_2``
cells, since a leaf drives at most eight clock pins under the fanout limit,
and the larger leaves that the tree builder chose took a third of the clock
network's power. The gates are balanced by hand: each gated group gets
delay cells (``sg13g2_buf_2``) right after its gate, where they switch only
while the gate is open, until its mean arrival lies within 0.035 ns of the
ungated registers' mean. Delay cells ahead of the gates were tried first
and took 0.215 mW on the workload.

The trunk's delay follows from the lanes' registers. At the slow corner on
the release's extracted wires the lanes' registers arrive at

    lane pin 0.687 ns + lane view's clock path 1.557 ns = 2.244 ns,

and the band's registers at

    port to trunk 0.096 ns + trunk 1.198 ns + leaf tree 0.942 ns = 2.236 ns,

so the trunk carries what the lanes' registers need beyond the port and the
leaf tree, 2.244 - 0.096 - 0.942 = 1.21 ns: seven stages of about 0.12 ns
and the one that also drives the gate tap's wire, 0.26 ns.

The stage count is set three times: after the tree, on placement
estimates; at the global route, after the tree is balanced on the routes,
with each change routed before it is judged; and on the routed layout, on
extracted wires, in up to three rounds of a routed clock stage
(``flow/top/eco.tcl``), where the gates' delay cells are set again too. The
routed rounds choose the stage count that puts the registers that exchange
data with the lanes nearest the lanes' register mean at both corners. A
stage costs about 0.124 ns at the slow corner but 0.052 ns at the fast one,
while the lanes' branch and tree hold more wire, whose delay changes little
between the corners, so the band's mean lies 0.008 ns before the lanes' at
the slow corner and 0.058 ns before at the fast one. The global route
estimates the band's tree shorter than extraction finds it, and the small
gated trees up to 0.2 ns off, which the routed rounds take up.

13.3 Clock targets
------------------

The following table gives the targets of the top's clock and the figures of
the release run, on the flow's extraction of the final layout unless the row
says otherwise.

=============================================== ============ =================
Target                                          Limit        Release 2.1
=============================================== ============ =================
Unshared clock path, 20 worst band paths, slow  1.0 ns       0.787 ns; 0.861
                                                             on sign-off's
Top register skew, slow                         0.15 ns      0.119 ns; 0.140
                                                             by sign-off
Lane exchange registers from the lanes' mean    0.10 ns      0.041 ns slow,
                                                             0.075 ns fast
Lane clock pin spread                           0.030 ns     0.013 ns slow,
                                                             0.017 ns fast
Decoder port hold                               met          met; flat share
                                                             +0.135 ns
=============================================== ============ =================

The lane exchange registers are the 420 top registers that a lane output
reaches or that reach a lane input: the dispatcher's outputs and the
credit and stall captures. The decoder ports' buffers are held against
repair as in release 2.0.

13.4 Power by group
-------------------

``make power-split`` splits the top's power on the workload by group from a
sign-off power run: the clock network (clock buffers, clock gates and the
registers' clock pins), the registers without their clock pins,
combinational logic, the map memories, the monitor and the lanes, which
count at their own sign-off run's power as the top's sign-off counts them.
The registers' clock pin power is their internal power once the activity
of every other register pin is set to zero. Release 2.0 and 2.1 are
compared in ``runs/release_2.1.rst``.

13.5 Routing
------------

The band's global route is to end with no overflow at the flow's layer
adjustments (section 12). After repair the router now runs further
incremental rounds while they lower the count of edges in its report. The
release ends with 97 gcell edges over the adjusted capacity (109 tracks,
at most 3 on an edge; release 2.0: 115), which stays listed with its columns and
cause: the neck over the map banks' east halo at x = 800 to 900 um, where
the band's east-west wiring above the banks runs in the upper half of the
band, the dispatcher's columns at x = 1,050 to 1,200 and 1,400 to 1,500 um,
and the monitor's pin corridors.

14 Release 2.2: spare cells and revision byte
=============================================

Release 2.2 prepares both levels for later changes made in metal alone,
which keep the chip's base layers. It adds a revision byte that a metal
change can rewrite and groups of spare cells at both levels, and lays both
levels out again at 8.0 ns. The outline, the pins, the lane budgets, the
clocks, the constraints, the testbench and every limit are those of
release 2.1.

14.1 Revision byte
------------------

``ID`` (0x000) reads 0x5BFEC001 as before. Its upper 24 bits are constant,
and its low byte, the revision, comes from the module ``revision_code``
inside the register unit. That module holds a tie-high and a tie-low cell
for each of the eight bits (``u_registers.u_revision.u_bitN_high`` and
``u_bitN_low``). Each bit's net stands on the cell of its present value
and the other cell's output is left open, so that the read multiplexer
reads the net and synthesis cannot fold the byte into its logic. The
present revision is 0x01: bit 0 on its high cell, bits 1 to 7 on their low
cells. Synthesis keeps all sixteen cells under ``dont_touch``, as it keeps
the clock gates.

Any of the eight bits can be changed in metal. The change cuts the bit's
net from the cell that drives it and joins it to the output of the other
cell of the pair, on Metal1 and Metal2 inside the block of sixteen cells.
The cells stand fixed, bits 0 to 3 in one row and bits 4 to 7 in the row
above, as a block of 15.36 by 7.56 um placed by query at the free place
nearest the cells that read them (the eight readers lie within 25 um of
the block's centre). The floorplan check holds the block together, next to
its readers, with exactly one connected cell in each pair.

14.2 Spare groups
-----------------

Every group holds the cells below, fixed on two rows. Every functional
input is tied: data and select inputs low, the flops' active-low reset
high. The other outputs are left open. No tie cell drives more than eight
inputs, the fanout limit of sign-off on IHP, so a group has five tie-low
cells and one tie-high cell.

============================== ======= =======================================
Cell                           Count   Connection
============================== ======= =======================================
``sg13g2_sdfrbpq_1``           1 or 2  the design's scan flop with reset; D
                                       low, RESET_B high, clock and scan as
                                       below
``sg13g2_nand2_1``             4       inputs low
``sg13g2_nor2_1``              4       inputs low
``sg13g2_inv_1``               4       input low
``sg13g2_mux2_1``              2       data and select low
``sg13g2_a21oi_1``             2       inputs low
``sg13g2_xor2_1``              1       inputs low
``sg13g2_buf_4``               1       input low
``sg13g2_tielo``               5       at most eight inputs each
``sg13g2_tiehi``               1       the flops' RESET_B
============================== ======= =======================================

Spare flops are sinks of their level's ``clk_core`` tree, each on the
ungated leaf that the tree builder gives it, and their scan enable is
``scan_en``. They are inserted after the scan swap, before the chains are
stitched, so the stitch puts them into the ``clk_core`` chains by place
like any flop. A change that uses one keeps full scan, and no chain check
needs an exclusion.

The groups are inserted by the flow stage ``spares`` between the scan swap
and the power grid, at places computed from the rows, which already leave
out the macros and their halos, from the placement blockages and from
columns kept clear. A level's groups stand on lines, each at a fraction of
the height of its rows, with the groups of a line centred on equal shares
of the row's free length and moved to the nearest free place. Each group
has a ring of cells at low density round it, so that its own wiring and
the routes of a later change find tracks beside it.

=========================== ==================================== ====================================
Item                        Lane                                 Top (band)
=========================== ==================================== ====================================
Groups                      10, one at each tenth of the logic   16 in two lines: 8 on row 13 east
                            column's height, at x = 165.60 um    of the map bank halo, 8 on row 47
                                                                 across the band
Flops a group               2                                    1
Cells a group               26                                   25
Spare cells, area           260, 3,338.5 um2                     400, 4,325.5 um2
Area against the netlist    1.42 %                               1.25 %
Columns kept clear          none                                 x = 800 to 900, 1,050 to 1,200 and
                                                                 1,400 to 1,500 um with 40 um;
                                                                 the upper line also 900 to 1,000 um
Low-density ring            10 um at 30 %                        20 um at 20 %
Farthest row place          265.2 um                             295.4 um
=========================== ==================================== ====================================

Every place in a level's rows lies within 300 um (Manhattan) of a group's
centre. The top's port row is no part of the band and is left out. Groups
keep out of the monitor halo, the lanes' halo, the map bank halos and the
port row, and the band's groups keep out of the columns where global
routing overflowed in release 2.1. The upper line also keeps clear of 900
to 1,000 um, because in the first layouts with spares the neck's overflow
reached its group there. Without the rings the band's global route
overflowed at the TopMetal1 strap columns beside the groups, 14 edges of
149 lying within 20 um of a group.

Spare cells are no part of the synthesized netlist. The utilization check
holds that netlist to 53% and reports the spare area beside it; the
netlists that the layout writes hold the spares.

14.3 Checks
-----------

The floorplan check of each level (``make check-lane``, ``make check-top``)
and, in CI, ``make check-spares-top`` on the top's layout before placement,
counts the groups and the cells of each, checks that every spare cell is
fixed and that a group stands together, that every spare input is tied
(the scan enable traced to its port through repair's buffers, and the scan
input once the chains are stitched), that no tie cell of a group drives
more than eight inputs, that no group touches a macro halo, a hard
blockage or a column kept clear, and the 300 um reach. ``make
spare-congestion`` fails when an overflowing edge of the final global
route lies within 20 um of a group.

14.4 Scan
---------

The spare flops join the chains of their level. The following table gives
the chains of release 2.2; every chain stays within 800 flops.

=========== ============ ============================= ============================
Chains      Clock        Flops                         Spare flops
=========== ============ ============================= ============================
0 to 3      ``clk_core`` 799, 799, 799, 798            16 among them
4           ``clk_reg``  133                           none
lane 0 to 4 ``clk_core`` 605, 606, 605, 606, 606        20 among them
=========== ============ ============================= ============================

14.5 Metal-only changes
-----------------------

A change in metal alone connects spare cells, or a revision bit's other
cell, by new wires and vias, and cuts the wires that it replaces. It must
leave every cell, its place and its orientation, and the fill, as they are.
Such a change is checked by the sign-off command's ``[frozen]`` table with
``base_layers`` kept against release 2.2's final database of the level, and
the project writes no layer comparison of its own. The integration notes
give the steps.

15 Release 2.3: input back-pressure flag
========================================

Release 2.3 adds bit 5 of ``STATUS``, which records back-pressure on the
demapper input, and sets the revision byte to 0x02. Both are made by a
change in metal alone on release 2.2's routed top. Every cell keeps its
master, its place and its orientation, and only wires, vias and
connections change. The lane is that of release 2.2, with its database and
views. The outline, the pins, the budgets, the clocks, the constraints and
every limit are those of release 2.2, and no other port or register
behaves differently.

Release 2.3 left the RTL, the model and the testbench of release 2.2 as
they were, so that release 2.2 still built from the same checkout, and
carried its change as patches in ``eco/input_backpressure`` that its build
applied to copies. From release 2.4 the bit is part of the RTL, in
``control_registers``, ``input_skid_buffer`` and ``stompbox_fec``, and of
the model, the testbench and the cases. Sections 15.1 and 15.2 describe
that logic, and section 15.3 records the change in metal of release 2.3.

15.1 Function
-------------

``STATUS[5]`` (input back-pressure seen) is set by every ``clk_core`` cycle
in which ``dm_valid`` is high and the skid entry of the input buffer is
full. It stays set until a write to ``STATUS`` with bit 5 at 1 clears it,
and a write with bit 5 at 0 leaves it. Back-pressure in the cycle in which
the core applies a clearing write leaves the bit set, so no back-pressure
is lost. Back-pressure in cycle ``t`` is returned by every read that the
core performs from cycle ``t+1`` until the next clearing write.

The skid entry is full exactly when ``dm_ready`` is low, except in the
start-up cycles after the core reset before ``dm_ready`` first rises, in
which ``dm_ready`` is low and the skid entry is empty. At the ports the bit
is therefore set by a word offered while ``dm_ready`` is low, apart from
those start-up cycles, and one flop holds it.

The following table gives what the resets do to the bit.

============================================ =====================================================
Case                                         Outcome
============================================ =====================================================
Core reset alone                             The bit clears to 0. ``dm_valid`` held high across
                                             the reset and its start-up cycles does not set it.
``clk_reg`` reset alone                      The bit keeps its value.
Clear repeated across a ``clk_reg`` reset    When the core performs a clearing write twice
                                             (section 7), the second write also clears the
                                             back-pressure seen between the two.
============================================ =====================================================

15.2 Logic
----------

The register unit ``control_registers`` gains two inputs: ``input_offered``,
which the top connects to ``dm_valid``, and ``input_skid_full``, which is
the new output ``skid_full`` of ``input_skid_buffer`` (its ``skid_valid``).
The bit is the register ``input_backpressure_seen``, one flop on
``clk_core`` with the core reset. It loads 1 when both inputs are high,
loads 0 on a ``STATUS`` write with bit 5 set when they are not, and holds
otherwise. The read multiplexer takes it as bit 5 of the status word.

The revision byte moves from 0x01 to 0x02 by the method of section 14.1.
Bit 0 moves from ``u_bit0_high`` to ``u_bit0_low`` and bit 1 from
``u_bit1_low`` to ``u_bit1_high``. The freed cell of each pair keeps an
open net of its own, as in release 2.2, so that the spare view reads every
pair the same way. ``ID`` then reads 0x5BFEC002.

Release 2.4 sets the revision to 0x03 in the RTL. Bits 0 and 1 stand on
their tie-high cells and the other six on their tie-low cells, and ``ID``
reads 0x5BFEC003. The merged RTL is proved equal to release 2.3's patched
RTL with ``revision_code`` as a black box on both sides
(``make merge-equivalence``).

15.3 Metal-only change
----------------------

The change starts from release 2.2's final database of the top. The flop
and the logic that sets, clears and reads it are built from spare cells of
the band's groups (section 14.2), which are joined to existing nets of the
top by new wires and vias. The spare flop keeps its clock leaf, its scan
enable and its place in its chain, and its ``RESET_B`` moves from its
tie-high cell to the core reset. The two revision bits are moved inside
their block of tie cells.

No cell is added, removed, moved, turned or resized, and the fill stays,
so the scan chains of section 14.4 and the clock trees are those of
release 2.2. The change is checked as section 14.5 gives.

16 Release 2.4: merged source and top clock trim
================================================

Release 2.4 folds release 2.3's change back into the sources and lays the
top out again from a fresh synthesis on new base layers, so that the RTL,
the model, the testbench and the netlist agree and the next mask set starts
from one source. The function at every port and register is that of
release 2.3, and ``ID`` reads 0x5BFEC003. The lane's RTL does not change,
and its netlists and layout are those of release 2.2. The outline, the
pins, the budgets, the clocks, the modes, the constraints, the limits and
the flow settings are those of release 2.3, except the top's clock stage
(section 16.2).

16.1 Source
-----------

The RTL, model and bench patches of release 2.3 are merged into ``rtl/``,
``model/``, ``tb/`` and ``tests/cases`` with the register unit's bench of
the same-cycle priority, and section 15.2 now describes logic in the RTL.
The testbench and the cases equal the copies that release 2.3 signed off,
but for the value of ``ID``. The 14 mutations of the new logic run on
copies of the merged sources (``make backpressure-mutants``). Mutation 10,
which left the revision at 0x01 on release 2.3's tie wiring, is written
again as "revision left at 0x02" on release 2.4's.

The merged RTL is synthesized with ``revision_code`` as a black box, and
the netlist is proved equal to the merged RTL and to release 2.3's patched
RTL (``make merge-equivalence``). A copy whose set term is an OR in place of
an AND fails the second proof (``make merge-equivalence-one-gate``).

16.2 Top clock
--------------

The top's ``clk_core`` skew missed the 0.15 ns of section 13.3 from release
2.2 on. Two causes remained on the routed layout.

* The gated groups of the event and stall counters led the band's ungated
  registers by 0.07 to 0.08 ns, and their only trim was a delay cell of
  0.13 to 0.17 ns after the gate.
* The ungated registers alone spread by 0.135 ns. The tree builder
  balances on placement estimates, and the branches that hang on the
  longest wires from the trunk's tap end up to 0.1 ns after the others.

The routed clock stage therefore trims the sizes of the tree builder's
buffers on extracted wires, in each of its rounds after the gates' delay
cells and the trunk. The registers are grouped by the buffer one level
above their leaf buffers, each such buffer is timed at two to sixteen
drive, and the narrowest window of arrival that holds one size of every
group is found. Each buffer takes its smallest size inside the window,
which saves clock power. The leaf buffers are then trimmed in the same way
at one to four drive. A size is taken only where the slew at its loads
stays at 0.16 ns or less at the slow corner, or no worse than before. The
gated trees' buffers are trimmed with the others, which gives their groups
steps of a few picoseconds.

The gate tap moves at most four trunk stages ahead of the band's tap, as in
release 2.2. Each further stage takes 0.13 ns from every gate's enable
path, and with a fifth the bank interface gate's enable kept only 0.42 ns
of setup. A gated group that still trails is brought in by the trim.

16.3 Layout
-----------

The floorplan, the band trunk, the lane branch, the map bank taps, the
spare groups and the flow settings are those of release 2.2, and the spare
groups are fresh, with no cell in use. The new flop and its gates are
placed by the placer with the register unit and the input buffer. The
revision trial of section 14.5 moves bit 2 on release 2.4's top, to a byte
of 0x07 that no release uses (``make revision-trial``).

17 Release 2.4.1: grant search and clocked resets
=================================================

Release 2.4.1 repairs three faults of release 2.4. A grant listed behind
empty grants could come up after the stream had passed its start marker.
The core reset's asynchronous assertion reached the map banks' pins inside
their setup window. It also reached the register port's acknowledge in
``clk_reg`` between clock edges. Sections 3.1, 4.1, 6.3 and 7 give the
repaired behaviour. The lane, the outline, the pins other than the scan
ports, the budgets, the clocks, the modes and the limits are those of
release 2.4, and ``ID`` still reads 0x5BFEC003.

17.1 Logic
----------

The register unit keeps the ``last`` and empty flags of the 127 grants of
each bank that can be skipped, 508 flops without reset, written from the
banks' own pin registers. They stay on the free-running clock, because a
gated group of 127 flops needs a deeper tree than the band's and arrived
0.27 ns late on the routed layout. The aligner keeps each bank's first
grant that is not skipped in a register, and one 128-bit search, fed from
registers, finds the frame set's second grant, the grant at which the queue
resumes and each next queue grant a cycle ahead of its read.

The register access path (section 7) resets from a second two-flop
synchronizer without an asynchronous clear (``u_reset_access``). The flops
at the map bank pins have no reset, and one ``clk_reg`` flop samples the
``rst_core_n`` port. The sign-off configuration
lists these crossings, and ``make reset-reach`` checks on the synthesized
netlist that the core reset reaches no bank pin, write decision or
``clk_reg`` register asynchronously.

17.2 Scan and layout
--------------------

The synthesized top grows from 18,206 to 22,813 cells and from 3,313 to
3,874 flops. The band's four ``clk_core`` chains had room for four more
flops, so the top has a fifth ``clk_core`` chain. ``scan_in`` and
``scan_out`` carry 26 chains, with the ``clk_reg`` chain on bit 5 and lane
``N`` on bits ``5N+6`` to ``5N+10`` (interface, section 2.2).

The outline stays at its 68 band rows, since the die area goal of
5,572,000 um2 holds it, so the band's utilization rises to 0.644. The flow
settings are those of release 2.4 but for three. Synthesis keeps the three
reset synchronizers in the form written, so that the reset port reaches no
logic but their test-mode selects. The monitor gate stage rebuilds the
gate's AND with its own ``test_mode`` inverter where synthesis shares that
inverter with the new reset gating. The routed stage repairs setup with
sizing and buffers to +0.90 ns on its own extraction in each of its rounds,
since sign-off's maximum RC read the grant search's wire-dominated loop
0.32 ns worse than that extraction.

18 Release 2.4.2: acknowledge decision and revision byte
========================================================

Release 2.4.2 repairs the register port of release 2.4.1. There, a core
reset asserted at the ``clk_reg`` edge that took an acknowledge kept
``reg_ack`` low but still loaded ``reg_rdata`` with the cancelled access's
read data. Section 7 gives the repaired behaviour. One flop,
``acknowledge_deliver``, samples the ``rst_core_n`` port at the edge that
takes the acknowledge, and ``reg_ack`` and ``reg_rdata`` load from it at
the next edge. Every acknowledge thus reaches ``reg_ack`` one ``clk_reg``
cycle later than in release 2.4.1, and the decision has a whole cycle to
settle before any flop reads it.

``ID`` reads 0x5BFEC004, with bit 2 of the revision byte on its tie-high
cell and bits 0 and 1 on their tie-low cells. The lane, the outline, the
pins, the budgets, the clocks, the modes and the limits are those of
release 2.4.1, and the top is laid out again on new base layers.

The register access path's synchronizer places its two test-mode selects
as kit cells, a multiplexer and a NAND with an inverted input. Synthesis
had otherwise merged the select into the logic behind it, where
``test_mode`` = 0 no longer blocked the reset port. The routed stages of
the layout time the slow corner with the extracted capacitance scaled by
1.12 and the fast corner by 0.88, as sign-off does, and repair setup to
+0.62 ns and hold to +0.08 ns on those readings.

19 Revisions
============

The following table lists the releases of the block.

======= ========= ==========================================================
Release Commit    Change
======= ========= ==========================================================
1.0     74af826   First release, built from the RTL frozen at commit
                  12a967f.
1.0.1   c9c71e3   The monitor's views draw 0.4 mA from ``VDD_MON``, and the
                  gate pulse width is read on sign-off's parasitics. The RTL
                  is unchanged.
1.1     c9c71e3   The decoder stall counters of section 11 are added by a
                  functional ECO on the routed top of release 1.0.1, with
                  the RTL and testbench change as a patch.
1.1.1   b3c160c   The same ECO with each counter placed as one group in
                  the band's free sites and its clock tapped and trimmed
                  onto the register block's mean arrival (11.3).
1.2     1c4b06a   The decoder stall counters are merged from the release 1.1
                  patch into the RTL, the model, the testbench and the
                  cases, so section 11 describes logic in the RTL. The RTL
                  freeze was reopened for this merge alone and is closed
                  again at release 1.2.
1.2     b0c05de   The testbench's reference changes, not the design. The
                  bench and its cases take every expectation that depends
                  on time from the ``clk_core`` period of the run, so they
                  hold at any period, and CI also runs the bench at 8 ns.
                  The burst datapath bench drives its inputs a quarter
                  period after the clock edge and runs in CI. The RTL,
                  constraints and layout are those of release 1.2.
2.0     949635a   The 125 MHz grade of section 12: ``clk_core`` at 8.0 ns,
                  the lane budgets and crossing bounds derived again, one
                  cell library for the flow and sign-off, and both levels
                  laid out again. The RTL and testbench are those of
                  release 1.2.
2.1     c94d8f7   Section 13: the band's top row restored, the band's
                  registers on a hand-built clock trunk, two-drive clock
                  leaves, and the top laid out again. The RTL, testbench,
                  lane and limits are those of release 2.0.
2.2     057d0a9   Section 14: spare cell groups at both levels, the low
                  byte of ``ID`` on tie cells that a metal change can
                  rewire, two-drive clock leaves in the lane, and both
                  levels laid out again. The outline, pins, budgets,
                  constraints, testbench and limits are those of release
                  2.1.
2.3     1dab6c2   Section 15: ``STATUS`` bit 5 (input back-pressure seen)
                  and revision 0x02 in ``ID``, by a change in metal alone
                  on the routed top of release 2.2 that uses spare cells
                  of the band's groups. The lane, outline, pins, budgets,
                  constraints and limits are those of release 2.2, and the
                  RTL, model and testbench change is a patch.
2.4     bac3637   Section 15's ``STATUS`` bit 5 merged from release 2.3's
                  patches into the RTL, the model, the testbench and the
                  cases, revision 0x03 in ``ID``, and the top laid out
                  again on new base layers with fresh spare groups and
                  its clock trimmed on extracted wires (section 13.3).
                  The RTL freeze was reopened for this merge alone and
                  is closed again at release 2.4. The lane, outline,
                  pins, budgets, constraints and limits are those of
                  release 2.3.
2.4.1   b21f3b9   Section 17: empty grants passed over by a search of the
                  register unit's grant records, the core reset at the map
                  banks' pins and at the register port's acknowledge only
                  at clock edges, a fifth ``clk_core`` scan chain at the
                  top, and the top laid out again. The lane, outline, other
                  pins, budgets, clocks, modes and limits are those of
                  release 2.4, and ``ID`` reads 0x5BFEC003.
2.4.2   a9bbff4   Section 18: ``reg_ack`` and ``reg_rdata`` loaded from one
                  decision on each acknowledge, revision 0x04 in ``ID``, and
                  the top laid out again. The lane, outline, pins, budgets,
                  clocks, modes and limits are those of release 2.4.1.
======= ========= ==========================================================
