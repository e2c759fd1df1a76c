Skara-CT integration notes
==========================

Skara-CT is delivered as one hard block, ``skara_ct``, which contains four
copies of the hardened port partition ``ct_port`` (``u_port0`` to ``u_port3``)
and ten ``fakeram7_64x256`` SRAMs.
It is built in ASAP7 for a 1.0 GHz ``core_clk``.
Both levels are signed off.
The partition's layout is its third routed run (runs/ct_port/route_r3.rst),
with SIGNOFF PASS on a whole sign-off run and on a release run.
The top's layout of record is release 1.3: functional ECO 1 (run e1,
runs/skara_ct/eco1.rst) on release 1.2's top, r9 (runs/skara_ct/clean_r9.rst,
flow of commit 1cd1517), as rebuilt from a clean checkout. It has SIGNOFF
PASS on a whole sign-off run and on a release run with
``signoff/skara_ct_eco.toml``. The ECO takes the configuration decoder's 75
registers off the two clock gates that synthesis had inferred; ports, pins,
pin order and outline are those of release 1.2.
The top's clock, timing, power and drop figures below are release 1.3's,
from ``make handoff-eco``, ``make checks-eco`` and the ECO's sign-off run,
unless r9 is named; where a figure names r9, the ECO did not change the
item that it describes (views, pins, grid, chains).

Views
-----

``make handoff`` writes the views of both levels from their final databases
(``build/<level>/results/asap7/<level>/base/6_final.odb`` and
``6_final.gds``), the partition first, into ``build/handoff/<level>/``.
``HANDOFF_DIR`` moves that root, and ``make handoff-ct_port`` or
``make handoff-skara_ct`` makes one level; the top needs the partition's views
in the same root.
The final databases are only read.

.. list-table::
   :header-rows: 1

   * - view
     - path under ``build/handoff/<level>/``
     - made by
   * - layout
     - ``<level>.gds``, a copy of the final GDS
     - ``make handoff-<level>``
   * - abstract
     - ``<level>.lef``
     - ``flow/common/abstract.tcl``
   * - timing models at SS, TT and FF
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - ``flow/common/abstract.tcl``, one corner per session
   * - netlist
     - ``<level>.v``, without physical-only cells
     - ``flow/handoff/extract.tcl``
   * - parasitics at SS, TT and FF
     - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - ``flow/handoff/extract.tcl``
   * - constraints of each mode
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``flow/handoff/reports.tcl``
   * - timing reports
     - ``reports/timing_<mode>_<corner>.rpt`` (SS and FF)
     - ``flow/handoff/reports.tcl``
   * - clock-tree reports
     - ``reports/clocks_<mode>_<corner>.rpt`` (SS, TT and FF)
     - ``flow/handoff/reports.tcl``
   * - summary and checksums
     - ``reports/summary.rpt``, ``sha256.txt``
     - ``make handoff-<level>``

The corners are those of the ASAP7 libraries: slow is SS at 0.63 V and 100 C,
typical TT at 0.70 V and 25 C, fast FF at 0.77 V and 0 C.
The kit has one set of extraction rules, so the three SPEF files hold the same
extraction of the final database (``extract_parasitics`` with
``rcx_patterns.rules``).
The timing models are written from the function mode without port drivers, one
corner per session, and carry each clock pin's tree latency as
``min_clock_tree_path`` and ``max_clock_tree_path``.
In the top's models this latency stops at the partition pins.
For ``core_clk`` it covers the top's own registers (401.3 and 521.6 ps at SS
in release 1.3; 401.6 and 518.2 ps in r9), but on the lane clock pins it is only the top's wire (0.3 to 1.4 ps),
and the lane trees inside the partitions are part of the lane ports' arcs.
The SDC files are the committed constraints as sign-off reads them in each mode,
written by ``write_sdc`` at SS; their input and output delays name a reference
register (``-reference_pin``), as explained under "Port budgets".
The SRAM model is typical-only and abstract, so every figure that involves the
SRAMs is an estimate.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - ``skara_ct``
     - ``ct_port``
   * - size (um)
     - 411.264 x 275.400
     - 176.040 x 51.840
   * - orientation in the chip
     - R0, long side east-west
     - ``u_port0`` and ``u_port1`` R0 at the north edge, ``u_port2`` and
       ``u_port3`` MX at the south edge
   * - signal routing
     - M1 to M7
     - M1 to M6
   * - supply pins
     - the whole grid, fed on its M9 straps
     - M6 straps (11 of VDD and 11 of VSS)

