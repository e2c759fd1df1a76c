Skara-CT design review
======================

Before design work, the plan was broken with concrete cases worked through it step
by step: normal traffic, limits, errors and mode changes, and the area, pin, timing,
clock and power budgets.
The R cases come from the first round and the S cases from a second round on the
fixed plan.
Every case is fixed in the plan and the interface specification, and each is covered
by a testbench run (``+test=NAME``) or a layout run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A four-word configuration packet in cycles 100 to 103 of a full frame.
       If positions counted sample words only, the word in cycle 104 (time 1,
       channel 24) would be taken for channel 20, and the rest of the frame would go
       to the wrong nodes and addresses.
     - high
     - The position is the cycle count from the frame start.
       A configuration word or an invalid cycle leaves its position empty, which is
       stored and sent as a zero word and flags the frame incomplete for that
       channel's destination.
     - ``+test=commit_cutoff``
   * - R2
     - Word 5 reaches the TX FIFO one cycle after its data slot has started.
       A plain FIFO sends it in slot 6 and shifts every later word by one address
       for good, and the CRC still passes.
       A word left in the port word register while a port is disabled and enabled
       again does the same.
     - high
     - Each FIFO entry carries its index and frame parity, and word i goes only in
       data slot i of its own frame.
       A late word is dropped, a missing word leaves its slot empty, and both are
       flagged once in the next sync slot, as is an overflow.
       The FIFO and the port word register are emptied when the port is enabled.
     - ``+test=tx_late``
   * - R3
     - No TX frame offset.
       Under the map after reset, a peer's word 63 (channel 75 + m at time 3) is on
       the ingest pins in cycle 315 + m, too late for slot 79 starting in cycle 316,
       on every port.
     - high
     - A TX frame offset T per port.
       The map after reset needs T >= 15 and a block map T >= c0 + 8, and the FIFO
       bound and the read window are derived with T.
     - ``+test=tx_offset`` (map after reset and a block map with a peer's channels
       64 to 79), ``+test=workload``
   * - R4
     - Local channels 0 to 15 with R inside the window.
       The 16-word local burst meets three reads of the same macro, and a single
       holding register loses one or two words per frame without an error.
     - high
     - A write queue of four entries for the local pair and one for each port pair,
       with a bypass on bank, address and frame.
       The window is defined at write arrival.
     - ``+test=local_window`` (R at both ends of 312 to 339)
   * - R5
     - At a depth of 24 a Gray pointer that counts codes 0 to 23 wraps from code 23
       back to code 0 and changes three bits at once.
       With frequency-locked clocks at an unlucky phase every wrap is mis-sampled,
       and the lane realigns every 48 cycles.
     - high
     - Even depths only.
       The pointers step through the middle 2 x ``ELASTIC_DEPTH`` codes of the
       reflected Gray sequence, whose ends differ in one bit, and an
       elaboration-time assertion rejects an odd depth.
     - ``+test=elastic_skew``, with an assertion that consecutive pointer codes
       differ in one bit, the wrap included
   * - R6
     - A port disabled by default stops its clock at the end of the core reset while
       its reset pipeline is still asserted behind the gate.
       The first configuration write then lands in logic still in reset and is
       lost.
       The frozen status of a disabled port keeps reporting its stale frames as
       good.
     - high
     - Each gate stays open after the core reset for the depth of its region's reset
       pipeline, and from a configuration write until one cycle after it lands.
       Each source's error bit is derived at the top from the active port enable
       and the alignment.
     - ``+test=config_before_pulse`` (a write to a disabled port in the first cycle after
       reset, a port disabled mid-traffic), ``+test=resets``
   * - R7
     - With D = 60 and R = 400 the status of frame k + 1 (by cycle 714) arrives before
       output frame k ends (cycle 719), so a single error bit per source flags the
       wrong frame.
     - medium
     - The status is held per frame parity and reported with the last word of the
       output frame of that parity.
     - ``+test=crc_frame`` (a CRC error in one frame at the late end of the window)
   * - R8
     - An SRAM clock offset sized at SS shrinks to about 33 ps at FF, against the
       SRAM's 50 ps hold and 8 ps of uncertainty, so hold fails on all 2,640 SRAM
       inputs.
     - high
     - The offset is sized at FF (about 45 ps), the SRAM clock pins are hung on the
       register tree after clock tree synthesis, and the column channels keep room
       for the remaining hold buffers.
     - hold at FF on the SRAM inputs of the routed top, and the SRAM offset measured
       for the trunk plan
   * - R9
     - 8,400 scan flip-flops (3,060 um2) and 18,600 other cells give 64 to 67% in a
       150 x 45 um partition, not 58%.
       The die and the band between the partitions follow from that outline.
     - high
     - The partition outline is sized from the scan-swapped area, about 175 x 45 um.
       The die is about 385 x 255 um, with utilization counting the macros as
       sign-off does.
     - the project's utilization script at the first placement of both levels
   * - R10
     - In the shift mode each partition took ``scan_clk`` through a mux of its own,
       130 to 240 ps ahead of the top's registers that capture its outputs, so hold
       failed by up to 180 ps at every boundary.
       Repair would not have seen it, since OpenSTA passes no edge through an ICG
       whose SE pin is held at 1.
     - high
     - The partition has no ``core_clk`` mux, and shift reaches it through the entry
       mux, the trunk and the gates.
       The lane clocks are muxed onto the partition's core root in shift, the lane
       trees are kept at 200 ps or less, and the flow's SDC leaves ``scan_enable``
       free.
     - sign-off timing of both levels in shift, and the project's flat-timing script
   * - R11
     - At 5 mW per SRAM the array draws about 2.5 W/mm2.
       By estimate a top share of 2% is used up by the array even with pad-sized
       feeds, and point feeds give about 4%.
     - high
     - The 3% is shared as 2.5% for the top and 0.5% for the partition.
       Feeds are pad-sized areas at a 50 um pitch or less, the SRAM columns get
       denser M7 straps and a denser M8 and M9 mesh, and the top's drop is run at
       placement.
     - sign-off IR check of both levels, and the top's drop at placement
   * - S1
     - The cards share no frame number.
       If the bank came from the frame number in the sync slot, a peer's words could
       land in the wrong bank with a good CRC.
     - high
     - Bank and status parity come from the local frame strobe that releases the
       received frame.
       The sync slot's frame number is only checked to step by one.
     - ``+test=frame_step``
   * - S2
     - With R above 320, frame k + 2 starts before output frame k reports, so frame
       k's local status would be overwritten in its parity register before it is
       reported (at R = 400, frame k + 2 starts in cycle 640 and the report leaves in
       cycle 719).
     - medium
     - The local status is collected in a working register and copied to the parity
       register at the end of its frame.
       It then holds until cycle 960, after the latest report at 958.
     - ``+test=reconfig``
   * - S3
     - A lane reset could not clear the core side of its crossing FIFOs while the
       port's clock was gated, so a port enabled later would start from a stale
       pointer.
     - high
     - The lane resets are synchronized in ungated logic of the top and keep the
       port's gate open until 16 cycles after they end.
       Every crossing FIFO clears on both sides while either side's reset is active.
     - ``+test=lane_reset_disabled``
   * - S4
     - Configuration applied at the frame start would change frames still being
       sent, received or read, since link frame k runs until F\ :sub:`k` + T + 320
       and output frame k until F\ :sub:`k` + R + 320.
     - high
     - TX settings apply at the end of the link frame in progress, RX settings at the
       end of the received frame in progress, and R at the end of the output frame
       in progress.
       A disabled port keeps its clock until it has drained.
     - ``+test=reconfig``

