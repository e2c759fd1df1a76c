ct_port second routed run
=========================

The partition was rebuilt from synthesis with the RTL of commit 55a3152 (TX
word tags with a two-bit frame count) and the flow of commit 813fec9: pins
from the frozen pin plan, and hold repaired with 15 ps in hand in place of
10 after the first run read +5.5 ps at FF.
The views for the top were written from its final database, one corner a
session, and the whole ``signoff run`` was made with ``--record``.

The wider hold margin cost 1,698 more hold buffers in the tree stage (4,034
against 2,336) and 88 more in shift (113 against 25).
Detailed routing converged in seven passes, 16,992 violations in the first and
none in the last, in 97 minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (5723233)
     - this run (813fec9)
   * - setup slack, SS, func (ps)
     - +108.2
     - +131.4
   * - hold slack, FF, func and shift (ps)
     - +6.1, +5.5
     - +10.6, +9.9
   * - placed cells, utilization after routing
     - 29,229, 64.6%
     - 31,281, 65.9%
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.18%
     - 0.20%
   * - power at TT, workload
     - 12.9 mW
     - 13.2 mW
   * - line and branch coverage
     - 99.7%, 99.6%
     - 99.7%, 99.6%

The verdict was SIGNOFF FAIL, with 24 checks passed and two misses::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/FF: 23 pins over; worst u_tx_cdc/_2229_/A 0.3286 ns (at most 0.32)
    OPEN  mutants      1 of 2 items passed
        fail all: 73.333 % (at least 85), 22 of 30 caught

The 23 pins are the loads of one net, the read select of the TX crossing FIFO
(``u_tx_cdc/net3618``, 113 loads on one BUFx10), whose routed wire is longer
than the placement estimate that the slew repair used.
It is listed in ``signoff/pending`` and is the subject of an ECO on the routed
database.
The mutant survivors and their causes are listed there too.

The project's own checks on this layout passed: ``make check-clocks-ct_port``
in both modes with extracted parasitics (core_clk 166.7 to 197.3 ps at SS, skew
30.6 ps; tx_clk 126.6 to 137.7 ps; rx0_clk and rx1_clk 146.7 to 181.1 ps, skew
at most 21.8 ps), and ``make check-scan-shift-ct_port`` through its four
chains (6,985, 151, 1,155 and 1,155 flops, 7,113 shift cycles)::

    scan_shift: chain 0 shifts through 6985 flops, inverted, as stitched
    scan_shift PASS
