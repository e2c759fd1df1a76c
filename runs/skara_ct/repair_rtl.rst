Functional repairs of the RTL
=============================

Ten behaviours of the RTL broke rules of doc/interface.rst, found with the top
and the partition driven at their pins, and one assertion checked nothing.
The repairs are patches on a copy of release 1.2's frozen files, applied after
release 1.3's synthesis patch (``make repair-src``):

.. list-table::
   :header-rows: 1

   * - patch
     - contents
   * - repair/port.patch
     - the partition's RTL (port_timebase, port_tx_fifo, port_tx_framer,
       port_tx_cdc, port_config, port_elastic, port_rx_align,
       port_rx_deframer, ct_port)
   * - repair/top.patch
     - the top's RTL (ct_scheduler, ct_port_entry, ct_memory_pair, ct_memory,
       ct_source_status, ct_output_stage, ct_write_queue, ct_distributor,
       ct_local_path, skara_ct)
   * - repair/bench.patch
     - the tests of both testbenches

The copy is judged by signoff/ct_port_repair.toml and
signoff/skara_ct_repair.toml, whose design descriptions
(build/repair/ct_port.json, build/repair/skara_ct.json) name the patched files.
Each commit of the repair gives its rule, cause and directed check.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - rule broken
     - cause
     - mend
   * - TX words go only in the slot of their own index and frame
     - the word's frame tag came from a TX view that moved at the frame
       strobe, which reaches the partition after the first words of a frame
       cut short; a word two frames away blocked the FIFO head
     - each link frame is counted from its own start; a word's tag (link
       frame number and a skipped bit) is chosen from the strobes up to its
       own cycle; words of frames that will not be sent are dropped as late
   * - received frame k released at F_k + D, a frame starting inside the one
       in progress skipped
     - the RX count was reloaded at every strobe, in the partition, and the
       top kept one output count per parity and tagged received frames by a
       gap of 127 cycles
     - counts run from each accepted start, starts less than 320 cycles
       apart are skipped at both levels, and a received frame takes the tag
       of its accepted frame
   * - only words that meet a full FIFO are lost
     - the FIFO offered a new head only every second cycle after a pop
     - the entry behind the head is read beside it, so a word leaves every
       cycle
   * - a raise of TX_OFFSET past 320 starts link frame k + 1 at
       F_(k+1) + T
     - the framer started the last link frame again from the next frame's
       count
     - every counted link frame starts once
   * - TX pin latency constant while the lane runs
     - after a one-cycle gap the crossing read on one beat shallower
     - the framer marks the last beat before a gap and the crossing stops
       after it
   * - a port enabled again receives its first frame
     - the alignment jumped on stale pointers of the gated read side
     - the search waits four cycles after the enable; near_full is held off
       for two cycles after a jump
   * - a read ``COMMIT`` after the cut-off takes effect one frame later
     - the read boundary was also high in the cycle that takes an output
       frame's start
     - that cycle is no boundary
   * - a frame whose next marks are not read in step ends as not aligned
     - the deframer reported such a frame as a CRC error
     - it reports alignment lost
   * - the error bit of output frame k reports frame k
     - one status per port and parity took every report until
       ``beam_eof``, frame k + 2's refusal included
     - three status slots numbered by accepted frame
   * - a word read for frame k is zero only when not written for k or
       overwritten by k + 2
     - one tag bit per word, and every read cleared its word
     - a tag counted modulo 3 or empty per word; a read clears only its own
       or an older frame's word, a new frame clears the words of its bank
       that still hold its tag (frame k - 6's), and a read of frame k from
       the start of frame k + 6 on is a miss
   * - the elastic write pointer steps one bit at a time
     - the assertion compared two values computed from one register
     - it compares the next code with the registered Gray code

Flops added, as the commits count them: 69 in each partition (port_timebase
31, port_tx_fifo 24, port_tx_framer 2, the beat mark 9, port_rx_align 2,
port_elastic 1 a lane, less port_rx_align's aligned flag) and 88 at the top
(109 for the frame counts, tags and status slots, less 21 where the clear at
each frame start replaced the clear on read), from Yosys's reading of each
module before and after.

Tests
-----

Each test was run on release 1.2's RTL, where it fails, and on the repaired
copy. Bench runs of ``signoff run ... --only design,bench``:

.. list-table::
   :header-rows: 1

   * - rule
     - run
     - release 1.2's RTL
     - repaired
   * - TX word frames, cut frame (after 150), TX_SLOTS 1 to 62
     - top lane_reset_disabled, crc_frame
     - ``link frame of shelf 14 slot 4 word 3: expected ... actual 0``
     - pass
   * - frames cut short (after 3, 24, 50; 192 and 46)
     - top lane_reset_disabled, crc_frame; partition link_errors
     - ``status of parity 0 flags 0010 at no frame's time``
     - pass
   * - words after a skipped link frame
     - top commit_cutoff, crc_frame
     - ``link frame of shelf 35 slot 4 word 3 ... actual 0``
     - pass
   * - TX_OFFSET 394, 500, 639 from 45
     - top tx_offset
     - ``link frame of shelf 4: frame number 00000005, expected 00000004``
     - pass
   * - TX latency after a one-cycle gap
     - top crc_frame
     - ``beat 1acffc1d1acffc1d outside every link frame``
     - pass
   * - port enabled again
     - top lane_reset_disabled
     - ``output frame 10 ... (first received frame after the enable): error
       bit 1, expected good``
     - pass
   * - read apply after the cut-off
     - top crc_frame
     - ``output at cycle 8090 outside every output frame``
     - pass
   * - status of a frame not read in step
     - partition core_reset, config, window, link_errors, rx_window
     - ``frame 18: status flags 0001, expected alignment lost at the next
       release``
     - pass
   * - refused release of frame k + 2, R 395
     - top tx_offset, crc_frame
     - ``output frame 4 ... source 1: error bit 1, expected good``
     - pass
   * - memory word state, inputs A, B and C
     - top frame_step, lane_reset_disabled, reconfig
     - ``output frame 7 (shelf 7) source 1: 64 words are neither the word of
       the frame nor zero``
     - pass

The checks that the tests added hold for every frame of every run, not only
for the inputs above: every output word is its own frame's word or zero,
every released frame's words lie in its bank, and every link frame carries
its own frame's words where the FIFO cannot have overflowed.

The figures below are of the patches as committed in 4fedaa1. On the
repaired copy both benches passed every run::

    PASS  bench        18 of 18 items passed, 52 s      (ct_port_repair)
    PASS  bench        28 of 28 items passed, 127 s     (skara_ct_repair)

Tests added later for the mutants that survived (below) found a fault that the
repairs leave. In the partition bench's link_errors run, a frame cut short
leaves one to six words of the skipped link frame waiting, and the next link
frame's word 0 comes from an empty position at F + 7. The waiting words leave
one a cycle from the next link frame's start, so with six of them word 0,
19 cycles ahead of its slot, is dropped as late, and late is reported one sync
slot after the one that opens the next link frame. TX timing wants the word
sent and late in the opening sync slot. The run fails on the copy of the
commit that adds this record, and stands in signoff/pending as a miss::

    fail run/test=link_errors: BENCH FAIL cycle 15120: tx frame 52: flags 00011 of frame 51, expected 00001

The first repair of the memory word state failed input C (reconfig)::

    BENCH FAIL output frame 9 (shelf 9) source 1: 1 words are neither the word of the frame nor zero, first at position 316 (address 63)

Frame 3's word at address 63 was never read, since output frames 3 and 5 were
skipped, and a two-bit tag counted per pair of frames gives frame 9 the tag of
frame 3. The word is now cleared as frame 9 starts, before any write of frame
9 can reach it.

The first repair of the status of a frame whose next marks are not read in
step left the partition bench's rx_window sweep failing, since the sweep had
taken the CRC bit as the status of a released frame; every frame of the sweep
is the last under its D, so the run now expects alignment lost and the 64
words in place.

``signoff run signoff/ct_port_repair.toml --only
lock,design,bench,mutants,coverage`` passes (mutants and coverage within their
bars); its survivors are ``u_rx0_core_reset_sync.meta`` stuck at 1,
``u_tx_fifo.next_empty`` stuck at 0 on the pop select, and
``u_tx_framer.enable`` stuck at 1 in ``start_hit``, which no test reaches yet.
``signoff run signoff/skara_ct_repair.toml --only mutants,coverage`` passes
too; of its survivors, three are in repaired logic: ``u_memory.u_entry0.outdated``
never set (the guard on late port words, which no bench run reaches), the TX
FIFO's late test of a same-frame word behind the window (``too_late``, two
mutants) and ``tx_overshoot``'s reset value in port_timebase. The others
invert a lane clock at its mux and hold a reset synchronizer's output high,
as in release 1.2.

The four-state reset simulation passes on the copy (1,400 samples of 14
control outputs, none unknown).

The later checks catch the survivors in port_tx_framer (a disabled port
sends zero beats after its last link frame, config run) and port_tx_fifo (a
late word takes no FIFO entry, tx_overflow run; the first word behind dropped
ones, link_errors run), each seen failing with the mutant copied in by hand.
``tx_overshoot``'s reset showed no difference at the pins in the two inputs
tried, and the guard on late port words cannot act at the pins: D is at most
319, so every word of a received frame is written long before frame k + 6
starts.

Second round
------------

A later test, an independent review with simulations of its own, and a
further run against doc/interface.rst found faults that the first round left.
Each is mended in the patches; each commit of the second round gives its rule,
cause and directed check.

.. list-table::
   :header-rows: 1

   * - rule broken
     - cause
     - mend
   * - the waiting words of a link frame that is not sent leave as the next
       link frame starts; a word in time is sent; late comes in the sync slot
       that opens the next link frame
     - the waiting words left the FIFO head one a cycle from the start, so with
       n of them the next frame's first words were dropped, and drops after
       the opening sync slot was formed were flagged a slot late; the oldest
       waiting word also left one cycle ahead of the others
     - the FIFO marks the waiting words at the framer's start and frees them
       together at F_k + T - 1, whatever their number; a word of a skipped
       frame is never taken as one link frame behind
   * - TX pin distance constant after a TX lane clock stop
     - across a gap of two or more cycles the crossing read out the beat that
       the stop had left in it
     - the framer fills every gap between link frames with fill beats from its
       first link frame on, so the crossing keeps one depth
   * - a refused release is no received frame in progress
     - the partition took a start for the RX count only 320 cycles after the
       last one it took
     - every start is counted and tried once at F_k + D; a start that comes
       before the counted start's release waits beside it
   * - received frames the top did not accept never reach another frame's
       words
     - once the partition tries every start, a release of a start that the
       top did not accept took the tag of the latest accepted frame of its
       parity
     - each port entry takes one release or refusal per accepted frame and
       parity and writes any other as empty words, whose report reaches no
       status slot
   * - memory words of frame k are lost or mixed only by the rules of Output
       stream
     - the frame count stepped at every start, accepted or not, so after six
       starts within one read frame k + 6 took frame k's bank and tag; the
       read expiry count stopped at 5
     - banks step at every start, tags count accepted frames only, local words
       of frames not accepted are written empty, and a read expires after
       three accepted starts
   * - the first link frame after an enable
     - the partition, gated while its port was disabled, took the frame
       before its first one as 320 cycles long and sent its link frame when T
       was 320 or more
     - the first link frame is link frame k of the framer's first frame start,
       whatever T; TX timing states it so
   * - no control output unknown after reset
     - port_timebase's link counters, word tags and RX counts had no reset,
       so beat 1 of each TX sync slot was X in a run with frame pulses
     - they take the core reset

Flop bits, counted by Yosys on each flattened level before and after the
second round: the partition holds 9,584 against 9,547 (+37, mostly the RX
count of a waiting start and the FIFO's occupied bits in place of its count);
the top with its four partitions holds 49,795 against 49,652, so the top's own
logic lost 5. Logic depth by Yosys (``ltp -noff`` on each module):
ct_scheduler 9, ct_memory 16, ct_port_entry 8 (6 before). The partition's TX
FIFO push path is 17 cell levels and its TX start path 14 to 17, against 10
and 11 in release 1.2, counted on a Yosys and ABC mapping to the kit's RVT
cells; an attempt to register the start compares a cycle ahead moved the depth
to the registers before them and was set aside, so the two paths are judged by
the new layout's timing.

Each test of the second round was run before its mend, where it fails, and
after it:

.. list-table::
   :header-rows: 1

   * - rule
     - run
     - before the mend
     - after
   * - waiting words leave together (inputs A, B, C, and every cut frame
       through the TX FIFO reference)
     - partition link_errors, workload, config, window, offset_high,
       tx_overflow, alignment
     - ``tx frame 70: data slot 0 carries 0000000000000000, reference its
       word``; ``tx frame 80: data slot 1 carries 9d165d3c8d0d5812, reference
       idle``; ``tx frame 87: sync slot flags 00110, reference 00100``
     - pass
   * - TX pin distance after a clock stop, across a 2-cycle gap
     - partition tx_clock_pause
     - ``tx frame 33: first beat 8 cycles after its start, earlier 9``
     - pass
   * - a start after a refused release is tried
     - partition window
     - ``frame 16: 0 statuses, expected one``
     - pass
   * - received frame the top did not accept
     - top tx_late
     - ``output frame 14 (shelf 14) source 1: 11 words are neither the word
       of the frame nor zero``
     - pass
   * - storms of cut frames at R 320 and 639
     - top resets
     - the review's runs: 52 port words and the local words of each source
       zero at R 320, frames 11 and 12's local words at R 639
     - pass
   * - first link frame after an enable
     - partition offset_high; top resets
     - ``first tx link frame is frame 0, expected 1``; ``port 3 TX cycle
       11118 beat 1acffc1d1acffc1d outside every link frame``
     - pass
   * - no unknown output with frames running
     - four-state run (``make repair-four-state``)
     - a copy of port_timebase without the link count reset:
       ``four_state FAIL: p0_tx1_data is 000000000000000000000000000100x0 in
       cycle 130 after reset``
     - pass

On the copy made from the patches of this commit (``make repair-src``,
``make repair-four-state``, ``make repair-four-state-bad``,
``make repair-bench``)::

    PASS  bench        18 of 18 items passed, 58 s          (ct_port_repair)
    PASS  coverage     3 of 3 items passed, 68 s
    PASS  mutants      2 of 2 items passed, 138 s
    PASS  bench        28 of 28 items passed, 145 s         (skara_ct_repair)
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  mutants      2 of 2 items passed, 420 s
    four_state: 100 idle cycles, 1605 cycles with frames, 23870 samples of 14 control outputs, 0 unknown

The partition's two pending rows (link_errors and mutants) had nothing left
to fail, and were removed.

A first mutant run of the second round left survivors in repaired logic. Two
now have tests, each seen failing with the mutant copied into a scratch copy
of the RTL:

.. list-table::
   :header-rows: 1

   * - mutant
     - check
     - with the mutant
   * - the TX crossing's fill count takes its reset value outside reset
       (port_tx_cdc)
     - partition, every run: no nonzero TX beat at the pins more than two
       cycles after ``status_busy`` fell; reset_release disables the port
       where T is above D
     - ``tx beat e11cf392c389a0d2 at cycle 3686, status_busy low since cycle
       3683``
   * - ``arrival`` stuck at 1 in a port entry's unreported flag
     - top tx_late: a refused frame's port 1 words stay zero when a frame of
       its bank that the top did not accept is released during its read
     - ``output frame 14 port 1 address 8, frame refused: ae704d90...,
       expected zero``

The top bench's crc_frame run now also leaves a link frame unstarted on
ports 0, 2 and 3: slots 1 to 62 are marked, T is raised from 16 to 19 to 100
in frame 22 and set to 72 by a COMMIT at F_23 + 80, so link frame 23 is not
started, words 62 and 63 of link frame 22 wait, and link frame 24 must send
its own words at T = 72. That run kills the mutant that holds
``tx_overshoot``'s next value at 0 in port_timebase, so that the framer never
rebases. It had survived because it was drawn on port 2, and it is not the
reset value of ``passed_q`` that the first mutant run's note named::

    BENCH FAIL port 2 TX cycle 8253 link frame of shelf 24 slot 15 word 14: expected 5fde06d3... actual 0000...

``signoff run signoff/skara_ct_repair.toml --only design,bench,mutants,coverage``
on the copy with this bench passes (28 of 28 runs; mutants 2 of 2).

Survivors in repaired logic that remain are the two mutants of the TX FIFO's
late test of a word behind the window (``too_late``, drawn on u_port0 and
u_port1). The partition bench kills them with its own bursts of late words
on ``txw_``. At the top's pins they cannot act: the top sends each port's
words in frame order and rising index three cycles after their position, so
a word of the open frame whose index is behind always meets an empty FIFO,
becomes its head and leaves as late in the same sync slot, and a word tagged
for a skipped frame has left ``txw_`` before that frame's number can equal
the window's. The FIFO pop select (``next_empty``) was not drawn in this run;
it acts only when a take follows a late pop onto a word of an empty
position, which no top run produced. The others hold a reset synchronizer's
output high or invert a lane clock at its mux, as in release 1.2.

TX model of the top bench
-------------------------

The top bench's reference of the TX word FIFO and sync-slot flags
(skara_ct_tb_pkg) was looser than doc/interface.rst in two places, and now
follows its TX timing and sync-slot rules:

- Incomplete is expected only from a word of an empty position that is sent.
  The model had set it for every empty position of the link frame, including
  a word dropped as late or without a data slot, and left it unchecked
  whenever the FIFO could overflow and a position was empty. It is now left
  unchecked only when an empty-position word may meet the full FIFO and no
  certain word is empty.
- A word is on ``txw_`` in cycle F_k + p + 3, where the model had allowed any
  cycle from p + 1 to p + 6. A sent word frees its entry for a word on
  ``txw_`` from the cycle before its slot (the model had kept it until four
  cycles after the slot), a late word takes no entry, and the waiting words
  of a link frame that is not sent free theirs from F_k + T - 1 of the next
  link frame (the model had kept them two cycles longer). An overflow may be
  reported in the sync slot that opens link frame k only for a word on
  ``txw_`` by F_k + T - 1.

crc_frame now leaves position 66 of frame 21 empty. It carries word 13 of
port 0, which enters the ingest pins six cycles ahead of its slot at T = 16
under slots 1 to 62 and is dropped as late, and no other word of that link
frame comes from an empty position. The run asserts that the sync slot of
link frame 22 was checked with incomplete clear. With the stated FIFO cycles,
link frame 24 after the unstarted one holds 48, 49 and 49 certain words on
ports 0, 2 and 3, against 43, 46 and 47 before, and check_unstarted_link
counts them.

Each rule was seen failing on a scratch copy of the repaired RTL, kept out
of the repository, with all twelve runs of the top bench:

.. list-table::
   :header-rows: 1

   * - scratch copy
     - runs that fail
     - first line
   * - incomplete also set by a word of an empty position dropped as late
       (port_tx_fifo, port_tx_framer, ct_port)
     - crc_frame
     - ``BENCH FAIL port 0 TX cycle 7495 flags of link frame of shelf 21 are
       07, expected 06 under mask 19``
   * - the waiting words of a link frame that is not sent swept one cycle
       later (port_tx_fifo)
     - crc_frame, tx_late, commit_cutoff, resets, lane_reset_disabled; the
       previous bench passes all twelve
     - ``BENCH FAIL port 2 TX cycle 8249 link frame of shelf 24 slot 14 word
       13: expected d906aae5... actual 0000...``

On the copy with this bench, ``signoff run signoff/skara_ct_repair.toml
--only lock,design,bench`` gives::

    PASS  design       14 of 14 items passed
    PASS  bench        28 of 28 items passed

``--only design,bench,mutants,coverage`` on the same copy also passes
(coverage 3 of 3, mutants 2 of 2), and the survivors in repaired logic are
the same two ``too_late`` mutants as before. The partition bench is not
changed and was not run again.

Third round
-----------

Two received-frame faults stayed after the second round. The partition kept
one waiting start, which a newer start replaced, so of three starts within D
cycles whose first was refused the newest was tried. The top told a
partition's release of a start that it did not accept from one of its
accepted frames by the order of the releases, which a received frame whose
first data slot comes after the next frame start breaks.

``port_timebase`` now keeps every start in a history of one bit per cycle
(313 entries, with the frame parity beside each) and tries the start whose
count equals D, in the order of the starts, once. Every frame strobe carries
a 2-bit tag, the accepted frame's status slot or 3, which the partition keeps
for its latest tagged start and returns on ``rxw_tag`` and ``status_tag``;
the top's port entries write words and report status under that tag, and
the order-based matching and its per-parity expectations are gone.

The partition bench drives the tag with every strobe and checks it on every
word and status. Its rx_window run adds the refused-first case (beat 0 of
both lanes 197 cycles after each frame start, D 200, two frames of 20 cycles:
the second start is released at offset 23 into bank 1 and the third
skipped) and four starts 0 to 9 cycles apart tried at offsets 3, 4, 5 and 12.
On the copy of 00b013a's patches, with the tag pins and checks left out::

    BENCH FAIL cycle 137994: short frame 423 (20 cycles, tag 3, lane offsets 23 23): 0 of 64 words of peer link frame 6 in bank 1, 64 wrong in cycle, data or tag

The top bench's elastic_skew run adds port 0 at D 318 with data slots 6 to
69, R 425 and frame 5 cut at position 12, and the scoreboard requires every
port word read inside its window to be the received frame's word::

    BENCH FAIL outcome: output frame 5 port 0: 0 words of received frame 5 and 64 zero words, expected every word inside the read window (51) ...

With R 425, 51 of the 64 words lie inside the read window of
doc/interface.rst, so the run asks for those and accepts zero or the own
word for the rest. Both cases pass on the copy of ba8d9cd's patches. Cases
for the three further inputs of the same cause and for random frame lengths
were written but are not in the bench; one of them failed on the new copy in
a run whose other failures came from the case itself, so its cause is not
known.

Fourth round
------------

Three partition faults were left in the copy of ba8d9cd's patches.

- Waiting words of link frames two or three back were never swept. A
  stored word was stale at a link frame's start only if its 2-bit link tag
  equalled the starting frame's minus one, so a word two or three frames
  back could not be told from one a frame or two ahead. With T 355 lowered
  to 24 and 48 data slots, the FIFO held 16 such words when link frame 7
  started, and that frame sent no word.
- A TX frame skipped because a lowered T had put its count past its start
  stayed skipped when a later T moved its start past the count, because
  ``passed_q`` held until the next frame start.
- An RX group that applied a disable and was enabled again, while the TX
  group stayed enabled, kept the start history, which cleared only with both
  groups off. Starts from before the enabling ``COMMIT`` were then tried.

The mends, in repair/port.patch:

- The word tags and the framer's word window count link frames modulo 8.
  A word lies at most 3 link frames ahead of the window and 4 behind it, so
  the 3-bit difference tells the two apart. The FIFO's ``stale`` and
  ``too_late`` and the framer's head tests all use it, for words of skipped
  frames too.
- A link frame stays passed only once it has started. A frame that has not
  started counts as passed only while its count is at or past T, and stays
  the frame being timed until the next link frame reaches its own start, so
  a later T brings it back. This also covers T above one frame, where the
  skipped frame is the one waiting behind the newest.
- ``port_timebase`` takes ``rx_enable`` and clears the start history and the
  held tag while the RX group is disabled.

The first two were checked on scratch cases at the partition pins before and
after the mend (the statement's cases, a pending frame with T 400 lowered to
330 and raised to 450, and T 20 then 340 committed in F_7 + 2). The third was
found by a scratch probe of the three further inputs of the order-of-releases
cause. With RX disabled at F_7 + 5 and enabled at F_7 + 9 (D 200, T 300,
frame 6 cut after 20 positions), the copy refused frame 6 at F_7 + 180 and
released frame 7 at F_7 + 200; after the mend frames 6 and 7 are not tried
and frame 8 is released at F_8 + 200 into bank 0. The probe's other cases
(an accepted start never tried while an unaccepted one of its parity is
released, a late release or refusal of an unaccepted start, an enable while
both groups are busy) gave the outcome of the interface document before and
after the mend.

Bench cases, through repair/bench.patch:

- Partition, end of tx_overflow: link frames 26 to 30 at T 355 with the
  48-slot table, T 24 committed in F_31 + 180. Link frame 33 must send its
  43 words from data index 4. On the copy before the mend::

      tx frame 33 after the waiting words: 0 words sent from data index -1, 43 slots wrong

- Top, end of tx_offset: port 1 at T 21, T 20 committed before the cut-off
  in frame 6 and T 36 after it. Link frame 6 must leave port 1's pins 8 to
  14 cycles after F_6 + 36 with number 6. On the copy before the mend::

      no sync slot within 14 cycles of F + 36 of frame 6 of the epoch (cycle 9376)

Both pass on the mended copy (``--only lock,design,bench``: 18 of 18 at the
partition and 28 of 28 at the top).

A word on ``txw_`` later than F_k + p + 3 cannot come from the top. The path
from the ingest pins to ``txw_`` is three registers (the ingest pin register,
the distributor's route stage and the port word register) with no stall or
queue, ``txw_valid`` is loaded again in every cycle, and the port word
register and the partition share the gated port clock, which the scheduler
keeps running while the port is enabled, an enable is pending or a word is
routed to it, and for four cycles after, so no word is held over a clock
stop. The tag logic for words later than F_k + p + 6 is
therefore reached only by the partition bench, which drives such words on
purpose.

Open
----

- The repaired design of the third round is not laid out: its partition
  fails sign-off on one shift hold path and its top reached global route
  only (README.md).
- The three further inputs of the order-of-releases cause and runs with
  random frame lengths have no bench run yet. Scratch cases of the three
  inputs gave the document's outcome after the fourth round's mends.
- A word that reaches ``txw_`` later than F_k + p + 6 is tagged right only
  where it continues its frame's words with a rising index; a map change
  with frames of one cycle can still mistag one word. The top never puts a
  word on ``txw_`` later than F_k + p + 3 (Fourth round); no bench run
  asserts this at the top's partition pins.
- The partition bench cannot set ELASTIC_DEPTH, so its refused-release tests
  run at depth 32.
- The top bench's TX model holds a word without a data slot until the next
  link frame starts, because doc/interface.rst gives no earlier cycle, and
  counts words dropped at a full FIFO as held, so a word behind a possible
  overflow can stay uncertain where the design's outcome is fixed.
