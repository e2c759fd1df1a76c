Skara-CT plan
=============

Skara-CT is the backplane corner-turn block of the tied-array beamformer chip.
Five node cards form a shelf, and each card carries one chip and one of these blocks.
Each card digitizes eight dual-polarization antennas into 80 frequency channels,
and channel c is beamformed on node c mod 5.
The block sends each of the four peer cards the channels that the peer beamforms,
keeps its own channels, receives its own channels from every peer, and delivers
them to the local beamformer in channel-major order.
It also carries the weight store's 512-bit bus from the west edge to the east edge.
The implementation targets ASAP7 at a 1.0 GHz core clock with about 126,000 placed
cells and ten SRAMs.

What is seen at the ports and registers is specified in the Skara-CT interface
document, which this plan follows.

Data flow
---------

A frame is 320 cycles of ``core_clk``, which is four time samples of 80 channels.
The ingest bus carries one 256-bit word per cycle, and position p = 80 t + c of
frame k is on the pins in cycle F\ :sub:`k` + p.
The distributor reads the channel map and steers each word either to one of four
port word registers or to the local path, with its index i = 16 t + j, where j counts
the earlier channels of the same time sample with the same destination.
Each destination receives 64 words per frame.

A port partition turns its words into a link frame of 80 slots of four 64-bit
beats on two 32-bit lanes.
Slot 0 is the sync slot, 64 of the other slots carry data, and the word of index i
goes in data slot i.
In the opposite direction the partition buffers each lane, aligns both lanes to the
local frame, checks the CRC-32 and writes each received word into the corner-turn
memory at the address of its data slot number.

The corner-turn memory holds a ping-pong pair of 64 x 256 SRAMs per source (the
local path and four ports).
Frame k is written into bank k mod 2 in arrival order at address 16 t + j and read
channel-major, so output position q carries source q mod 5, index j = q div 20 and
time t = (q mod 20) div 5.
The output to the beamformer is one word per cycle sustained, which is 320 words per
frame, and every port carries one data word per five cycles in each direction.

The weight bus passes through two register stages, one beside the west pins and one
beside the east pins, so that launch by the neighbor to capture by the beamformer
takes three cycles.

Levels and units
----------------

The design has two levels.
The top is ``skara_ct``.
The port partition ``ct_port`` is hardened once and placed four times as ``u_port0``
to ``u_port3``.
Its parameter ``ELASTIC_DEPTH`` keeps its default of 32 in every instance.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
     - planned cells
   * - ``skara_ct``
     - ``ct_ingest``
     - ingest registers, frame position counted from ``frame_pulse``, configuration
       words to ``ct_config``
     - 600
   * - ``skara_ct``
     - ``ct_config``
     - register decoder, shadow and active registers of the ingest and read groups,
       configuration bus to the ports
     - 1,200
   * - ``skara_ct``
     - ``ct_scheduler``
     - frame counter, bank parity, read sequence, frame strobes, regional gate enables
     - 600
   * - ``skara_ct``
     - ``ct_distributor``
     - channel map lookup, index counters, port word registers beside the partitions
     - 3,500
   * - ``skara_ct``
     - ``ct_local_path``
     - local write pipeline and address
     - 700
   * - ``skara_ct``
     - ``ct_memory``
     - ten SRAM wrappers, write registers and queues, read chain, output stage,
       per-source status registers
     - 10,000
   * - ``skara_ct``
     - ``ct_weight_pipe``
     - two 513-bit pass-through stages
     - 1,100
   * - ``skara_ct``
     - clock and reset cells
     - test clock mux, regional gates, reset synchronizers and pipelines
     - 300
   * - ``ct_port``
     - ``port_tx_fifo``
     - 16-entry word FIFO of 264 bits (word, index, frame parity, empty mark)
     - 7,200
   * - ``ct_port``
     - ``port_tx_framer``
     - TX slot table, sync and idle slots, CRC-32, 256-to-64 gearbox
     - 2,500
   * - ``ct_port``
     - ``port_tx_cdc``
     - 8 x 65-bit dual-clock FIFO into ``tx_clk``, lane output registers
     - 1,400
   * - ``ct_port``
     - ``port_rx_lane``, one per lane
     - lane input register, sync search and lock, frame mark, elastic write side
     - 1,200 each
   * - ``ct_port``
     - ``port_elastic``, one per lane
     - ``ELASTIC_DEPTH`` x 33 bits (data and frame mark), Gray pointers, read multiplexer
     - 4,400 each
   * - ``ct_port``
     - ``port_rx_align``
     - release at the frame strobe plus the link delay, lane merge, alignment check
     - 500
   * - ``ct_port``
     - ``port_rx_deframer``
     - RX slot table, CRC-32 check, 64-to-256 gearbox, received words to the top
     - 2,500
   * - ``ct_port``
     - ``port_config``
     - TX and RX register groups, status
     - 800

The unit estimates add up to 18,000 cells in the top and about 26,400 in the
partition, which its clock muxes, reset synchronizers and repair buffers were
expected to bring to about 27,000.
The level sizes are now set from the routed layouts.
They count logic cells as placed, which are the placed standard cells without
buffers of any kind, tie cells, clock tree cells, taps and fill, the same cells
that sign-off counts as logic cells in each level's synthesized netlist.
``make check-cells`` holds their sum over the top and four partitions to the
specification's 126,000 within 10%, and lists the buffers by kind beside it.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - planned size
     - logic cells as placed
     - run
   * - ``skara_ct``
     - 18,000
     - 31,000
     - 30,735
     - r9 (runs/skara_ct/clean_r9.rst, flow of commit 1cd1517)
   * - ``ct_port``
     - 27,000
     - 22,900
     - 22,900
     - third routed run (runs/ct_port/route_r3.rst)
   * - top and four partitions
     - 126,000
     - 122,600
     - 122,335
     - both runs

