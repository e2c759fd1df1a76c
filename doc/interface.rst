Skara-CT interface
==================

Skara-CT is the backplane corner-turn block of one node card in a five-node shelf.
It takes the card's channelized samples on a 256-bit ingest bus, sends each of the
four peer cards the channels that the peer beamforms, keeps its own channels,
receives its own channels from every peer over four SerDes ports, and delivers
them to the local beamformer in channel-major order.
It also carries the weight-store bus from the west edge to the east edge.

This document specifies what is seen at the ports and in the configuration
registers of the top level ``skara_ct`` and of the port partition ``ct_port``.
Cycle numbers refer to ``core_clk`` and to the pins of ``skara_ct`` unless a
lane clock is named.
Every figure that a testbench needs is given here once.

Clocks
------

All clocks on the shelf are derived from one shelf reference.
``core_clk``, every ``p{k}_tx_clk`` and every ``p{k}_rx{l}_clk`` run at exactly
1.0 GHz with an unknown, fixed phase to each other.
The design relies on the equal frequency: each crossing FIFO has a constant
occupancy once it has started.
A change of occupancy that moves a lane's sync pattern off the cycle in which it
is expected is reported as a slip, and one that loses no beat and leaves the
pattern in place is absorbed by the elastic buffer and not reported.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - ``core_clk``
     - 1.0 ns
     - the top and the core side of every partition
   * - ``p{k}_tx_clk``, k = 0..3
     - 1.0 ns
     - TX lane registers of port k
   * - ``p{k}_rx{l}_clk``, l = 0, 1
     - 1.0 ns
     - RX lane l of port k up to its elastic buffer
   * - ``scan_clk``
     - 10 ns
     - every register while ``scan_mode`` is 1

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``frame_pulse``
     - in
     - 1
     - ``core_clk``
     - shelf frame pulse, high in the last cycle before a frame
   * - ``ingest_valid``
     - in
     - 1
     - ``core_clk``
     - the ingest word is valid
   * - ``ingest_config``
     - in
     - 1
     - ``core_clk``
     - the valid ingest word is a configuration word
   * - ``ingest_data``
     - in
     - 256
     - ``core_clk``
     - sample word or configuration word
   * - ``weight_in_valid``
     - in
     - 1
     - ``core_clk``
     - weight bus valid
   * - ``weight_in_data``
     - in
     - 512
     - ``core_clk``
     - weight bus data
   * - ``beam_valid``
     - out
     - 1
     - ``core_clk``
     - output word valid
   * - ``beam_sof``
     - out
     - 1
     - ``core_clk``
     - first word of an output frame
   * - ``beam_eof``
     - out
     - 1
     - ``core_clk``
     - last word of an output frame
   * - ``beam_error``
     - out
     - 5
     - ``core_clk``
     - one error bit per source, valid with ``beam_eof``
   * - ``beam_data``
     - out
     - 256
     - ``core_clk``
     - output word
   * - ``config_error``
     - out
     - 2
     - ``core_clk``
     - refused configuration: bit 0 a link delay, bit 1 a channel map
   * - ``weight_out_valid``
     - out
     - 1
     - ``core_clk``
     - weight bus valid, two cycles after the input
   * - ``weight_out_data``
     - out
     - 512
     - ``core_clk``
     - weight bus data, two cycles after the input
   * - ``p{k}_tx_clk``
     - in
     - 1
     -
     - TX lane clock of port k
   * - ``p{k}_tx_rst_n``
     - in
     - 1
     - async
     - TX lane reset of port k, active low
   * - ``p{k}_tx0_data``, ``p{k}_tx1_data``
     - out
     - 32 each
     - ``p{k}_tx_clk``
     - TX lanes 0 and 1 of port k
   * - ``p{k}_rx{l}_clk``
     - in
     - 1
     -
     - recovered clock of RX lane l of port k
   * - ``p{k}_rx{l}_rst_n``
     - in
     - 1
     - async
     - reset of RX lane l of port k, active low
   * - ``p{k}_rx{l}_data``
     - in
     - 32
     - ``p{k}_rx{l}_clk``
     - RX lane l of port k
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in the shift mode, 0 in function
   * - ``scan_enable``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``scan_clk``
     - chain outputs

Ports 0 and 1 face the north edge and ports 2 and 3 the south edge.
Chains 0 to 3 belong to the top and chains 4 + 4k to 7 + 4k to partition
``u_port{k}`` (core, TX, RX lane 0, RX lane 1).
The RTL wires the partitions' chains to their ports and ties ``scan_out[3:0]``
low, since the top's own chains are stitched after placement.

Frames
------

A frame is 320 cycles.
It starts in the cycle after ``frame_pulse`` is high, and the cycle in which the
first position of frame k is on ``ingest_data`` is called F\ :sub:`k`.
Position p = 80 t + c (time sample t = 0..3, channel c = 0..79) is on the pins
in cycle F\ :sub:`k` + p.
Frames are numbered from 0, the first frame after core reset.
Frame k uses SRAM bank k mod 2 and status registers of parity k mod 2.