The frame and slot arithmetic, the read order and its sustained throughput, the TX
FIFO depth, the single-entry queue of the port pairs, the three-cycle weight bus,
the port and enable budgets, the SRAM read timing, the pin counts of every edge, the
east-west routing across the center and the frequency-locked clocks were worked
through the same way and found sound.

Functional ECO 1
----------------

The behaviour that release 1.2's interface, RTL and reference model disagreed on,
and the ECO steps that remove the configuration decoder's two inferred clock gates
(``eco/``, ``flow/eco/``), were reviewed the same way before the ECO was written.
The E cases come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Register cones compared by structure.
       Without the two gates, synthesis maps the decoder's shared address decode
       differently (``cfg_valid[0]`` is an AND4 and OR3 tree in one netlist and an
       AND3 and NOR2 tree in the other), so every one of the decoder's 620
       register inputs compares as changed and 3,227 cells would be brought in,
       with the released hold buffers on those inputs swept.
     - high
     - The changed registers are found by proving each register's next state in
       the resynthesized netlist against the released one.
       A register whose gate is removed keeps its released cone and takes the
       gate's enable on D through one select cell and an inverter on QN.
     - the import's report (``eco_prepare.txt``), the ``cells_added`` and
       ``nets_rerouted`` goals and the equivalence check of
       ``signoff/skara_ct_eco.toml``
   * - E2
     - The decoder's worst setup path, ``u_ingest/word_data[46]`` to
       ``u_config/map_count[1][6]`` (+22.6 ps at SS), gains the select cell (29
       to 32 ps), and a fast buffer in place of the gate (19 to 25 ps against the
       gate's 29 to 46 ps) also clocks the capture 10 to 21 ps earlier.
     - medium
     - The buffer in the gate's place is a BUFx2 of the gate's own flavour
       (SLVT, as the released gates turned out to be), so the 75 registers
       keep their clock arrival: 508.0 to 514.7 ps at SS on the ECO's layout,
       against 506.0 to 510.8 ps in r9.
       The release's repair round left -6.4 ps once routed, so the ECO gained
       a setup step of flavour swaps that keep the wires
       (``flow/eco/eco_setup_swaps.tcl``): two swaps, +13.0 ps.
     - slack of ``signoff/skara_ct_eco.toml`` in function at SS (+13.0 ps,
       runs/skara_ct/eco1.rst)
   * - E3
     - The release's repair round shortens the tree's delay chains where core_clk
       skew exceeds 80 ps (86.0 ps at FF on r9), moves flops onto leaves and swaps
       clock buffers, so the ECO changes clock-tree and resized cells beyond the
       two gates.
     - medium
     - The ECO runs the release's rounds unchanged, and the [frozen] table of the
       ECO's configuration names each kind of change with its reason.
     - frozen check of ``signoff/skara_ct_eco.toml``
   * - E4
     - The project's own checks read the release's folder, so skew, trunk
       arrivals, flat timing and scan shift would never see the ECO's layout.
     - medium
     - ``make checks-eco`` runs the clock, flat-timing, scan-shift and cell checks
       on the ECO's final database in ``make signoff``.
     - ``make checks-eco``
   * - E5
     - READ_OFFSET written from 320 to 250 before frame 0, with its ``COMMIT`` in
       F\ :sub:`0` + 238 to F\ :sub:`0` + 307: the read group applies at once, too
       late for F\ :sub:`0` + 250 and after the old start was given up, so output
       frame 0 is not delivered and no error bit is set.
     - medium
     - The interface gives each idle group's lead (13 cycles for the read group,
       8 for TX, 6 for RX) and the outcome at every cycle of the ``COMMIT``: a
       frame whose start under the new value is nearer than the lead, while its
       old start is still further, is lost, and the interface states what the
       beamformer and the peer then see.
     - ``+test=commit_cutoff`` (both ends of the lost window for each group)
   * - E6
     - Block map with channel c\ :sub:`0`, T = c\ :sub:`0` + 26: word 15 of time 0
       meets a full TX FIFO before link frame k starts, so its overflow bit goes
       into the sync slot that reports link frame k - 1 and its missing bit into
       the one for frame k.
     - low
     - The interface states that overflow goes into the first sync slot after the
       drop and missing into the slot after the word's own link frame.
     - ``+test=tx_overflow`` (partition)
   * - E7
     - The plan's link delay bound still used the receive window of 12 to
       ``ELASTIC_DEPTH`` - 4 cycles.
     - low
     - The plan derives the bound from the window of 8 to ``ELASTIC_DEPTH`` - 3
       cycles.
     - ``+test=rx_window`` (partition), ``+test=elastic_skew``
   * - E8
     - The ECO's start is not tied to the layout that was handed off: a rebuild that
       gave another layout would be changed and signed off as release 1.2's.
     - low
     - The import refuses a released top whose layout digest (the SHA-256 of its
       GDS with the dates that the writer stamps zeroed, ``flow/eco/gds_digest.py``)
       differs from release 1.2's as rebuilt by ``make signoff``
       (``eco/released_layout.sha256``).
     - ``make eco``