The top is larger than its estimate mainly because the ASAP7 scan flip-flop
(``SDFHx1``) has only an inverted output.
The first routed top (r4) held 8,162 inverters beside its 8,831 flip-flops, 5,711 of them
on a flip-flop output, and the unit estimates counted none.
The partition's logic is smaller than its units' estimate of 26,400.
Its 27,000 had also counted the repair buffers, which are now counted apart
(8,401 buffers and 614 tie cells in the third routed run).
The sum is within 3% of the specification's figure, so ``ELASTIC_DEPTH`` keeps
its planned 32 entries.
No level was padded or cut to reach its size.

Every core-side port of the partition is registered on both sides of the boundary,
so a boundary path runs from a flip-flop to a flip-flop with only wire between, and
each level gets half the cycle for its part of it.

Clocks and modes
----------------

All clocks on the shelf are derived from one shelf reference, so the core and lane
clocks run at exactly the same frequency with an unknown, fixed phase.
Every data crossing is a dual-clock FIFO with Gray-coded pointers, whose occupancy stays
constant once it has started.
A change of occupancy is reported as a slip.

.. list-table::
   :header-rows: 1

   * - clock
     - source port
     - period
     - clocks
   * - ``core_clk``
     - ``core_clk``, mid-west
     - 1.0 ns
     - the top and the core side of every partition
   * - ``p{k}_tx_clk``
     - ``p{k}_tx_clk``, north (k = 0, 1) and south (k = 2, 3)
     - 1.0 ns
     - TX lane side of partition k, asynchronous for timing
   * - ``p{k}_rx{l}_clk``
     - ``p{k}_rx{l}_clk``, on the same edge as its port
     - 1.0 ns
     - RX lane l of partition k up to its elastic buffer, asynchronous
   * - ``scan_clk``
     - ``scan_clk``, west
     - 10 ns
     - every register in the shift mode

The modes are ``func`` and ``shift``.
In ``shift``, ``scan_mode`` and ``scan_enable`` are 1.
The only test clock mux on the core side sits at the west entry, so the partitions
receive ``scan_clk`` on their ``core_clk`` pins through the same trunk and gates as
in function.
Each partition muxes its three lane clocks onto its ``core_clk`` root in shift, at
its lane clock pins, so at the partition level the shift clock is named ``scan_clk``
and defined on the ``core_clk`` port.
Paths between the core and lane clocks are limited to one period of datapath delay,
so the bits of a Gray pointer are never more than one cycle apart when they are
sampled.

The flow's SDC leaves ``scan_enable`` free and applies the case analysis on
``scan_mode`` and ``scan_enable`` only in the sign-off modes.
OpenSTA passes no clock edge through an ASAP7 ICG whose SE pin is held at 1, so a
case value there would hide the gated trees from clock tree synthesis and repair.

Clock trunk and regional gates
------------------------------

The ``core_clk`` trunk runs from the west entry along the horizontal center line of
the SRAM array to the die center.
Six regional gates (``ct_clock_gate`` with its test enable on ``scan_enable``) and the
driver of the ungated branch sit there in one cluster, so their trunk arrivals agree
within 30 ps.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - gate enabled while
   * - port k (four gates)
     - core side of ``u_port{k}`` and its word registers at the top
     - the port is enabled or an enable for it waits for the next frame start, or
       its ``status_busy`` is set, or a configuration write to it is in flight, or a
       lane reset of the port is active or ended less than 16 cycles ago, or frame 0
       has not started since the core reset
   * - memory
     - ``ct_memory``, SRAM clocks, read chain and output stage
     - frames run, or a write register or queue holds a word
   * - local
     - ``ct_local_path`` and ``ct_distributor`` apart from the port word registers
     - frames run
   * - ungated
     - ``ct_ingest``, ``ct_config``, ``ct_scheduler``, ``ct_weight_pipe``, reset
       pipelines of the top
     - always

Every gate is also enabled during the core reset and for as many cycles after it
as its region's reset pipeline is deep, so a region never stops with its reset half
applied.
A configuration write opens its region's gate from the cycle in which it enters
the configuration bus until one cycle after it has landed.
A disabled port keeps its clock through ``status_busy`` until its link frame and
received frame have finished and its crossing FIFOs are empty.
An enable opens the port's gate as soon as it is written, not when the top applies
it at the next frame start, because the partition applies it at once and its
elastic buffers fill from then on.
Every port gate stays open from the core reset until the strobe of frame 0, so that
each partition's time base sees frame 0 whenever it is enabled later.
The lane resets are synchronized into ``core_clk`` in ungated logic of the
scheduler, because the port's own logic may be stopped when they arrive.

Each enable is driven by its own scheduler flip-flop placed beside the cluster,
with at most three gates between the flip-flop and the gate's enable pin.
The scheduler computes each term one cycle ahead, so the flip-flop's output covers
the cycle that needs the clock.

The gates sit about 150 ps into the tree and the leaves at about 500 ps, so the
enable flip-flop, which is a leaf of the ungated branch, launches about 350 ps after
the gate sees the same edge.
The enable must reach the gate before the gate sees the next edge, which gives this
budget.

.. list-table::
   :header-rows: 1

   * - enable budget at SS
     - ps
   * - cycle
     - 1000
   * - leaf arrival less gate arrival
     - -350
   * - ICG setup (``ICGx2``)
     - -46
   * - setup uncertainty
     - -30
   * - available for the path
     - about 570
   * - flip-flop clock to output (``DFFHQNx1``)
     - 48
   * - three two-input gates
     - about 40
   * - 20 um of wire
     - under 5

The path uses about 90 ps of the 570 ps, which leaves margin for the trunk to run
late.
Hold at the gate is met by the same 350 ps, since the enable changes long after
the gate's edge.

Trunk construction
~~~~~~~~~~~~~~~~~~