``frame_pulse`` is expected in the cycle of position 319.
A pulse in any other cycle starts a new frame in the next cycle, and the frame
that it cuts short keeps its empty positions.
Positions that a cut frame never reaches are not sent, so their data slots go out
idle and set missing.
A missing pulse is ignored and the frame count goes on.
Before the first pulse after core reset no frame runs, sample words are
ignored, and nothing is written, sent or output.
Configuration words are taken in those cycles as at any other time (see
Configuration), so that the chip's control path can configure the block
between core reset and the first pulse and frame 0 already runs under the
wanted map, offsets and enables.

A position is empty when ``ingest_valid`` is low, or when the word is a
configuration word.
An empty position is stored and sent as a zero word, and the frame is marked
incomplete for the destination of that position's channel.

Sample word
~~~~~~~~~~~

A sample word holds one channel and one time sample of eight dual-polarization
antennas as 8+8-bit complex values.
The block does not interpret the 256 bits.

Channel map
~~~~~~~~~~~

Each of the 80 channels has a 3-bit destination code.

.. list-table::
   :header-rows: 1

   * - code
     - destination
   * - 0 to 3
     - port 0 to port 3
   * - 4
     - local path
   * - 5 to 7
     - discarded

The channel index j of a word is the number of earlier channels of the same time
sample that have the same destination, counting empty positions.
A word's index is i = 16 t + j, and its memory address at the destination is
the same number.
A map is legal when none of the codes 0 to 4 is given to more than 16 channels,
since a destination holds 16 channels per time sample.
An illegal map is refused when its group is applied (see Refused writes), so a
frame always runs under a legal map and no word is dropped.
A map that fills every memory word gives each of the five destinations exactly
16 channels, as the map after reset does.
After reset the map is c mod 5 = 0 to local and c mod 5 = n to port n - 1.

Output stream
-------------

Output frame k starts with ``beam_sof`` in cycle F\ :sub:`k` + R, where R is
the read offset.
It is 320 consecutive cycles with ``beam_valid`` high.
Output position q = 0..319 carries the word of source s = q mod 5, channel index
j = q div 20, time sample t = (q mod 20) div 5, that is, memory address 16 t + j
of that source's frame k.

.. list-table::
   :header-rows: 1

   * - source s
     - words from
     - ``beam_error`` bit
   * - 0
     - local path
     - 0
   * - 1 to 4
     - port 0 to port 3
     - 1 to 4

``beam_eof`` marks position 319, and ``beam_error`` is valid with it and zero in
every other cycle.
``beam_data`` is zero whenever ``beam_valid`` is low.
This holds from power-up once core reset has acted: from the third core_clk
edge after ``core_rst_n`` is asserted, every beam output is zero until the first
output frame after its release.

A word that was not written for frame k when it is read, or that was already
overwritten by frame k + 2, is delivered as zero, and its source's error bit is
set for that output frame.
The bit of source s is also set when the status of source s for frame k is not
good:

* local: an empty position among the local channels of ingest frame k, or a
  frame cut short by ``frame_pulse``;
* port n: the port is not enabled, or the received link frame that was released
  for frame k was not aligned, failed its CRC, carried a set flag in the
  following sync slot, or had an unexpected frame number, or its status was not
  on the partition's ``status_valid`` three or more cycles before ``beam_eof``.

An output frame whose start falls while the previous output frame is still
being delivered is skipped.

Read and write window
~~~~~~~~~~~~~~~~~~~~~

Each memory bank holds two frames in turn, so every word must be read after its
write of frame k and before its write of frame k + 2.
The block reports a configuration outside this window by the error bits above.
With a guard of 16 cycles, the window for output word (s, j, t) at pin cycle
Q = R + 20 j + 5 t + s is:

* local word of channel c: 80 t + c + 16 <= Q <= 640 + 80 t + c - 16;
* port word of received data slot σ (the slot that carries index 16 t + j):
  D + 4 σ + 20 <= Q <= 640 + D + 4 σ - 16, with the port's link delay D.

The status of a port's frame k is known about 330 cycles after F\ :sub:`k` +
D, so R >= D + 24 for every enabled port.
For the map after reset, the local words need 241 <= R <= 399.

Link format
-----------

A port has two 32-bit lanes and carries one 64-bit beat per cycle.
Beat bits 31:0 are sent on lane 0 and bits 63:32 on lane 1.
A link frame is 80 slots of four beats.
Beat b of a slot that carries a word holds word bits 64 b + 63 down to 64 b.

Slot 0 is the sync slot:

.. list-table::
   :header-rows: 1

   * - beat
     - lane 0 (bits 31:0)
     - lane 1 (bits 63:32)
   * - 0
     - ``32'h1ACFFC1D``
     - ``32'h1ACFFC1D``
   * - 1
     - frame number in bits 15:0, upper bits zero
     - flags in bits 7:0, upper bits zero
   * - 2
     - CRC of the previous link frame's data slots
     - zero
   * - 3
     - zero
     - zero