The partitions lie at (3.264, 217.080) and (231.984, 217.080) um in the north
and at (3.264, 6.480) and (231.984, 6.480) um in the south, so their lane edge
faces the die edge in every copy.
The LEF blocks every layer that the block uses over its whole outline
(``write_abstract_lef -bloat_occupied_layers``), which is M1 to M9 for the top,
so the chip routes nothing across the block.
M8 and M9 carry only the block's power mesh (see "Power").

Pins
----

Every pin is on the die edge.
West and east pins are on M4 at a pitch of 0.096 um (two tracks), apart from
the ingest pins at 0.144 um (three tracks), so that the input buffers and hold
buffers of those 259 bits spread along 37 um of the edge.
North and south pins are on M5 straight over the partition pins that they
drive or read.
Positions are the pin centres along the edge, from the south-west corner, as
placed in r9 (2,132 pins, each at the same place as in r5 and r6).

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layer
     - position (um)
   * - west
     - clock, reset and status (``scan_clk``, ``core_clk``, ``core_rst_n``,
       ``config_error[0]``, ``config_error[1]``, in that order)
     - 5
     - M4
     - y 137.5 to 137.9
   * - west
     - ingest (``frame_pulse``, ``ingest_valid``, ``ingest_config``,
       ``ingest_data[255:0]``)
     - 259
     - M4
     - y 93.7 to 130.9
   * - west
     - weight in, ``weight_in_data[255:0]`` and ``weight_in_valid``
     - 257
     - M4
     - y 190.5 to 215.1
   * - west
     - weight in, ``weight_in_data[511:256]``
     - 256
     - M4
     - y 60.3 to 84.8
   * - west
     - test (``scan_mode``, ``scan_enable``, ``scan_in[19:0]``,
       ``scan_out[19:0]``)
     - 42
     - M4
     - y 161.1 to 165.1
   * - east
     - beamformer output (``beam_data[255:0]``, ``beam_error[4:0]``,
       ``beam_valid``, ``beam_sof``, ``beam_eof``)
     - 264
     - M4
     - y 99.7 to 124.9
   * - east
     - weight out, ``weight_out_data[255:0]`` and ``weight_out_valid``
     - 257
     - M4
     - y 190.5 to 215.1
   * - east
     - weight out, ``weight_out_data[511:256]``
     - 256
     - M4
     - y 60.3 to 84.8
   * - north
     - port 0 lanes (``p0_*``)
     - 134
     - M5
     - x 5.1 to 178.2
   * - north
     - port 1 lanes (``p1_*``)
     - 134
     - M5
     - x 233.8 to 406.9
   * - south
     - port 2 lanes (``p2_*``)
     - 134
     - M5
     - x 5.1 to 178.2
   * - south
     - port 3 lanes (``p3_*``)
     - 134
     - M5
     - x 233.8 to 406.9

Each port's 134 pins lie in the same order on its edge, with x measured in
the port's own span:

.. list-table::
   :header-rows: 1

   * - pins of port k
     - x in ports 0 and 2 (um)
     - x in ports 1 and 3 (um)
   * - ``p{k}_rx0_data[31:0]``
     - 5.1 to 56.1
     - 233.8 to 284.8
   * - ``p{k}_rx0_rst_n``
     - 90.5
     - 319.3
   * - ``p{k}_rx1_data[31:0]``
     - 109.4 to 172.9
     - 338.1 to 401.6
   * - ``p{k}_rx0_clk``, ``p{k}_rx1_clk``
     - 131.3, 132.1
     - 360.1, 360.8
   * - ``p{k}_rx1_rst_n``
     - 137.4
     - 366.1
   * - ``p{k}_tx_clk``
     - 141.2
     - 370.0
   * - ``p{k}_tx0_data[31:0]``, ``p{k}_tx1_data[31:0]``
     - 144.9 to 178.2
     - 373.6 to 406.9
   * - ``p{k}_tx_rst_n``
     - 163.6
     - 392.3

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - mode
     - clocks
   * - ``core_clk``
     - west, y 137.6
     - 1.0 ns
     - func
     - the top and the core side of every partition
   * - ``p{k}_tx_clk``
     - north (k = 0, 1), south (k = 2, 3)
     - 1.0 ns
     - func
     - TX lane side of partition k
   * - ``p{k}_rx{l}_clk``
     - as its port
     - 1.0 ns
     - func
     - RX lane l of partition k
   * - ``scan_clk``
     - west, y 137.5
     - 10 ns
     - shift
     - every register, through the ``core_clk`` trunk

``core_clk`` and ``scan_clk`` enter at the test clock mux beside the west
pins, and a trunk carries the selected clock to six regional gates at the
die centre and to two taps for the registers beside the west and east pins
(doc/trunk.rst).
Each lane clock drives its partition's lane tree straight from its pin.

The block's registers see each clock at the insertion below, measured on
release 1.3 by ``make handoff-eco`` (``reports/clocks_func_*.rpt`` and, for
``scan_clk``, ``reports/clocks_shift_*.rpt``, under ``build/handoff_eco``).
The partitions' registers are counted through each partition pin and the tree
of its view.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - the top's 8,868
     - 433.9 to 514.7
     - 328.9 to 393.6
     - 261.9 to 343.2
   * - ``core_clk``
     - the partitions' core side
     - 442.3 to 488.9
     - 342.0 to 384.7
     - 287.3 to 332.0
   * - ``p{k}_tx_clk``
     - TX lane side
     - 120.0 to 140.3
     - 91.9 to 106.1
     - 76.8 to 87.8
   * - ``p{k}_rx0_clk``
     - RX lane 0
     - 155.0 to 185.0
     - 119.1 to 141.3
     - 100.0 to 118.0
   * - ``p{k}_rx1_clk``
     - RX lane 1
     - 139.8 to 171.9
     - 107.6 to 131.5
     - 90.6 to 110.0
   * - ``scan_clk`` (shift)
     - the top's 8,868
     - 450.5 to 531.2
     - 340.7 to 405.3
     - 270.7 to 352.1

The ``core_clk`` skew across the top and the partitions is 80.8 ps at SS,
64.7 ps at TT and 81.4 ps at FF, inside the specification's 100 ps (r9: 77.1,
64.9 and 86.0 ps).
Sign-off places the 1,558 port registers of ``core_clk`` within 42.8 ps of
the mean arrival at SS, 30.0 ps at TT and 37.2 ps at FF (limit 50 ps; r9:
39.0, 30.7 and 37.5 ps).
Each lane tree has 10.4 to 21.1 ps of skew at SS (runs/ct_port/handoff.rst).
The lane clocks reach the partition pins 6 to 19 ps after the block's pins.

The chip's tree should deliver each clock pin earlier than its own registers
by the latency below, the mean arrival at the block's registers, so that the
block's registers switch with the chip's registers that talk to them.
The ``core_clk`` and ``scan_clk`` figures are the means over the top's
registers in release 1.3, the same means that sign-off counts the port
budgets from (r9: 469.3, 359.6 and 299.4 ps for ``core_clk``).
The lane figures are the means of the partition's lane registers from its own
pins plus the top's wire to the partition pin, which is the same in r9 as in
r6, and which the ECO did not touch.

.. list-table::
   :header-rows: 1

   * - clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 468.1
     - 358.9
     - 299.0
   * - ``scan_clk``
     - 484.6
     - 370.6
     - 307.9
   * - ``p{k}_tx_clk``
     - 137.1
     - 103.8
     - 86.1
   * - ``p{k}_rx0_clk``
     - 192.9
     - 144.8
     - 118.6
   * - ``p{k}_rx1_clk``
     - 167.7
     - 127.4
     - 105.5