The trunk is built before clock tree synthesis by ``flow/skara_ct/pre_cts.tcl``,
which finds the entry mux and the six regional gates by name and places one
BUFx12f (SLVT) about every 50 um along the mid-channel.
An ASAP7 buffer stage with its wire takes about 24 ps at SS, so the mux and four
buffers take about 120 ps to the cluster, inside the 150 ps allowed.
Each trunk buffer drives only the next one, so the tree builder leaves the trunk
alone, and its delay is the same in both modes.
Because every gate and the ungated driver load the last trunk net within a few
micrometres, their arrivals can differ only by that net's wire, far inside the
30 ps allowed.

The core reset synchronizer is placed beside the ungated driver, so that its two
stages join a leaf of the ungated tree near the centre.
The 24 flip-flops of the lane reset synchronizers (``u_scheduler/u_lane_sync``)
are placed in rows just below the cluster.
Placed by their reset pins, they sat in the band beyond a north partition, took a
leaf 200 um from the cluster and arrived 360 ps after the median register.
Their inputs are asynchronous, so the distance from the pins costs nothing.

Synthesis infers two clock gates in the configuration decoder.
They are taken off the ungated tree, placed beside the cluster and fed from the
last trunk net through a buffer of their own (``trunk_inferred``), so that they
start level with the regional gates and the balance delays them to the others.
On a leaf of the ungated tree their registers came 130 ps after the median
register and set the balance target.

Below each gate, each tap and the ungated and inferred drivers the tree builder
makes one tree per net.
``flow/skara_ct/post_cts.tcl`` then delays each subtree at its root until the
middles of all subtrees agree, counting each partition's registers through its
``core_clk`` pin and the core tree latency of its view.
The SRAMs are clocked from the memory tree through one buffer each, so that they
lead the memory registers (see "SRAM clock offset" below).

Port taps
~~~~~~~~~

The budgets of the ``core_clk`` ports count from the mean clock arrival at the
block's registers, so the flip-flops on port paths are clocked just ahead of that
mean.
A port flip-flop is one that a data input reaches through logic, or that drives a
data output through logic, with resets, clocks and test inputs not followed.
The ungated ones within 60 um of the west or east edge are moved from the ungated
tree onto a tap of their own, a BUFx12f held like the trunk.
The counts are those of the final layout, r9 (doc/trunk.rst):

.. list-table::
   :header-rows: 1

   * - tap
     - driven from
     - port flip-flops
   * - ``port_tap_west_0``
     - ``trunk_0_out``, the first trunk net, 50 um from the west edge
     - 722 at the west edge
   * - ``port_tap_east_1``
     - ``trunk_cluster``
     - 513 at the east edge, weight stage 2

``flow/skara_ct/post_cts.tcl`` balances the tap subtrees 10 ps ahead of the
others.
Port flip-flops further in already sit near the mean on their regional trees and
stay there.
Gated port flip-flops (the beam outputs) also stay on their gate's tree, because a
tap on a gate's output was taken two levels down that tree by the tree builder
and came 60 ps late.
In the first routed run (r4, runs/skara_ct/route_r4.rst, flow of commits 7de7d93
and d572831) the west port flip-flops hung on the ungated tree from the die centre
and were clocked about 50 ps after the mean, and the input hold repair put 1,706
buffers into one box at the ingest pins.

