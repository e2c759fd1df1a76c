ct_port rebuild (release 1.4)
=============================

Release 1.2's partition carried two faults that only a new layout removes.
Synthesis kept the four CRC instances (``port_crc32`` in ``u_tx_framer`` and
``u_rx_deframer``) as modules of their own, so their constant inputs (the zero
seed of each data term and the unused bits of the beats) reached them through
tie cells, and 596 TIELO and 18 TIEHI cells fed 576 XOR and XNOR gates.
The scan chains followed the clock domains, so the core chain held 6,985 flops
against 151, 1,155 and 1,155 in the lane chains, and a pattern took 7,113 cycles
of the scan check.
The rebuild runs beside the frozen release flow (``rebuild/``, FLOW_VARIANT
``rebuild`` of the partition's work folder, ``make rebuild``).

Synthesis
---------

``rebuild/ct_port/synth.tcl`` is the release's script with the modules named in
``SYNTH_UNGROUP_MODULES`` (``port_crc32``) taken out of the kept hierarchy
before ``synth -flatten``, so they merge into the framer and deframer.
The CRC module holds no register, so every register keeps its name and the
release's 9,446 scan flops, 12 reset synchronizer stages and 99 clock gates are
unchanged.

.. list-table::
   :header-rows: 1

   * - synthesis report
     - release 1.2
     - rebuild
   * - cells
     - 24,294
     - 23,264
   * - cell area
     - 4,419.2 um2
     - 4,241.6 um2
   * - loads of tie nets in ``u_tx_framer`` / ``u_rx_deframer``
     - 97 / 98
     - 1 / 2 (the test enable of clock gates, moved onto ``scan_enable`` by
       the scan swap)

The tie cells that remain serve the 18 TIEHI loads of the six reset
synchronizers at the partition's top (D of each first stage, and SETN of
both stages, whose set is unused); the four TIELO loads on ``scan_out`` are
replaced by the chains.

Scan
----

``rebuild/ct_port/scan_stitch.tcl`` shares the 9,446 flops over the four chains
(doc/plan.rst, Scan chains): 2,362, 2,362, 2,362 and 2,360 flops, with a
lockup latch (``DLLx1``) at each of the six changes of clock tree.
The first stitching hung each latch on the clock net of the flop before it,
four of them behind a clock gate; the review (doc/design_review.rst, P3) found
that the gate's falling-edge arc is conditioned on its test enable, so the
latches now hang on the ungated root of that flop's tree::

    1 75 scan_lockup_1_1 tx_clock tx core u_tx_cdc/tx0_data\[8\]$_SDFF_PP0_
    1 2286 scan_lockup_1_2 core_clk core tx u_rx_deframer/held_gen\[1\].held\[43\]$_DFF_P_
    2 577 scan_lockup_2_1 rx0_clock rx0 core u_rx0_elastic/entry_gen\[14\].stored\[16\]$_DFF_P_
    2 1784 scan_lockup_2_2 core_clk core rx0 u_tx_fifo/data_q\[248\]$_DFF_P_
    3 577 scan_lockup_3_1 rx1_clock rx1 core u_rx1_elastic/entry_gen\[22\].stored\[5\]$_DFF_P_
    3 1782 scan_lockup_3_2 core_clk core rx1 u_tx_cdc/entry_gen\[4\].beat\[28\]$_DFF_P_

The tree stage takes the latches as sinks: 1,431 sinks on the core root's
register net against the release's 1,428, and 90 on ``tx_clock_regs``
against 89.
On the stitched placement, sign-off's ``structure`` (6 latches listed),
``equiv`` and ``crossings`` (2,659 crossings, as in the release, none through
a scan input or a latch) pass.
The floorplan check, now with the chain rules, passes on it and refuses a
copy with ``scan_lockup_1_1`` clocked from ``core_clk``
(``tests/cases/lockup_wrong_tree``); with the same rules it fails release
1.2's placement on balance (6,985, 151, 1,155 and 1,155 flops against a mean
of 2,361.5).

First layout: the outline followed the cells
--------------------------------------------