The flags describe the previous link frame, except that an overflow can be
reported with an earlier link frame (see TX timing):

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - incomplete: a word sent in it came from an empty position
   * - 1
     - late: a word arrived after its data slot and was dropped
   * - 2
     - missing: a data slot was sent idle because its word had not arrived or
       was dropped, or beats were dropped at the TX crossing FIFO
   * - 3
     - overflow: a word met a full TX word FIFO and was dropped
   * - 4
     - no previous frame: the CRC field is not valid
   * - 7:5
     - zero

The receiver takes the frame number, the CRC and flag bits 4:0, and ignores the
other bits of beats 1 to 3 of the sync slot.
The frame number counts link frames from 0 after the port is enabled and wraps
at 65536.
The CRC is CRC-32 with the polynomial of IEEE 802.3 (``0x04C11DB7``), not
reflected, with the register set to ``0xFFFFFFFF`` before the first data slot
and no final inversion.
The beats of the first 64 data slots are fed in order, bit 63 of each beat
first, with zero beats for a data slot that is sent idle.
Idle slots and data slots beyond the 64th are not fed.

Of slots 1 to 79, the slot table marks the data slots and the rest are idle.
An idle slot is four zero beats.
Data slot i (counting data slots from 0) carries word index i of the link frame.
A word whose index has no data slot is dropped as late.
A data slot beyond the 64th is sent idle.
After reset both slot tables mark every slot that is not a multiple of 5 as
data, which gives 64 data slots.

TX timing
~~~~~~~~~

Link frame k of port n is formed from frame k's words for that port and starts
at framer cycle F\ :sub:`k` + T, with the port's TX frame offset T.
Its first beat leaves the lane pins between 8 and 14 cycles later, and the
distance is constant while the lane runs.
A word is sent in its data slot when it has entered the ingest pins at least 12
cycles before the slot's framer cycle F\ :sub:`k` + T + 4 σ.
One that enters 6 or fewer cycles before that cycle is dropped as late, and one
that enters 7 to 11 cycles before is sent.
With the map and slot table after reset, T >= 16 meets this for every word.

The TX word FIFO holds 16 words.
A word that is sent frees its entry for a word on ``txw_`` from the cycle before
its slot's framer cycle.
Its words are sent in the order of their slots, and each word goes only in the
data slot of its own index and frame.
A word that comes too late for its slot is dropped as it arrives on ``txw_`` and
takes no entry, a data slot whose word has not arrived is sent idle, and a word
that meets a full FIFO is dropped.
Each case sets its flag in the next sync slot and disturbs no other word.

A dropped word is never sent, so its data slot goes out idle and also sets
missing for the word's own link frame.
Incomplete is set only by a word from an empty position that is sent, so a
dropped word from an empty position sets overflow and missing but not
incomplete.
The overflow flag goes into the first sync slot that starts after the drop.
With T below 319, a word that meets a full FIFO before its own link frame starts
therefore sets overflow in the sync slot that opens its own link frame, where the
flags describe the link frame before it.
The missing flag of the dropped word's slot always comes in the sync slot after
its own link frame, so the frame that lost the word is flagged either way.
For a link frame with no other event, and T below 319, one word dropped at a full
FIFO gives these flags:

.. list-table::
   :header-rows: 1

   * - dropped word
     - empty-position word sent in the same link frame
     - flags after the link frame
     - flags in the sync slot that opens it
   * - sample word, after the link frame starts
     - no
     - ``0x0C``
     - unchanged
   * - word from an empty position, after the link frame starts
     - no
     - ``0x0C``
     - unchanged
   * - either kind, after the link frame starts
     - yes
     - ``0x0D``
     - unchanged
   * - either kind, before the link frame starts
     - no
     - ``0x04``
     - overflow (bit 3) added
   * - either kind, before the link frame starts
     - yes
     - ``0x05``
     - overflow (bit 3) added

A disabled port sends zero beats.
When a port is disabled, the link frame in progress is finished first.
When a port is enabled, its FIFO and its word register at the top are emptied,
and its first link frame carries flag bit 4.
The port's framer starts counting at the first frame start F\ :sub:`k` that is
no earlier than the cycle of the ``COMMIT`` word that enables the port, so a
``COMMIT`` in F\ :sub:`k` - 1 or F\ :sub:`k` starts it at F\ :sub:`k` and
one in F\ :sub:`k` + 1 starts it at F\ :sub:`k+1`.
Its first link frame is link frame k, which starts at F\ :sub:`k` + T, and no
link frame of a frame that starts before F\ :sub:`k` is sent.