Leaf clusters hold at most 12 flip-flops within 25 um.
The balance models leaf wire as M5, but the router keeps leaf nets on M1 to M3,
and with clusters of 20 over 50 um a long leaf put its flip-flops 60 ps behind
the others (137.8 ps of skew among the top's registers in r4).

On the database after the tree of the third tree run (runs/skara_ct/tree_r3.rst,
commit e23bd48), with placement parasitics, ``flow/skara_ct/report_clocks.tcl``
read the trunk at the gates between 147.4 and 148.6 ps at SS, a spread of 1.2 ps.
Those estimates take every clock net as M5 wire.
The routed trunk arrives earlier, at 141.3 to 143.1 ps at SS in r4 and 141.5 to
143.1 ps in the second routed run (r5, runs/skara_ct/route_r5.rst, flow of commit
0abee35), and at 146.5 to 147.6 ps in the third (r6, runs/skara_ct/route_r6.rst,
flow of commit 7f31165).
In the final layout, r9 (runs/skara_ct/clean_r9.rst, flow of commit 1cd1517),
it arrives at 141.5 to 142.5 ps at SS, a spread of 1.0 ps.
The measured figures of r9 are kept in the trunk plan (doc/trunk.rst).

Resets
------

Each reset is asserted asynchronously and released through ``ct_reset_sync`` in its
own clock domain.
Scan flip-flops have no asynchronous reset, so every other register resets
synchronously from the synchronized reset, which is pipelined per region with at
most three stages.
The partition's ``core_rst_n`` is taken from the top's reset pipeline.
Its lane resets come straight from the top's pins and are synchronized inside the
partition in their own lane clocks.
In the shift mode ``scan_mode`` holds every synchronized reset released.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - seen on the other side of each crossing
   * - ``core_rst_n``
     - the top and the core side of every partition
     - synchronized into each lane clock, where it empties the lane side of both
       crossing FIFOs
   * - ``p{k}_tx_rst_n``
     - TX lane side of partition k
     - synchronized into ``core_clk``, where it empties the core side of the TX FIFO
   * - ``p{k}_rx{l}_rst_n``
     - RX lane l of partition k
     - synchronized into ``core_clk``, where it empties the core side of the elastic
       buffer

Every crossing FIFO clears on both sides while either side's reset is active.
The specification's minimum reset length of 16 cycles of each clock covers the
two-flop synchronizer, a reset pipeline of up to three stages, the synchronizer on
the far side of the crossing and the pointer clear, which take about ten cycles.

Corner-turn memory
------------------

Each source owns a pair of ``ct_sram_64x256`` wrappers (``fakeram7_64x256``).
Bank 0 (ping) and bank 1 (pong) are separate macros, so a write of frame k + 1 never
meets a read of frame k.
A read of bank k mod 2 can only meet a write of frame k or of frame k + 2 to the same
macro.

Read chain
~~~~~~~~~~

The read path is a chain of five register stages, one per pair, running west to
east in the column order local, port 0, port 2, port 1, port 3, followed by the output
stage.
In each cycle every stage holds the word of exactly one output position.
A stage inserts its own pair's word, read from the SRAM one cycle earlier, when that
position belongs to its source, and passes the upstream word otherwise.
Each source is therefore read once every five cycles in any column order, and only
256 bits cross each column boundary instead of a 2,560-bit multiplexer at the center.

Write queues
~~~~~~~~~~~~

A read has priority over a write to the same macro, and the write waits in its
pair's queue.
A read of a word that still waits in the queue returns the queued word when bank,
address and frame match, so the outcome of a read does not depend on how long a
write has waited.

A port pair receives at most one write per four cycles, because a slot is four
beats, and it is read once per five cycles.
A read delays a write by one cycle, and the next write comes three cycles later,
so one queue entry is enough.

The local pair receives a burst of 16 writes in 16 cycles when its 16 channels are
adjacent.
The burst meets at most four reads of the same macro, one per five cycles, and each
read leaves one more word waiting, so the local queue has four entries.
The queue drains in the 64 cycles before the next time sample's burst.

Read and write window
~~~~~~~~~~~~~~~~~~~~~

Every word must be read after its write of frame k has landed and before the write
of frame k + 2 to the same address.
All cycles below count from F\ :sub:`k`.
Output word (s, j, t) leaves the pins in cycle Q = R + 20 j + 5 t + s.

A local word of channel c is on the ingest pins in cycle 80 t + c, and frame k + 2's
word 640 cycles later.
A guard of 16 cycles on each side covers the write pipeline, the queue and the read
chain's lead, which gives

   80 t + c + 16 <= Q <= 624 + 80 t + c.

With the map after reset, the local channel of index j is c = 5 j, so
R >= 16 + 75 t - 15 j and R <= 624 + 75 t - 15 j.
The lower bound is largest at t = 3, j = 0 and the upper bound smallest at t = 0,
j = 15, which gives 241 <= R <= 399.

With the local block map (local channels c0 to c0 + 15, so c = c0 + j),
R >= 16 + c0 + 75 t - 19 j and R <= 624 + c0 + 75 t - 19 j, which gives
241 + c0 <= R <= 339 + c0.
For channels 0 to 15 the window is 241 <= R <= 339.

A port word released in data slot σ leaves the elastic buffers in cycles D + 4 σ to
D + 4 σ + 3.
With a guard of 16 cycles after its last beat and before frame k + 2's slot,

   D + 4 σ + 20 <= Q <= 624 + D + 4 σ.

The slot table after reset marks every slot that is not a multiple of 5, so index
i = 16 t + 4 a + b (a, b = 0..3) travels in slot σ = 20 t + 5 a + b + 1 and
4 σ = 80 t + 20 a + 4 b + 4.
Then R >= D + 24 + 75 t - 60 a - 16 b - s, largest at t = 3, a = b = 0, and
R <= D + 628 + 75 t - 60 a - 16 b - s, smallest at t = 0, a = b = 3, which gives
D + 249 - s <= R <= D + 400 - s for source s.
For four ports with the same link delay, D + 248 <= R <= D + 396.

A port's status for frame k leaves the partition within 12 cycles of beat 2 of the
next sync slot, that is by D + 334, and the top's status register and output stage
add up to nine cycles before ``beam_eof`` in cycle R + 319.
This is the specification's rule R >= D + 24, which the slot window above already
implies with the slot table after reset.

.. list-table::
   :header-rows: 1

   * - configuration
     - local window
     - port window at D = 64
     - R
   * - map after reset
     - 241 to 399
     - 312 to 460
     - 312 to 399
   * - local block, channels 0 to 15
     - 241 to 339
     - 312 to 460
     - 312 to 339

The reset value R = 320 lies inside both windows.
The reference model computes these windows from the map, the slot table and the
link delay.

Status registers
~~~~~~~~~~~~~~~~

Each source's status for frame k is held in a register of parity k mod 2 and is
reported with the last word of output frame k.
The local status of frame k is collected in a working register during the frame
and copied to its parity register at the frame's end, F\ :sub:`k` + 320.
It is reported at F\ :sub:`k` + R + 319, at most 958 for R = 639, and frame k + 2's copy
replaces it at F\ :sub:`k` + 960, so it holds for every legal read offset.
A port's status for frame k arrives by F\ :sub:`k` + D + 334 and is replaced by
frame k + 2's status no earlier than F\ :sub:`k` + D + 962, which is later than any
report.
A port's bank and status parity come from the local frame strobe that released the
received frame, never from the peer's frame number.

Transmit path
-------------

Link frame k of port n starts at framer cycle F\ :sub:`k` + T.
A word goes out in its data slot when it was on the ingest pins at least 12 cycles
before the slot starts.
It reaches ``txw_`` three cycles after its ingest position, which leaves nine cycles,
of which the FIFO and the gearbox load need four.
So T + 4 σ(i) >= p + 12 for every word of the port.

With the map after reset, port n receives channel c = 5 j + n + 1, so
p = 80 t + 20 a + 5 b + n + 1 with j = 4 a + b, and T >= b + n + 9.
This gives T >= n + 12, or T >= 15 for every port, and the reset value 16 leaves one
cycle.
With a block map that gives port n the channels c0 to c0 + 15,
T >= c0 + 8 - 16 a - 3 b, which is largest at j = 0, so T >= c0 + 8.
A peer that receives channels 64 to 79 needs T >= 72.

TX FIFO depth
~~~~~~~~~~~~~

A word holds an entry of the FIFO from its cycle on ``txw_``, and once it is sent
the entry takes a new word on ``txw_`` from the cycle before its slot starts.
The worst channel map gives a port 16 adjacent channels, which arrive in 16 cycles
and leave in 16 slots of four cycles.
With T at its minimum, word 0 leaves 12 cycles after it was on the pins.
The 16th word is on ``txw_`` 18 cycles after word 0 was on the pins, when words 0
and 1 have freed their entries, so 14 words wait.
A FIFO of 16 words leaves two entries.

With the slot table after reset, a time sample's 16 words take 20 slots, which is
the 80-cycle period of the ingest's time samples.
Each further four cycles of T keep one more word waiting, so the FIFO is full from
T = c0 + 16.
It stays full until T = c0 + 23, and beyond that the last word of one time sample
still waits when the 16th word of the next one enters, so the FIFO overflows.
The block map therefore takes c0 + 8 <= T <= c0 + 23, and T <= c0 + 15 keeps an
entry free.
With the map after reset, words arrive every five cycles and leave every four or
five, so the occupancy grows by one word per five cycles of T.
Word j = 4 a + b of port n has its slot start T + 3 - b - n cycles after its ingest
position.
A new word finds the word 16 places before it, which was on the pins 80 cycles
earlier, still in its entry when that word's slot starts more than 84 cycles after
its ingest position, that is when T + 3 - b - n > 84.
This happens first at b = 0, from T = 82 + n, so T <= 81 avoids an overflow on every
port.
The word 15 places before, 75 cycles earlier on the pins, has freed its entry when
T + 3 - b - n <= 79, so T <= 76 keeps an entry free.

Receive path
------------

Each lane searches for the sync pattern, locks when it sees the pattern twice 320
beats apart, and marks beat 0 of each sync slot in its elastic buffer.
The received frame is released for frame k in cycle F\ :sub:`k` + D, and it succeeds
at every phase of the lane clocks when beat 0 entered each lane's pins between 8 and
``ELASTIC_DEPTH`` - 3 cycles before (the interface specification, RX timing, gives the
outcome at every offset).

Elastic depth and skew range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The acceptance window is ``ELASTIC_DEPTH`` - 10 cycles wide, 22 cycles at the planned
depth of 32.
It must hold the skew between the two lanes and the spread of the link latency.
The peer's first beat leaves its pins 8 to 14 cycles after its framer cycle, a
spread of six cycles that is fixed while the lane runs but can change when the link
restarts.
So the lane skew range is about ``ELASTIC_DEPTH`` - 16 ns, 16 ns at 32 entries, and
every entry adds about 1 ns.
The accepted depths 24 to 48 give 8 to 32 ns.

With the peer's offset T\ :sub:`p` and a link latency L (peer SerDes, cable, local
SerDes and the difference between the two cards' frame pulses), the link delay must
satisfy

   T\ :sub:`p` + L + 22 <= D <= T\ :sub:`p` + L + ``ELASTIC_DEPTH`` + 5.

At the reset values (T\ :sub:`p` = 16, D = 64, depth 32), links with a latency of 11 to
26 cycles are accepted at any phase of the TX crossing and of the lane clocks.

``ELASTIC_DEPTH`` must be even.
The pointers count through the middle 2 x ``ELASTIC_DEPTH`` codes of the reflected
Gray sequence, whose two ends differ in one bit, so every step, the wrap included,
changes one bit.
At 24 entries the pointers use positions 8 to 55 of the 6-bit sequence.
An elaboration-time assertion rejects an odd depth.

Configuration
-------------

Configuration words arrive in band on the ingest bus and write shadow registers.
A write to ``COMMIT`` marks every group pending, and each group is copied to its
active registers at its own boundary, so a frame that runs under one set of values
finishes under it.

.. list-table::
   :header-rows: 1

   * - group
     - applied
   * - channel map and the top's copy of the port enables
     - at the next frame start
   * - TX settings of a port
     - at the end of the link frame in progress
   * - RX settings of a port
     - at the end of the received frame in progress
   * - read offset R
     - at the end of the output frame in progress

A frame whose start falls before the end of the frame in progress of the same kind
is skipped.
The port partition keeps its own TX and RX groups and reports a pending group
through ``status_busy``, which holds its clock open.

Floorplan
---------

The die is a rectangle at 1.5:1 with its long side east-west.
The sizes below come from the planned cells and are set again from the first
synthesis after the scan-flop swap.
Utilization is the area of standard cells and macros over the core area, at 58% in
the partitions and 52% at the top, where the partitions count as macros.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - size
   * - partition cells
     - 8,400 scan flip-flops (``SDFHx1``, 0.365 um2) and 18,600 other cells at about
       0.080 um2
     - 3,060 + 1,490 = 4,550 um2
   * - partition outline
     - 4,550 um2 at 58% is 7,845 um2, 45 um tall
     - 175 x 45 um
   * - top cells
     - about 8,800 scan flip-flops and 9,200 other cells
     - about 3,950 um2
   * - SRAMs
     - ten ``fakeram7_64x256`` of 33.25 x 46.8 um
     - 15,560 um2
   * - core area
     - (4 x 7,875 + 15,560 + 3,950) um2 at 52% is 98,000 um2, at 1.5:1
     - 385 x 255 um

Placement
~~~~~~~~~

The partitions sit at the four corners, ``u_port0`` and ``u_port1`` along the north
edge and ``u_port2`` and ``u_port3`` mirrored along the south edge, each facing its
SerDes.
Their lane pins are on the outer long edge and their core-side pins on the inner
long edge, on M5.
A strip of ten rows (2.7 um) between each partition and the die edge holds the top's
buffers for the lane ports.

.. list-table::
   :header-rows: 1

   * - zone
     - x (um)
     - y (um)
   * - ``u_port2``, ``u_port3`` (south)
     - 0 to 175, 210 to 385
     - 2.7 to 47.7
   * - south corridor
     - 79.4 to 305.6
     - 47.7 to 76.65
   * - pong row (bank 1)
     - 79.4 to 305.6
     - 76.65 to 123.45
   * - mid-channel
     - 79.4 to 305.6
     - 123.45 to 131.55
   * - ping row (bank 0)
     - 79.4 to 305.6
     - 131.55 to 178.35
   * - north corridor
     - 79.4 to 305.6
     - 178.35 to 207.3
   * - ``u_port0``, ``u_port1`` (north)
     - 0 to 175, 210 to 385
     - 207.3 to 252.3
   * - west zone
     - 0 to 79.4
     - 47.7 to 207.3
   * - east zone
     - 305.6 to 385
     - 47.7 to 207.3

The height between the partitions is 255 - 2 x (2.7 + 45) = 159.6 um.
The two SRAM rows take 93.6 um and the mid-channel 8.1 um (30 rows), which leaves
about 29 um for each corridor.

The SRAM array has five columns at a pitch of 45.25 um, each a 12 um placement
channel followed by one pair with ping above pong.
The SRAM signal pins are on the macro's west edge on M4, so every column's pins
face its own channel, which holds the pair's write register, write queue and chain
stage.
The local column needs about 1,600 flip-flops there (a write register, four queue
entries and a chain stage), about 700 um2 over a 102 um tall channel, which sets the
12 um width at about 58%.
The port columns need about half of that and keep the rest for the hold buffers
on the SRAM inputs.
Ping is placed mirrored about the x axis (MX) and pong unrotated (R0), so both
macros have their clock pin at the corner next to the mid-channel.

The column order from west to east is local, port 0, port 2, port 1, port 3.
The array is centered on the die, from x = 79.4 to 305.6 um.
The channels of ports 0, 1 and 3 lie below or above their own partitions, and the
channel of port 2 reaches 7 um past the end of ``u_port2``, so each received-word
bus drops almost straight into its column.
The horizontal mid-channel between the rows carries the trunk buffers, and the gate
cluster sits where it meets the die center (192.5, 127.5).
The corridors hold the port word registers and the top side of each partition's
core-side ports, and carry the port word buses.
The west zone holds ``ct_ingest``, ``ct_config``, ``ct_scheduler``,
``ct_distributor``, ``ct_local_path`` and weight stage 1, which sits within 30 um of
the west pins.
The east zone holds the output stage and weight stage 2, within 30 um of the east
pins, so the stage-to-stage path is one full cycle across the die.
Channels without standard cells are at most 12 um wide.

Routing
~~~~~~~

Partitions route to M6 and the top to M7, so the top crosses a partition on M7
only.
The SRAMs block M1 to M4.
East-west buses (the weight bus, the port words to the east partitions and the read
chain) cross the SRAMs on M6, and the mid-channel and corridors add M2 and M4.
The weight bus and the read chain take about 770 of the 1,590 M6 tracks over the
array (101.7 um at a 64 nm pitch).
The port words to the east partitions (265 signals each) run in the corridors,
which add about 1,400 M2 and M4 tracks each.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ingest (259), weight in (513), clocks, resets and test (45), on M4 and M6
   * - east
     - beamformer (264), weight out (513), on M4 and M6
   * - north, south
     - two ports each (134 per port), on M5 and M7
   * - partition inner edge
     - 592 core-side and test pins, on M5
   * - partition outer edge
     - 134 lane pins, on M5

Power grid
----------

The partition uses M1 and M2 rails, M5 and M6 straps, and has its supply pins on its
M6 straps.
The top uses the following grid (``flow/skara_ct/pdn.tcl``):

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - where
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 2.16
     - standard-cell zones, and over each SRAM, where it taps the M4 supply stripes
   * - M6
     - 0.288
     - 4.32
     - standard-cell zones and over each SRAM
   * - M7
     - 0.544
     - 10.8
     - the whole die, over the SRAMs and the partitions, whose M6 pins it meets
   * - M8, M9
     - 1.6
     - 8.0
     - the whole die, a mesh that stands in for the chip grid

The grid is fed at pad-sized areas of 16 um on a 50 um pitch for each rail, the two
rails offset by half a pitch, and each area feeds every M9 strap of its rail that
lies under it (``flow/skara_ct/feeds.tcl``, written to
``signoff/skara_ct.power.toml`` by ``make power-sources-skara_ct``).

The static drop limit of 3% per rail is shared between the levels, since their
drops add.
The partition is 45 um tall and is fed along its whole length from the M7 straps,
so its own drop is small and its share is 0.5%.
The top gets 2.5% (17.5 mV at 0.7 V).

The SRAM array sets the top's grid.
An SRAM at 5 mW draws 7.1 mA, and the ten of them draw 71 mA within the array's
226 x 102 um, which is 2.2 W/mm2 against a die average of about 1 W/mm2.
The abstract model's Liberty gives 7.5 mW an SRAM at the workload, and the grid is
sized so that it also holds at that figure (107 mA in the array).
About nine VDD feed areas lie over the array, so each serves about 12 mA.
M9 has 0.4 ohm a square, so a mesh of 1.6 um straps at a pitch P spreads current
with about 0.25 P ohm a square in each direction, and the spreading drop from a
feed area to the edge of its 50 um cell is about I R\ :sub:`s` / 4 pi (2 ln(b/a) - 1),
with a = 9 um the feed area's equivalent radius and b = 28 um.
At P = 8 um that is about 2 mV.
Inside an SRAM, 7 to 11 mA flows from the M8 straps through three M7 straps,
eleven M6 straps and fifteen M5 straps to the M4 stripes, and each strap segment
between the straps above it drops under 1 mV.
The top's first routed run (runs/skara_ct/route_r4.rst) had M8 and M9 at a 20 um
pitch, M7 and M8 of the SRAM grid only over the SRAMs, and each feed area on one
strap; it read 7.7% on VDD, with the drop in the channels between the SRAMs and
in the mid-channel, whose cells reached the grid only through M5 straps that
met no M6 or M7 within the channel.
The present grid carries M6 stubs through the channels every 4.32 um and M7
across them every 10.8 um.

Macro grids block the core's straps within half the row cut around each macro
(0.54 um).
With the whole cut blocked, the outer rail of the rows beside each partition lay
on the edge of the blockage and got no via, and that row was fed only from its
far ends (34% on VSS in the first routed run).

These power densities rest on the abstract SRAM model and are estimates.

Clock budgets
-------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) unless stated.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - west entry, test mux and trunk to the gates
     - 150 ps or less, gate arrivals within 30 ps of each other
   * - gate to top leaves
     - about 350 ps
   * - top to a partition's ``core_clk`` pin
     - about 330 ps
   * - partition core tree from its pin
     - about 170 ps
   * - ``core_clk`` leaves, top and partitions
     - 500 ps target, 595 ps limit, 100 ps skew
   * - SRAM clock pins
     - about 45 ps ahead of the flip-flops that launch into them at FF (about 75 ps at
       SS), an estimate
   * - enable path, flip-flop to gate
     - about 570 ps available, about 90 ps used
   * - ``tx_clk`` and ``rx_clk`` trees from the top port
     - 200 ps target, 350 ps limit, 80 ps skew