The clock domains meet at these crossings, each of which has a bound of one
period (``set_max_delay -ignore_clock_latency``) and no hold check.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - ``core_clk`` to ``tx_clk`` in each partition
     - eight-entry dual-clock FIFO of 65 bits, Gray pointers through
       ``ct_sync2`` each way
   * - ``rx{l}_clk`` to ``core_clk`` in each partition
     - elastic buffer of 32 entries, Gray write pointer through ``ct_sync2``
   * - ``core_rst_n`` into each lane domain, each lane reset into ``core_clk``
     - ``ct_reset_sync`` (two flip-flops) in the receiving domain
   * - lane resets to the scheduler
     - ``ct_sync2`` into ``core_clk``, which holds the port's slots while any of
       its lanes is in reset

Port budgets
------------

Budgets of the ``core_clk`` ports count from the mean clock arrival at the
block's registers, not from the clock pin.
The SDC names one register whose clock arrival is closest to that mean at each
corner (``-reference_pin``), so a chip that times the block with its SDC
counts these delays from the same point.
The lane ports are timed at the pin, against their clock's edge at the block's
clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
     - counted from
   * - ``ingest_*``, ``frame_pulse``
     - ``core_clk``
     - 450 / 0
     -
     - mean arrival
   * - ``weight_in_*``
     - ``core_clk``
     - 500 / 0
     -
     - mean arrival
   * - ``weight_out_*``
     - ``core_clk``
     -
     - 450 / 0
     - mean arrival
   * - ``beam_*``
     - ``core_clk``
     -
     - 500 / 0
     - mean arrival
   * - ``config_error[1:0]``
     - ``core_clk``
     -
     - 500 / 0
     - mean arrival
   * - ``p{k}_rx{l}_data``
     - ``p{k}_rx{l}_clk``
     - 400 / 0
     -
     - pin
   * - ``p{k}_tx0_data``, ``p{k}_tx1_data``
     - ``p{k}_tx_clk``
     -
     - 400 / 0
     - pin
   * - ``scan_in``, ``scan_out`` of chains 0 to 4, 8, 12, 16 (func)
     - ``core_clk``
     - 500 / 0
     - 500 / 0
     - mean arrival
   * - ``scan_in``, ``scan_out`` of the lane chains (func)
     - the chain's lane clock
     - 500 / 0
     - 100 / 0
     - mean arrival
   * - every data port (shift)
     - ``scan_clk``
     - 3000 / 0
     - 3000 / 0
     - mean arrival
   * - ``core_rst_n``, ``p*_tx_rst_n``, ``p*_rx*_rst_n``
     - none
     - at most 1000 ps from the pin to every synchronizer
     -
     - pin

Every input is driven by a BUFx4 (L) and every output loads 4 fF in the
block's SDC.
The registers behind the west and east ``core_clk`` ports are clocked from
their own trunk taps, close to the mean arrival (439.1 to 473.0 ps at SS
against a mean of 468.1 ps in release 1.3; the same taps against 469.3 ps in
r9).
The weight bus takes three cycles from the neighbour's launch to the
beamformer's capture, through the two stages that sit within 30 um of the west
and east pins.

Resets
------

Every reset is active low, asserted asynchronously and released through a
two-flop synchronizer in its own clock domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - a reset of this domain alone
   * - ``core_rst_n``
     - 16 cycles of every clock (16 ns)
     - the top and the core side of every partition, every configuration
       register and the frame count
     - the TX lanes send zero beats until their ports are enabled again, the
       RX lanes keep their lock, and both crossing FIFOs of every port are
       emptied
   * - ``p{k}_tx_rst_n``
     - 16 cycles of every clock
     - the TX lane side of port k
     - its lanes send zero beats and its TX crossing FIFO is emptied; the framer
       runs on and flags the lost words in the next sync slot
   * - ``p{k}_rx{l}_rst_n``
     - 16 cycles of every clock
     - RX lane l of port k
     - the lane loses its lock and its elastic buffer is emptied; the port is
       aligned again once the lane locks and a frame is released