A link frame of an enabled port that is skipped or not started (see
Configuration) is never sent, although its words reach the port.
Up to 16 of them wait in the TX word FIFO until the next link frame k starts and
drops them as late, and the rest meet the full FIFO and are dropped as
overflows.
The waiting words leave together, so their entries are free for a word on
``txw_`` from cycle F\ :sub:`k` + T - 1, however many there are.
The sync slot that opens the next link frame therefore adds late, and overflow
when the lost link frame had more than 16 words, to the flags that it carries
for the link frame before it (or to flag bit 4 after an enable).
Words of the next link frame that reach the FIFO while it is still full are
dropped as overflows too, so that frame can lose its first words and then sets
missing in the sync slot after it.

A stopped TX lane clock is outside normal operation, because every clock of the
shelf is locked to the shelf reference.
If ``p{k}_tx_clk`` stops, the TX crossing FIFO keeps the beats that it holds and
sends them in order when the clock returns.
Beats that the framer forms while the FIFO is full are dropped and set missing
(flag bit 2) in the next sync slot, so the link frame that lost them is shorter
at the pins.
Once the clock runs again, each link frame leaves the pins 8 to 14 cycles after
its start at a constant distance, which can differ from the distance before the
stop.

RX timing
~~~~~~~~~

Each lane searches its stream for the sync pattern.
It locks when the pattern is seen twice 320 beats apart, and unlocks after two
missed patterns in a row.
A searching lane keeps the first pattern it sees and locks when the pattern comes
again exactly 320 beats later.
Otherwise it searches again.
While a lane is locked, beat 0 of each sync slot is marked in its elastic
buffer of ``ELASTIC_DEPTH`` entries.
A locked lane marks the place of one missing pattern, and marks nothing at the
second miss in a row, where it unlocks.

The received link frame is released for frame k in cycle F\ :sub:`k` + D, where D
is the port's link delay.
Both lanes are released together.
A lane's offset is the number of cycles from the cycle in which beat 0 of a sync
slot enters the lane's pins (the cycle in which the ``rx_clk`` edge that samples
it falls) to the release, counted to the latest beat 0 that enters no later than
the release cycle.
For the release to succeed at every phase of the lane clocks, the offset of each
lane must be between 8 and ``ELASTIC_DEPTH`` - 3 cycles (8 to 29 at the default
depth), which gives about one nanosecond of skew range per entry.

With ideal clock edges a lane that searches holds beat 0 ready for the release
seven cycles after it enters the pins, so the earliest offset released is 7.
Its buffer counts as full when ``ELASTIC_DEPTH`` - 6 entries wait behind beat 0,
which at the release is the case from an offset of ``ELASTIC_DEPTH`` - 1, and a
frame released at that level is closed as not aligned two cycles later.
The latest offset released with ideal clock edges is therefore
``ELASTIC_DEPTH`` - 2.
Each lane's write pointer reaches ``core_clk`` through a two-flop synchronizer.
Depending on the phase of ``rx_clk`` against ``core_clk``, the synchronizer can see
a step of the pointer one cycle earlier or later than with ideal edges, which
moves both ends of that lane's window by one cycle:

.. list-table::
   :header-rows: 1

   * - offset of a lane
     - outcome
   * - 0 to 5
     - refused
   * - 6
     - refused with ideal clock edges, released at some phases
   * - 7
     - released with ideal clock edges, refused at some phases
   * - 8 to ``ELASTIC_DEPTH`` - 3
     - released
   * - ``ELASTIC_DEPTH`` - 2
     - released with ideal clock edges, refused at some phases
   * - ``ELASTIC_DEPTH`` - 1
     - refused with ideal clock edges, released at some phases
   * - ``ELASTIC_DEPTH`` to 319
     - refused

The frame is released only when the offsets of both lanes allow it, each at its
own phase.
The window is the same whether the lanes search for beat 0 or run on from an
aligned frame with a longer link delay.
A refused frame writes none of its words, its status shows alignment lost, and the
port searches again for marks to release at the next frame.
A released frame is aligned when the next marks of both lanes are read exactly
320 cycles after the release.
Otherwise, or when a lane's buffer runs full or empty, the port is not aligned
and searches again for marks to release at the next frame.
A change of D therefore marks the last frame released under the old D as not
aligned, because the next marks are read at the new release.
A frame that is not aligned reports status bit 1, and bit 3 when its number is
out of sequence; its CRC and flags are not checked.

Data slot i of the received frame is written to address i of bank k mod 2 of
the port's memory pair, whatever frame number the sync slot carries.
The frame number is checked only to step by one.
The CRC and flags of frame k arrive in the sync slot of the next frame.

A port that a ``COMMIT`` enables starts receiving at the frame start at which
its framer starts counting (see TX timing), so its first received frame is
frame k for a ``COMMIT`` in F\ :sub:`k-1` + 1 to F\ :sub:`k` and frame k + 1
for one in F\ :sub:`k` + 1.

Configuration
-------------

A configuration word is a valid ingest word with ``ingest_config`` set.
It takes the place of the sample at its position, which is then empty.
Each configuration word is one register write:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - data
   * - 47:32
     - address
   * - 255:48
     - ignored