The limit of 595 ps leaves 95 ps over the 500 ps target.
The skew figure counts register clock pins across both levels, so the trees of the
top and of the partition are built to the same 500 ps, and the 256-bit buses between
them see at most the 100 ps skew through two tree levels.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM model asks for 50 ps of hold on every input, and the path from a write
register to the SRAM has no logic.
At FF the launching ``DFFHQNx1`` switches 26 ps after its clock, against the SRAM's
50 ps, 8 ps of hold uncertainty and about 10 ps of derate on the uncommon clock
paths.
So the SRAM clock pins must lead the launching flip-flops by at least 42 ps at FF,
and 45 ps is used.
An offset sized at SS shrinks to about 0.6 of its value at FF, because an ASAP7
buffer stage takes about 24 ps at SS and 14 ps at FF.
Three buffer stages fewer on the SRAM branch, with their wire, give about 45 ps at FF
and about 75 ps at SS.
At SS the offset costs the SRAM inputs 75 ps of their 1000 ps cycle and gives the
read data 75 ps more before the chain stage.
The SRAM clock pins are hung on the register tree after clock tree synthesis, the
remaining hold is repaired in the column channels, and the trunk plan reports the
measured offset.
The SRAM timing model is typical-only and abstract (218 ps clock to output, 50 ps
setup and hold at every corner), so every SRAM figure here is an estimate.