The first rebuild took the release's ``flow/ct_port/outline.tcl``, which sets
the height from the cell area at the planned utilization.
With 177 um2 less logic it gave a die of 176.04 x 49.68 um, two rows lower
than the released 176.04 x 51.84 um, and its pins followed the edge.
That layout routed clean (16,372 violations in the first pass, none after
seven, 2 h 15 min on six threads), and its logic shrank as planned (cells by
class against release 1.2's final netlist, ``scripts/cell_classes.py``)::

    class                      before    after   change
    tie cells                     614       18     -596
    XOR and XNOR                 2739     1660    -1079
    latches                         0        6       +6
    inverters                    2766     2665     -101
    other logic                  8408     8439      +31
    all cells                   31915    30171    -1744

The difference in the views' LEF showed the lower outline before the top was
re-timed against it, and the layout was set aside.
The rebuild now sets release 1.2's outline in its own floorplan script
(``rebuild/ct_port/outline.tcl``, core 174.96 x 50.76 um), and ran again from
the floorplan on 12 threads.

Second layout: the released outline
-----------------------------------

The second rebuild keeps synthesis and runs from the floorplan on 12 threads
inside the released die (176.04 x 51.84 um), at 55.9% utilization at the
floorplan and 56.2% after global placement, against the 58% that sized the
outline.
The floorplan and cell checks take 56% as the rebuild's planned figure.
Its stitching gives the same chain lengths and latch positions as the first.
The stages before detailed routing, against release 1.2's third run:

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2
     - second rebuild
   * - repair after global placement
     - 405 buffers in 247 nets
     - 403 buffers in 255 nets
   * - core tree's mean in shift at the tree stage (SS)
     - 185.6 ps
     - 185.5 ps
   * - hold buffers after the tree, function and shift
     - 3,957 and 170
     - 4,057 and 90
   * - repair after global routing, slew and hold buffers
     - 300 and 193
     - 337 and 206
   * - placed cells before detailed routing
     - 31,915
     - 30,223

Its detailed route converged in nine passes (15,389 violations after the
first, none after the last) in 1 h 38 min, and the views' LEF equals release
1.2's apart from its header.
``signoff run signoff/ct_port_rebuild.toml --record`` gives SIGNOFF PASS (28
checks, goals 8 of 8), and ``--release`` SIGNOFF PASS (29 checks), each in an
output folder of its own.
``make checks-rebuild`` passes: the clock check with the core window, and
scan shift through the four chains (2,490 cycles of the check, limit 2,600).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (third run)
     - rebuild
   * - logic cells (sign-off)
     - 22,900
     - 21,778 (target 21,900)
   * - cell area
     - 5,916.8 um2
     - 5,718.8 um2
   * - power at TT, workload
     - 13.62 mW
     - 13.27 mW
   * - setup, SS, func / hold, FF, func and shift
     - +121.8 ps / +10.5 ps
     - +122.7 ps / +8.9 ps
   * - core_clk insertion, SS (own check)
     - 167.5 to 194.1 ps
     - 167.7 to 199.0 ps (within 10 ps)
   * - core_clk insertion, FF (own check)
     - 107.2 to 132.7 ps
     - 107.3 to 134.9 ps
   * - tx, rx0, rx1 insertion at SS / skew
     - 125.3 to 179.9 ps / 10.4 to 21.1 ps
     - 123.8 to 178.2 ps / 10.8 to 14.9 ps
   * - port registers from the mean, clock slew at TT
     - 40.4 ps, 31.8 ps
     - 36.2 ps, 47.3 ps
   * - static IR drop
     - 0.18%
     - 0.19%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - longest chain, shift cycles of the check
     - 6,985, 7,113
     - 2,362, 2,490

Cells by class of the final netlists (``scripts/cell_classes.py``)::

    class                      before    after   change
    tie cells                     614       18     -596
    XOR and XNOR                 2739     1660    -1079
    latches                         0        6       +6
    buffers                      7831     7847      +16
    inverters                    2766     2690      -76
    other logic                  8408     8445      +37
    all cells                   31915    30223    -1692

The hold margin inside the partition is 1.6 ps smaller than the release's,
and its latest core register 4.9 ps later at SS, both inside their limits;
the top's re-timing against these views has not run yet.

CI on a clean clone of e122531 (``bash .ci/run``, with an empty HOME, at
the lowest priority beside this route) passed in 31 min 25 s: the bench at
both levels, ``make ci-place-rebuild`` (the same stitching as this layout,
the floorplan check with the chain rules, and both refused cases), and the
top's early run on CI's views.