The specification sets no order of release.
Every crossing FIFO is held empty while the reset of either side is active, so
the resets can be released in any order.
While the logic behind a port is in reset, that port accepts nothing, and the
first cycle after a synchronized release may carry traffic.
In the shift mode ``scan_mode`` holds every synchronized reset released.

Power
-----

The block has one supply pair, VDD at 0.7 V and VSS.
The partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
the M6 straps.
The top's grid (``flow/skara_ct/pdn.tcl``, doc/plan.rst "Power grid") is the
same over the whole die:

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
     - standard-cell zones, and over each SRAM, where it taps the M4 supply
       stripes
   * - M6
     - 0.288
     - 4.32
     - standard-cell zones and over each SRAM
   * - M7
     - 0.544
     - 10.8
     - the whole die, landing on the partitions' M6 pins
   * - M8, M9
     - 1.6
     - 8.0
     - the whole die

The M8 and M9 mesh stands in for the chip's grid.
The block expects to be fed from above at pad-sized areas of 16 um on a pitch
of 50 um for each supply, with the VDD and VSS areas offset by half a pitch,
and each area feeds every M9 strap of its supply that lies under it
(``flow/skara_ct/feeds.tcl``, ``signoff/skara_ct.power.toml``).
Sign-off's drop analysis feeds the top at exactly those points, 812 of VDD and
600 of VSS on the M9 straps of r9.

The specification's static drop of 3% per rail is shared between the levels,
since their drops add: 2.5% (17.5 mV) in the top and 0.5% (3.5 mV) in each
partition.
Both levels are inside their shares.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ct_port``
     - ``skara_ct`` (release 1.3)
   * - static drop, VDD
     - 0.18%
     - 1.15% (8.07 mV), inside ``u_port3`` at (320.0, 32.6) um
   * - static drop, VSS
     - 0.18%
     - 1.58% (11.1 mV), inside ``u_port3`` at (320.0, 33.0) um
   * - power at TT on the workload run
     - 13.62 mW
     - 171.2 mW (r9: 170.9 mW, of which 129.7 mW in the SRAMs and
       partitions)

The partition's figures are from its latest whole sign-off run, and the top's
from the ECO's whole sign-off run, which counts each partition at the
partition's own 13.62 mW; the drop equals r9's to the figures given.
The SRAM power is the abstract model's, so the power and the drop are
estimates.

Test
----

The block has 20 scan chains, all shifted on ``scan_clk`` while ``scan_mode``
and ``scan_enable`` are 1.
Chains 0 to 3 are the top's, and chains 4 + 4k to 7 + 4k belong to partition
``u_port{k}`` (core, TX, RX lane 0, RX lane 1).
The chains of r9, as stitched in its database (the same as in r5 and r6, and
in release 1.3, whose ECO left every scan connection as released):

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops each
     - inverting
   * - 0, 1 (top)
     - 2,217
     - yes
   * - 2, 3 (top)
     - 2,216
     - no
   * - 4, 8, 12, 16 (partition core)
     - 6,985
     - yes
   * - 5, 9, 13, 17 (partition TX)
     - 151
     - yes
   * - 6, 7, 10, 11, 14, 15, 18, 19 (partition RX lanes)
     - 1,155
     - yes

The partitions' core chains set the shift time: a pattern takes 6,985 shift
cycles, 69.85 us at the 100 MHz ``scan_clk``, against the 2,217 cycles that the
top's own chains would need.
Only more chains in the partition would shorten its core chains, and the
partition has not been rebuilt since it was signed off, so the chains are not
balanced.

``scan_mode`` is static and selects ``scan_clk`` at the test clock mux
(``u_clock_reset/u_entry_mux``) and in each partition's lane clock muxes.
``scan_enable`` is timed in shift as a data input on ``scan_clk`` with 3.0 ns
of the 10 ns period outside, counted from the mean arrival.
It also drives the test enable of every clock gate, so every region clocks
while it is high.
In function ``scan_enable`` must be held low.