Shift mode
~~~~~~~~~~

In shift, ``scan_clk`` reaches the partition's core side through the trunk and the
gates with the same insertion as ``core_clk``.
The lane domains take the partition's core root through their muxes at the lane
clock pins, so their leaves arrive about 90 ps after the core leaves (45 um of route
across the partition, the mux and a lane tree of 200 ps).
Keeping the lane trees at 200 ps or less holds the hold repair between core and lane
domains in shift to a few buffers.

Scan chains
~~~~~~~~~~~

The block has 20 chains.
Chains 0 to 3 hold the top's flip-flops, and partition k holds chains 4 + 4k to
7 + 4k on its ports ``scan_in[3:0]`` and ``scan_out[3:0]``.
Every chain is stitched after global placement from its input pin, in a serpentine
of 4 um strips that keeps the flip-flops of one clock gate together.
A synchronizer's first stage is always followed by its second, and no chain or
chain segment begins or ends on a first stage.
The ASAP7 scan flip-flop has only QN, so every link inverts.

From release 1.4 the partition's 9,446 flip-flops are shared evenly over its four
chains (``rebuild/ct_port/scan_stitch.tcl``).
Chain 0 holds core flip-flops only.
Each lane chain holds its own lane's flip-flops, split in two halves, with a
stretch of core flip-flops between them, so that both of its ports stay on the
lane clock as in the release's constraints.
The core stretches are consecutive parts of one serpentine over the core
flip-flops, which begins at ``scan_in[0]``.