The proposed behaviour of items 1 to 4 was worked against the RTL and found to
hold: configuration words in the first cycle after core reset reach the partitions'
shadow registers after their reset ends, a ``COMMIT`` before the first pulse applies
the read, TX and RX groups at once and the ingest group at F\ :sub:`0`, the read and
ingest cut-offs match the RTL, the select cell is equivalent to the gate for both
banks (``map_count``'s enable is merged with its synchronous reset in either form),
the register names match between the netlists, and the scan chains, modes and
resets behave as before.

Partition rebuild
-----------------

The rebuild of release 1.4 (constants propagated into the CRC logic, the scan
chains balanced with lockup latches, the partition laid out again inside the
released outline and the top re-timed against its new views as an ECO) was
reviewed before the rebuild, against the requirements, the plan and the proposed
steps.
The P cases come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The floorplan check takes each lockup latch for a plain flip-flop, stops
       tracing a chain at the latch's D pin and counts the core flip-flops of a
       lane chain as strangers, so it would fail every rebuilt placement, and CI
       would still place and check the old partition.
     - high
     - The check learns lockup latches (``CHECK_LOCKUP_CELL``): it traces D to Q,
       takes each stretch's domain from its own flip-flops, requires the first
       and last stretch on the chain's own domain and each latch on the clock
       tree of the flip-flop before it, and holds the chains to 1% of their mean
       and 2,400 flip-flops.
       CI places and checks the rebuilt partition.
     - ``make ci-place-rebuild``, with ``tests/cases/lockup_wrong_tree`` (a latch
       moved onto the core root) refused; the release's placement fails the
       balance rule
   * - P2
     - Sign-off bounds the partition's mean core_clk arrival only, while the top
       depends on the earliest and latest leaves: release 1.3 has 19.2 ps (SS)
       and 18.6 ps (FF) of flat skew margin and 12.7 ps of boundary hold at FF
       (``u_port3`` ``rxw_data[2]``).
     - high
     - The rebuild's own clock check holds the core tree's earliest and latest
       register within 10 ps of release 1.2's (167.5 to 194.1 ps at SS, 107.2 to
       132.7 ps at FF), and flat timing of the new pair runs before release.
     - ``make checks-rebuild`` (``CORE_WINDOW_PS``), ``make checks-retime``
   * - P3
     - A lockup latch on a gated clock net opens on the falling edge of the
       gate's output, whose arc the kit's ICG conditions on the test enable, so
       the latch could have no timed launch in sign-off's shift mode.
       The first stitching put four of the six latches on gated nets.
     - high
     - The latches hang on the ungated root of the source flip-flop's tree
       (``tx_clock``, ``rx0_clock``, ``rx1_clock``, ``core_clk``).
     - the floorplan check's latch lines, sign-off's ``constrained`` and
       ``slack`` in shift
   * - P4
     - The clock tree builder might not take a latch's clock pin as a sink.
     - medium
     - None needed: the rebuild's tree stage counts 1,431 sinks on the core
       root's register net against 1,428 in the release (three latches) and 90
       on ``tx_clock_regs`` against 89.
     - ``4_1_cts.log`` of the rebuild
   * - P5
     - A cut could start a chain segment on a synchronizer's first stage, whose
       scan input would then come from the other tree.
     - medium
     - The stitcher moves every cut past a synchronizer's pair.
     - sign-off's ``crossings`` (2,659 crossings, as in the release, none
       through a scan input or a latch) and the floorplan check's
       first-stage rule
   * - P6
     - The latches are state that the synthesized netlist lacks, and the CRC
       logic is flattened into the framer and deframer.
     - medium
     - ``[[allow]]`` names the latches, and equivalence holds ``scan_enable``
       and ``scan_mode`` low.
       The CRC module holds no register, so every register keeps its name.
     - sign-off's ``structure``, ``equiv`` and ``rtl`` on
       ``signoff/ct_port_rebuild.toml``
   * - P7
     - The project's own checks read the release's partition by default, so
       flat timing, scan shift and the cell count would pass on the old one.
     - medium
     - ``make checks-retime`` passes the rebuild's netlist, parasitics, database
       and stitching report to each check.
     - ``make checks-retime``
   * - P8
     - Every path through a partition pin moves with the new views, and the
       core-side launch and capture registers get new clock arrivals.
     - medium
     - The worst paths through the partitions' pins are read in both modes at
       SS and FF with the release's views and with the rebuild's before any
       repair, and the release's rounds repair the top.
     - ``make retime-boundary``, slack of ``signoff/skara_ct_retime.toml``
   * - P9
     - The release's repair rounds change the top's clock tree (flavour swaps,
       flops moved onto leaves, shortened chains) and add hold buffers, which
       fail the frozen table unless each is listed, and hold misses into a
       partition can only be mended by buffers on the top's side.
     - medium
     - The except list is written from the rounds' own lines, and the goals on
       added cells and rerouted nets are set from the boundary figures.
     - ``frozen`` and ``goals`` of ``signoff/skara_ct_retime.toml``
   * - P10
     - The repair round's fallbacks after a stopped detailed route (every signal
       net, then every net routed again) would exceed the rerouted-net goal and
       move the top's clock arrivals.
     - medium
     - A fallback is reported as such, and the top's clock check then runs on
       the result.
     - ``make checks-retime`` (clock check of the top)
   * - P11
     - The partition's crossing exceptions between ``core_clk`` and the lane
       clocks were written for the Gray-pointer crossings and now also cover the
       six latch paths, whose hold is right only because ``scan_enable`` is low
       in function.
     - low
     - The plan's scan chain section states the case.
     - doc/plan.rst