Writes go to shadow registers.
A write to ``COMMIT`` marks every shadow register as pending, and each group is
copied to its active register at its own boundary:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - applied
   * - ingest
     - ``CHANNEL_MAP``, the top's copy of ``PORT_ENABLE``
     - at the next frame start F\ :sub:`k`
   * - read
     - ``READ_OFFSET``
     - at the end of the output frame in progress, or at once if none is
   * - TX of port n
     - ``TX_OFFSET``, ``TX_SLOTS``, ``PORT_ENABLE``
     - at the end of the link frame in progress, or at once if none is
   * - RX of port n
     - ``LINK_DELAY``, ``RX_SLOTS``, ``PORT_ENABLE``
     - at the end of the received frame in progress, or at once if none is

A frame that runs under one set of values finishes under it.
Writes between two boundaries are applied together.
A refused release does not count as a received frame in progress.

The ingest group is applied as its frame starts, and the other groups a few
cycles before their frames end.
A ``COMMIT`` whose word is on ``ingest_data`` no later than the cycle below is
taken by that apply, where R, T and D are the values under which frame k runs
and frame k + 1 starts 320 cycles after frame k:

.. list-table::
   :header-rows: 1

   * - group
     - last cycle of the ``COMMIT`` word
     - first frame under the new values
   * - ingest
     - F\ :sub:`k` - 1, the cycle of ``frame_pulse``
     - frame k
   * - read
     - F\ :sub:`k` + R + 307
     - output frame k + 1
   * - TX of port n
     - F\ :sub:`k` + T + 312
     - link frame k + 1
   * - RX of port n
     - F\ :sub:`k` + D + 314
     - received frame k + 1

A ``COMMIT`` later in the same frame takes effect one frame later.
When frame k + 1 of a read, TX or RX group starts more than 320 cycles after
frame k (an offset raised or a frame skipped), a ``COMMIT`` after the cut-off is
applied L cycles after its word, with L as given below, once the group has no
frame in progress.
A frame whose start falls in the cycle of that apply runs under the old or the
new values, or is not started.
A register write is taken by the apply when its word comes no later than the
cycle in the table for the TX and RX groups, and no later than one cycle before
it for the ingest and read groups.
A write that comes after that, including one in the cycle of the apply, stays in
its shadow register until the group is applied after the next ``COMMIT``.
The cut-offs of the read, TX and RX groups in the table lie L cycles before the
start of frame k + 1, with L = 13 for the read group, 8 for a TX group and 6 for
an RX group.
A read, TX or RX group with no frame in progress applies a ``COMMIT`` L cycles
after the cycle c of its word, and its next frame runs under the values that are
active when it starts.
With S\ :sub:`old` the start of that frame (F\ :sub:`k` + R, F\ :sub:`k` + T or
F\ :sub:`k` + D) under the values before the ``COMMIT`` and S\ :sub:`new` its
start under the new values, the frame is handled as follows:

.. list-table::
   :header-rows: 1

   * - cycle c of the ``COMMIT`` word
     - the group's next frame
   * - c <= S\ :sub:`new` - L
     - runs under the new values
   * - S\ :sub:`new` - L < c <= S\ :sub:`old` - L
     - is not started
   * - c > S\ :sub:`old` - L
     - runs under the old values, and the group is applied at its end

The middle case arises only when the new values move the start earlier, and it
then spans S\ :sub:`old` - S\ :sub:`new` cycles.
For example, when R is 390 after core reset and a ``COMMIT`` in frame 0 sets
it to 340, the ``COMMIT`` in F\ :sub:`0` + 327 or earlier starts output frame 0
at F\ :sub:`0` + 340.
In F\ :sub:`0` + 328 to F\ :sub:`0` + 377 it loses output frame 0, so that the
first ``beam_sof`` comes at F\ :sub:`1` + 340, and in F\ :sub:`0` + 378 or
later it leaves output frame 0 at F\ :sub:`0` + 390.
The frame after a lost frame starts under the new values.
The frame after one that runs under the old values is skipped when its new start
falls before the end of that frame, as below.
A later ``COMMIT`` whose values move that frame's start past the apply brings it
back, and the frame runs under those values at the read, TX and RX groups alike.
A frame that is not started is seen as follows:

.. list-table::
   :header-rows: 1

   * - group
     - frame k not started
   * - read
     - No output frame k is delivered, and no error bit reports it.
       ``beam_valid`` and ``beam_sof`` stay low until output frame k + 1.
   * - TX of port n
     - Link frame k is not sent, and the lanes carry zero beats in its place.
       The next link frame carries the next frame number, and the words of
       link frame k are dropped as described in TX timing.
   * - RX of port n
     - Received frame k is not released and none of its words is written, so
       output frame k delivers zero words of port n with its error bit set.