.. list-table::
   :header-rows: 1

   * - chain
     - order
     - flip-flops
   * - 0
     - 2,362 core
     - 2,362
   * - 1
     - 75 tx, latch on ``tx_clock``, 2,211 core, latch on ``core_clk``, 76 tx
     - 2,362
   * - 2
     - 577 rx0, latch on ``rx0_clock``, 1,207 core, latch on ``core_clk``, 578 rx0
     - 2,362
   * - 3
     - 577 rx1, latch on ``rx1_clock``, 1,205 core, latch on ``core_clk``, 578 rx1
     - 2,360

A lockup latch (``DLLx1``, transparent while its clock is low) stands wherever a
chain passes from one clock tree to another.
It is clocked from the ungated root net of the tree that clocks the flip-flop
before it (``tx_clock``, ``rx0_clock`` and ``rx1_clock`` are the lane muxes'
outputs).
The kit's clock gates condition their falling-edge arc on the test enable, so a
latch on a gated net would have no timed opening edge in shift.
In shift the latch holds the bit for the half of the ``scan_clk`` cycle in which
the clock is high, so a skew between the trees of up to half a cycle (5 ns) cannot
break hold, and the bit still has the low half (5 ns, with a 50% duty cycle) to
reach the next flip-flop.
The stitcher writes the chains to ``scan_chains.txt`` and the latches to
``scan_lockups.txt`` (chain, position, latch, clock net, the domains before and
after, and the flip-flop before it) in the partition's reports folder, and both
files go with the hand-off views.

In function ``scan_enable`` is low, so a scan path carries nothing.
Timing still sees the paths from a lane flip-flop through its latch to a core
flip-flop's SI and back: they fall under the partition's crossing exceptions
between ``core_clk`` and the lane clocks (a maximum delay of one period without
clock latency, and no hold), written for the Gray-pointer crossings.
Sign-off's crossing search holds ``scan_enable`` at 0 by case analysis and finds
no crossing through SI, and sign-off times shift in its own mode, where all four
trees are on ``scan_clk``.
A pattern takes as many shift cycles as the longest chain, 2,362 against the
6,985 of release 1.2's core chain.

Verification
------------

