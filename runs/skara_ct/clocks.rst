skara_ct clock figures
======================

Figures from ``make report-clocks-skara_ct CLOCK_STAGE=4_cts`` with placement
parasitics, on the run with balanced trees and clock net repair by the tree
builder, and in the last section on the current run with long clock wires
buffered.
The partitions' registers are counted through their ``core_clk`` pins and the
earliest and latest register of the partition view (145 to 180 ps at the slow
corner, 97 to 129 ps at the fast one), so the flat figures are estimates.
Lane insertion is the pin arrival plus the view's lane tree, and lane skew is
the view's spread.

Trunk
-----

.. list-table::
   :header-rows: 1

   * - pin
     - slow (ps)
     - fast (ps)
   * - ``u_gate_port0``
     - 148.2
     - 97.0
   * - ``u_gate_port1``
     - 149.0
     - 97.9
   * - ``u_gate_port2``
     - 148.5
     - 97.4
   * - ``u_gate_port3``
     - 149.0
     - 98.0
   * - ``u_gate_memory``
     - 148.9
     - 97.8
   * - ``u_gate_local``
     - 148.7
     - 97.6
   * - ungated driver
     - 147.9
     - 96.7
   * - spread
     - 1.2
     - 1.3

Leaves
------

.. list-table::
   :header-rows: 1

   * - figure
     - slow (ps)
     - fast (ps)
     - limit
   * - top registers
     - 438.6 to 520.7
     - 278.3 to 344.1
     -
   * - partition pins
     - 300.9 to 306.8
     - 194.2 to 197.6
     -
   * - partition registers through their pins
     - 445.9 to 487.1
     - 290.9 to 326.2
     -
   * - ``core_clk`` insertion, flat
     - 520.7
     - 344.1
     - 595 at SS
   * - ``core_clk`` skew, flat
     - 82.1
     - 65.8
     - 100 at SS
   * - SRAM clock pins
     - 423.1 to 451.8
     - 259.5 to 287.4
     -
   * - SRAM offset ahead of the memory registers' middle
     - 34.7 to 63.4
     - 16.1 to 44.0
     - 45 planned at FF
   * - ``p{k}_tx_clk`` insertion and skew
     - 139.6, 21.1
     - 87.9, 11.4
     - 350 and 80
   * - ``p{k}_rx0_clk`` insertion and skew
     - 178.3, 29.4
     - 114.6, 18.4
     - 350 and 80
   * - ``p{k}_rx1_clk`` insertion and skew
     - 171.4, 30.3
     - 108.8, 18.3
     - 350 and 80

The four partitions read the same lane figures, since their lane pins are
placed alike and mirrored.
The SRAM offset at the fast corner reaches the planned 45 ps on the earliest
SRAM only and falls to 16 ps on the latest.
The post clock tree script picks the tree net by its driver's arrival, and the
wire from there to the SRAM pin is not counted.
Hold at the SRAM inputs was closed by the hold repair.

Current run
-----------

Buffering the long clock wires met setup, but the balancing that followed
overshot on the memory tree.

.. list-table::
   :header-rows: 1

   * - figure
     - slow (ps)
     - fast (ps)
     - limit
   * - trunk at the cluster
     - 147.9 to 149.0
     - 96.7 to 98.0
     - 30 spread
   * - top registers
     - 460.5 to 596.3
     - 295.8 to 386.3
     -
   * - partition registers through their pins
     - 478.2 to 519.0
     - 310.1 to 345.1
     -
   * - ``core_clk`` insertion, flat
     - 596.3
     - 386.3
     - 595 at SS, missed by 1.3
   * - ``core_clk`` skew, flat
     - 135.8
     - 90.5
     - 100 at SS, missed
   * - SRAM offset ahead of the memory registers' middle
     - 7.9 to 68.6
     - -1.0 to 48.7
     - 45 planned at FF

The latest registers are memory registers, and one SRAM no longer leads its
registers at the fast corner.
This run is the next one to be worked on: the balancing should stop at the
latest register of a subtree rather than at its middle.