Before the first frame pulse after core reset no frame of any group is in
progress.
Register writes then reach the shadow registers, ``ERROR_CLEAR`` and refused
writes act, and a ``COMMIT`` applies the TX, RX and read groups at once and the
ingest group at F\ :sub:`0`.
The words in the pulse cycle and in F\ :sub:`0` follow the same rules:

.. list-table::
   :header-rows: 1

   * - word
     - in F\ :sub:`0` - 1, the cycle of ``frame_pulse``
     - in F\ :sub:`0`
   * - ``COMMIT``
     - The ingest group is applied at F\ :sub:`0`, so frame 0 runs under it.
       The TX, RX and read groups are applied at once, and a port that it
       enables sends link frame 0.
     - The ingest group is applied at F\ :sub:`1`, so frame 0 runs under the
       map and port enables from before it.
       The TX, RX and read groups are applied at once, and a port that it
       enables sends link frame 0 with idle data slots and flag bit 2 set in
       the next sync slot.
   * - register write
     - Not taken by the ingest group at F\ :sub:`0`, and taken by every group
       with the next ``COMMIT``.
     - Taken by every group with the next ``COMMIT``.
   * - ``ERROR_CLEAR``, refused ``LINK_DELAY``
     - acts at once
     - acts at once

A register write other than ``PORT_ENABLE`` in either cycle followed by a
``COMMIT`` in F\ :sub:`0` + 1 is applied to link frame 0 when T is 16 or more,
to received frame 0 and output frame 0, and to the ingest group at
F\ :sub:`1`.
A port that this ``COMMIT`` enables sends and receives from frame 1 (see TX
timing and RX timing), and output frame 0 sets the port's error bit.

A new output frame whose start F\ :sub:`k` + R falls before the end of the output
frame in progress is skipped, as is a link frame or a received frame whose start
falls before the end of the one in progress.
The registers can't be read back.
A write to ``ERROR_CLEAR`` is not held in a shadow register and acts at once.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - function
   * - ``0x0000``
     - ``COMMIT``
     - none
     -
     - mark every shadow register pending
   * - ``0x0001``
     - ``READ_OFFSET``
     - 9:0
     - 320
     - R, 16 to 639
   * - ``0x0002``
     - ``ERROR_CLEAR``
     - 1:0
     -
     - a 1 in bit b clears ``config_error`` bit b
   * - ``0x0010`` + n, n = 0..9
     - ``CHANNEL_MAP``
     - 23:0
     - the map after reset
     - bits 3 m + 2 : 3 m give the code of channel 8 n + m
   * - ``0x0100`` + ``0x100`` n
     - ``PORT_ENABLE``
     - 0
     - 0
     - port n enabled
   * - ``0x0101`` + ``0x100`` n
     - ``TX_OFFSET``
     - 9:0
     - 16
     - T, 8 to 639
   * - ``0x0102`` + ``0x100`` n
     - ``LINK_DELAY``
     - 9:0
     - 64
     - D, 16 to 319; a write outside the range is refused
   * - ``0x0110`` + ``0x100`` n + w, w = 0..2
     - ``TX_SLOTS``
     - 31:0
     - every slot not a multiple of 5
     - bit b marks slot 32 w + b as data; slot 0 and slots over 79 are ignored
   * - ``0x0120`` + ``0x100`` n + w, w = 0..2
     - ``RX_SLOTS``
     - 31:0
     - as ``TX_SLOTS``
     - as ``TX_SLOTS``

Writes to other addresses are ignored.
Bits above a register's field are ignored, and ranges apply to the field.
``READ_OFFSET`` and ``TX_OFFSET`` values outside their ranges give undefined
timing but never stop the block.

Refused writes
~~~~~~~~~~~~~~

Two values are refused by the top's configuration decoder, and the refusal sets a
sticky bit of ``config_error``:

.. list-table::
   :header-rows: 1

   * - ``config_error`` bit
     - refused value
     - what is kept
   * - 0
     - a ``LINK_DELAY`` write of any port whose bits 9:0 are below 16 or above 319
     - the shadow ``LINK_DELAY`` of that port keeps its value, and the write
       never reaches the port
   * - 1
     - an illegal shadow channel map when the ingest group is applied
     - the active map keeps its value for the frame that starts, and the top's
       copy of ``PORT_ENABLE`` is applied as usual

The upper limit of D keeps the release of frame k's link frame inside frame k.
A link frame is then never released before frame 0, and with any slot table its
last data slot is written before F\ :sub:`k` + 640, which the choice of bank
relies on.

A refused map stays in the shadow registers, so each later apply of the ingest
group is refused and flagged again until the map is made legal by new
``CHANNEL_MAP`` writes.
Every other register of the same ``COMMIT`` is applied as usual.

A bit of ``config_error`` is set no later than 8 cycles after the cycle in which
the refused configuration word is on ``ingest_data`` (bit 0), or after the frame
start F\ :sub:`k` at which the map is refused (bit 1).
It stays set until a write to ``ERROR_CLEAR`` with a 1 in that bit, or until
core reset.
The clear acts no later than 8 cycles after the cycle in which its word is on
``ingest_data``.
Core reset clears ``config_error`` no later than 8 cycles after it is asserted.