The specification and the reference model (``model/skara_ct_model.py``) come before
the RTL.
The model runs the frame positions, the output at F\ :sub:`k` + R and the weight bus
cycle by cycle and the rest frame by frame, and ``python3 model/skara_ct_model.py
--check`` checks the output order for the map after reset and a block map, the
window edges above, and the CRC of a known vector by the bit-serial definition, a
byte table and the 64-bit parallel equations.

The top-level testbench is self-checking and drives peer link streams with
programmed delays, lane skew, CRC errors and clock phases.
The partition has a testbench of its own (``tb/ct_port_tb.sv``), which drives its
ports directly and checks the link beats, the received words and the status.

.. list-table::
   :header-rows: 1

   * - partition run
     - checks
   * - ``+test=workload``
     - sustained traffic on both directions, activity for power
   * - ``+test=link_errors``
     - empty, skipped and late TX words, corrupt words and sync slots, frame
       numbers out of sequence, a burst of words
   * - ``+test=alignment``
     - lock kept through one missed pattern and lost at two, repeated and lost
       beats
   * - ``+test=lane_resets``
     - lane resets mid-traffic and just before a release
   * - ``+test=core_reset``
     - core resets with the port enabled again in the first cycle after them and
       later, the first frame after each received whole, ``status_busy`` timing
   * - ``+test=config``
     - TX and RX offsets and slot tables changed while frames run
   * - ``+test=window``
     - beat 0 at three offsets before the release
   * - ``+test=offset_high``
     - a TX offset past one frame
   * - ``+test=tx_overflow``
     - the flags of each kind of word dropped at a full TX FIFO
   * - ``+test=rx_window``
     - beat 0 stepped one cycle at a time across both ends of the receive window
   * - ``+test=reset_release``
     - a beat at the first lane clock edge after a core reset is not taken
   * - ``+test=tx_clock_pause``
     - a stopped TX lane clock, with the TX crossing FIFO full

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``+test=workload``
     - at least eight frames of sustained traffic, prints ``FIGURE
       beam_words_per_kcycle`` (1000 when sustained) and ``FIGURE
       port_words_per_kcycle`` (200 when sustained), activity for power
   * - ``+test=commit_cutoff``
     - configuration packets mid-frame, empty positions and their flags, then a
       ``COMMIT`` and a register write in the last cycle taken and the first not
       taken by each group
   * - ``+test=tx_late``
     - late and missing TX words, FIFO overflow, later frames unaffected
   * - ``+test=tx_offset``
     - TX frame offsets with the map after reset and a block map
   * - ``+test=local_window``
     - local block map with R at both ends of the window
   * - ``+test=elastic_skew``
     - lane skew across the acceptance window, Gray pointer steps at the wrap
   * - ``+test=config_before_pulse``
     - configuration write to a disabled port right after reset, port disabled
       mid-traffic, then every kind of configuration word before the first frame
       pulse, in the pulse cycle and in F\ :sub:`0`, over ten core resets
   * - ``+test=crc_frame``
     - a CRC error in one frame at the late end of the window
   * - ``+test=resets``
     - each reset alone and together at the minimum length, mid-traffic and in each
       cycle of a crossing, access in the first cycle after each reset
   * - ``+test=frame_step``
     - peers with unrelated frame numbers and a skipped number
   * - ``+test=reconfig``
     - every group changed while its frames run, status held for the largest R
   * - ``+test=lane_reset_disabled``
     - lane reset of a port whose clock is gated

Each figure of this plan that a run measures is listed below with its check.
The values measured on the layout of record, r9, are in runs/skara_ct/clean_r9.rst
and in the table of targets of the README.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured by
   * - output and port throughput
     - 1000 and 200 words per 1000 cycles
     - testbench workload run
   * - utilization
     - 58% partition, 52% top
     - the project's utilization script at first placement
   * - trunk arrivals at the gates
     - within 30 ps
     - the project's trunk script on the routed top
   * - ``core_clk`` insertion and skew across levels
     - 595 ps, 100 ps
     - the project's flat-timing script
   * - SRAM clock offset and SRAM input hold at FF
     - about 45 ps
     - trunk script, sign-off timing of the top at FF
   * - lane tree insertion and skew
     - 350 ps, 80 ps
     - sign-off clock checks of the partition
   * - SLVT share
     - 25% of cells at most
     - the project's threshold-voltage script
   * - hold in shift across the hierarchy
     - clean at both corners
     - sign-off timing of both levels in shift and the flat-timing script
   * - static drop
     - 2.5% top, 0.5% partition
     - sign-off IR check of both levels, and the top's drop at placement
   * - power density of the SRAM columns
     - about 2.5 W/mm2
     - sign-off power on the workload run

The project's own scripts also cover a scan shift simulation through every chain and
a four-state reset simulation in Icarus in which no control output is unknown after
reset.

RTL freeze
----------

The RTL of both levels is frozen at commit 55a3152, in which the TX word tags
gained a two-bit frame count and the port clock gates open from a pending enable.
From then on an RTL change is made only for a failing test, a sign-off report or
a review finding, which its commit names.
Line and branch coverage of the bench runs in CI from the freeze on.

Three changes to the top followed the freeze, each for a finding of a routed
run or its sign-off, and the partition is unchanged:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - finding
   * - f68dcb8
     - a one-entry memory queue selects its entry without the tied
       ``entry_head`` input, and the chain's first pair has no upstream word
     - a tie cell drove 281 AND gates in ``u_pair_port3`` across a kept module
       boundary, 815 pins over the slew limit
   * - 8c6dfcf
     - the configuration decoder refuses a ``LINK_DELAY`` outside 16 to 319
       and a channel map that gives a destination more than 16 channels, and
       flags each on ``config_error``
     - a delay of 320 or more released a link frame before frame 0, and an
       over-full map dropped words without a flag
   * - 7de883c
     - the output stage takes the chain's word into ``beam_data`` only with a
       valid word, so ``beam_data`` is zero whenever ``beam_valid`` is low
     - gate-level simulation of the second routed run's synthesized netlist
       from one random start put a stale word on ``beam_data`` during the
       first core reset