Note that OpenSTA passes no clock edge through an ASAP7 clock gate whose test
enable is held at 1, because of the condition on the gate's clock arc in the
kit's Liberty.
With sign-off's shift constraints (``scan_enable`` at 1 by case analysis) and
the kit's files, only the ungated registers would be clocked: 1,719 of the
partition's 9,458 and 1,974 of the top's 8,868.
The hand-off reports read a run-time copy of the kit's sequential Liberty
files without that condition (``flow/handoff/icg_liberty.tcl``), as sign-off
reads them, so that every register is clocked in shift.
A chip that times shift with the handed-off ``<level>_shift.sdc`` in OpenSTA
must take the condition out in the same way, or leave ``scan_enable`` free.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - on
     - result
   * - ``signoff run signoff/ct_port.toml`` (whole, and ``--release``)
     - the partition's third routed run
     - SIGNOFF PASS (27 checks); at the release SIGNOFF PASS (28 checks)
   * - ``signoff run signoff/skara_ct.toml --record`` (whole)
     - r9's final layout
     - SIGNOFF PASS (29 checks), with nothing pending
   * - ``signoff run signoff/skara_ct.toml --release``
     - r9's final layout
     - SIGNOFF PASS (30 checks)
   * - ``signoff run signoff/skara_ct_eco.toml --record`` (whole)
     - the ECO's final layout (release 1.3)
     - SIGNOFF PASS (30 checks), with nothing pending
   * - ``signoff run signoff/skara_ct_eco.toml --release``
     - the ECO's final layout
     - SIGNOFF PASS (31 checks)
   * - ``make checks-eco``
     - the ECO's final layout with the partition
     - clocks, flat timing (func and shift, SS and FF), scan shift through
       all 20 chains and cells pass
   * - ``make handoff-eco``
     - the partition's third routed run and the ECO's final layout
     - every view and report of both levels written under
       ``build/handoff_eco``
   * - ``make handoff``
     - the partition's third routed run and r9's final layout
     - every view and report of both levels written
       (runs/ct_port/handoff.rst, runs/skara_ct/handoff.rst)
   * - ``make check-clocks-skara_ct``
     - r9
     - passes in both modes
   * - ``make check-flat-timing``
     - r9 with the partition, sign-off's netlists and parasitics
     - passes in func and shift at SS and FF, every load annotated
   * - ``make check-scan-shift-skara_ct``
     - r9
     - all 20 chains shift through
   * - ``make check-cells``
     - r9 and the partition
     - passes: 122,335 logic cells at all levels, 2.9% under the
       specification's 126,000

The sign-off run, the checks and ``make handoff`` of r9 are steps of one
``make signoff``.
Its partition, and its top up to the routed database, come from the
clean-checkout run r8 (runs/skara_ct/clean_r8.rst), whose ``make signoff``
rebuilt the partition exactly.
The repair round, the finish stage and everything after it are r9's
(runs/skara_ct/clean_r9.rst).

The ECO's runs are steps of its own (runs/skara_ct/eco1.rst), on a rebuild
of release 1.2 from a clean checkout, whose partition sign-off wrote the
partition's recorded figures again.

Not run: a chip-level reading of the views.

Open items
----------

- The ``core_clk`` skew is 81.4 ps at FF and 80.8 ps at SS in release 1.3,
  18.6 ps inside the limit at FF (r9: 86.0 and 77.1 ps; 99.1 ps at SS in
  r6).
  It rests on the repair round's tree balance, which removed delay buffers
  from the routed layout's late subtree (runs/skara_ct/clean_r9.rst).
- The SRAM clock pins lead the registers that launch into them by -12.1 to
  32.0 ps at FF in release 1.3 (r9: -12.2 to 31.9 ps), short of the planned 45 ps, and the SRAM inputs' hold is met
  by repair (doc/trunk.rst).
  The figures are estimates, as the SRAM model is typical-only.
- The top's timing models carry no lane tree latency on the lane clock pins
  (see "Views").
- The behaviour items that the README lists under its known weaknesses.
  Configuration words before the first ``frame_pulse`` and the receive
  window are now stated in doc/interface.rst as the RTL behaves (words are
  taken as at any other time; a first beat is released from 8 to
  ``ELASTIC_DEPTH`` - 3 cycles at every phase), each checked by a bench run.