Weight bus
----------

``weight_out_valid`` and ``weight_out_data`` equal ``weight_in_valid`` and
``weight_in_data`` of two cycles earlier.
``weight_out_valid`` is 0 from the first ``core_clk`` edge after ``core_rst_n``
is asserted, and for two cycles after the reset.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain.
Every reset must be held low for at least 16 cycles of each clock at 1.0 GHz
(16 ns), which covers the synchronizers, the reset pipelines and the clearing of
the crossing FIFOs from both sides.
While the logic behind a port is in reset, that port accepts nothing.
The first cycle after a reset's synchronized release may carry traffic.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - effect on the other domains
   * - ``core_rst_n``
     - the top and the core side of every partition, every configuration
       register, ``config_error``, the frame count
     - the TX lanes send zero beats until their ports are enabled again; the
       RX lanes keep their lock; both crossing FIFOs of every port are emptied
   * - ``p{k}_tx_rst_n``
     - TX lane side of port k
     - its lanes send zero beats; the TX crossing FIFO is emptied; the framer
       runs on and the flags of the next sync slot are set where words are lost
   * - ``p{k}_rx{l}_rst_n``
     - RX lane l of port k
     - the lane loses its lock, its elastic buffer is emptied, the received
       frame in progress ends as not aligned, and the port is not aligned until
       the lane locks again and a frame is released

A lane reset clears the core side of its crossing FIFO even while port k is
disabled.
No reset changes the weight bus except ``core_rst_n``, which clears its valid
bit.

After the partition's ``core_rst_n`` is sampled high at a ``core_clk`` edge, RX
lane l takes beats again from the second rising edge of ``rx{l}_clk`` after that
edge, or from the third when its synchronizer resolves late.
A beat sampled at an earlier edge is not taken.
When beat 0 of a sync slot comes at such an edge, the lane holds no mark for that
link frame and its release is refused.
The top's reset pipeline holds each partition's ``core_rst_n`` in one register
after the synchronizer, so the partition samples it high at the fourth
``core_clk`` edge after ``core_rst_n`` rises at the pin, or at the fifth when the
synchronizer resolves late.

After ``p{k}_rx{l}_rst_n`` rises, the search of RX lane l sees a sync pattern
from the third rising edge of ``rx{l}_clk`` after the release, or from the fourth
when its synchronizer resolves late.
A pattern whose beat 0 is sampled at an earlier edge is not seen, so the lane
locks on the two patterns after it and the link frame of the first of them is
refused.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - read and write of one SRAM in one cycle
     - the read goes first and the write waits in the pair's write queue
   * - read of a word that waits in the write queue
     - the read returns the queued word when its bank, address and frame match
   * - write of frame k + 2 to a word of frame k not yet read
     - the write lands, and the later read of frame k is delivered as zero with
       the error bit
   * - ``COMMIT`` and the apply of a group
     - the group takes the ``COMMIT`` when its word is in time for the table
       in Configuration, and otherwise at its next apply
   * - register write and the apply of its group in one cycle
     - the apply takes the shadow value from before the write, and the written
       value waits for the next ``COMMIT``
   * - ``CHANNEL_MAP`` write in cycle F\ :sub:`k` - 1 while the ingest group is
       pending
     - the apply at F\ :sub:`k` and its check of the map use the shadow map
       from before the write
   * - two configuration writes to one register between boundaries
     - the later one is applied
   * - refused ``LINK_DELAY`` write and an ``ERROR_CLEAR`` of bit 0
     - each acts in the order of its word on ``ingest_data``
   * - map refused at F\ :sub:`k` and an ``ERROR_CLEAR`` of bit 1 in cycle
       F\ :sub:`k` - 1
     - the bit stays set
   * - map refused at F\ :sub:`k` and an ``ERROR_CLEAR`` of bit 1 in cycle
       F\ :sub:`k`
     - the bit ends clear
   * - late or missing TX word
     - dropped or sent idle, flagged once in the next sync slot
   * - TX word that meets a full TX word FIFO in the cycle in which a word
       leaves it
     - the new word is dropped and flagged as an overflow
   * - status of port n on the partition's ``status_valid`` two cycles before
       ``beam_eof`` of an output frame of the same parity
     - the status counts as not arrived for that frame and is discarded
   * - slip of a crossing FIFO
     - the link is reported and realigned at the next frame
   * - frame start while the previous output, link or received frame runs
     - the new frame is skipped

Partition ports
---------------

``ct_port`` is hardened once and placed as ``u_port0`` to ``u_port3``.
Its parameter ``ELASTIC_DEPTH`` (even, 24 to 48, default 32) is never
overridden by the top.
Every core-side port is registered inside the partition and at the top, so a
signal crosses the boundary from a flop to a flop.
The partition's clocks are ``core_clk``, ``tx_clk``, ``rx0_clk`` and
``rx1_clk``.
In the shift mode ``scan_clk`` arrives on ``core_clk`` through the top's trunk,
and ``scan_mode`` selects ``core_clk`` for the three lane domains.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - gated core clock of this port's region
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronized core reset from the top's reset pipeline, active low
   * - ``tx_clk``, ``rx0_clk``, ``rx1_clk``
     - in
     - 1 each
     -
     - lane clocks
   * - ``tx_rst_n``, ``rx0_rst_n``, ``rx1_rst_n``
     - in
     - 1 each
     - async
     - lane resets, straight from the top's pins
   * - ``tx0_data``, ``tx1_data``
     - out
     - 32 each
     - ``tx_clk``
     - TX lanes
   * - ``rx0_data``, ``rx1_data``
     - in
     - 32 each
     - ``rx0_clk``, ``rx1_clk``
     - RX lanes
   * - ``txw_valid``
     - in
     - 1
     - ``core_clk``
     - a word for this port
   * - ``txw_data``
     - in
     - 256
     - ``core_clk``
     - the word, zero for an empty position
   * - ``txw_index``
     - in
     - 6
     - ``core_clk``
     - word index i
   * - ``txw_parity``
     - in
     - 1
     - ``core_clk``
     - frame number mod 2
   * - ``txw_empty``
     - in
     - 1
     - ``core_clk``
     - the word comes from an empty position
   * - ``rxw_valid``
     - out
     - 1
     - ``core_clk``
     - a received word to store
   * - ``rxw_data``
     - out
     - 256
     - ``core_clk``
     - the word
   * - ``rxw_addr``
     - out
     - 6
     - ``core_clk``
     - memory address (data slot number)
   * - ``rxw_bank``
     - out
     - 1
     - ``core_clk``
     - bank, the parity of the frame that released it
   * - ``cfg_valid``
     - in
     - 1
     - ``core_clk``
     - a register write for this port
   * - ``cfg_addr``
     - in
     - 8
     - ``core_clk``
     - address bits 7:0 of the port's register
   * - ``cfg_data``
     - in
     - 32
     - ``core_clk``
     - write data
   * - ``cfg_commit``
     - in
     - 1
     - ``core_clk``
     - a ``COMMIT`` write
   * - ``frame_strobe``
     - in
     - 1
     - ``core_clk``
     - high in cycle F\ :sub:`k` + 4 at this input
   * - ``frame_parity``
     - in
     - 1
     - ``core_clk``
     - k mod 2, valid with ``frame_strobe``
   * - ``status_valid``
     - out
     - 1
     - ``core_clk``
     - the status of one received frame
   * - ``status_parity``
     - out
     - 1
     - ``core_clk``
     - parity of the frame that the status belongs to
   * - ``status_flags``
     - out
     - 4
     - ``core_clk``
     - bit 0 CRC error (not set when the peer sets flag bit 4), bit 1 alignment
       lost, bit 2 a flag set in the peer's sync slot, bit 3 frame number out of
       sequence
   * - ``status_busy``
     - out
     - 1
     - ``core_clk``
     - the port still needs its clock
   * - ``scan_mode``, ``scan_enable``
     - in
     - 1 each
     - static, ``scan_clk``
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - ``scan_clk``
     - chains for core, TX, RX lane 0 and RX lane 1

T and D count from F\ :sub:`k`, so the partition allows for the four cycles of
``frame_strobe``.
A word for ingest position p is on ``txw_`` in cycle F\ :sub:`k` + p + 3.
``txw_`` carries no word of a frame that starts before or in the cycle of the
``COMMIT`` that enables the port.
A status for frame k reaches ``status_`` within 12 cycles of beat 2 of the next
sync slot leaving the elastic buffers.
The status of a refused release reaches ``status_`` within 6 cycles of
F\ :sub:`k` + D, and the word of data slot σ of a released frame is on ``rxw_`` in
cycle F\ :sub:`k` + D + 4 σ + 6.
A word on ``txw_`` in cycle F\ :sub:`k` + T - 1 or earlier that meets a full FIFO
sets overflow in the sync slot of link frame k, and one from cycle
F\ :sub:`k` + T on in the sync slot of link frame k + 1.

``status_busy`` is registered.
It is 1 from cycle F\ :sub:`k` + T - 1, one cycle ahead of each link frame that
starts at F\ :sub:`k` + T, and stays 1 while that link frame is formed and sent.
With ``cfg_commit`` high in cycle c, it is 1 from cycle c + 3 until the port's
groups are applied, which is cycle c + 3 alone when no frame is in progress.
It is 0 in a cycle only when in the cycle before no group was pending, no link
frame or received frame was in progress and the TX crossing FIFO was empty.
The RX elastic buffers and the TX word FIFO are not counted, so ``status_busy``
can be 0 while they hold data.
