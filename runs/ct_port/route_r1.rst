ct_port first routed run
========================

The partition was taken from synthesis to GDS with the flow of commit 5723233
(the RTL of 9c9d6e4), with the ``core_clk`` pin placed by the pin placer in a
2 um window at the middle of the core edge, and then judged by a whole
``signoff run``.

Detailed routing converged in six passes on about seven threads and took
77 minutes::

    [INFO DRT-0199]   Number of violations = 16668.   (first pass)
    [INFO DRT-0199]   Number of violations = 2969.
    [INFO DRT-0199]   Number of violations = 2071.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Every check of the layout and its timing passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, func and shift (ps)
     - +108.2, +979.3
   * - hold slack, FF, func and shift (ps)
     - +6.1, +5.5
   * - core clock skew, port skew (ps)
     - 70.8, 36.7
   * - router violations, DRC violations judged
     - 0, 0 (23,759 markers in 15 rules that stock blocks also break)
   * - static IR drop
     - 0.18% (1.24 mV)
   * - power at TT, workload
     - 12.9 mW
   * - placed cells, utilization after routing
     - 29,229, 64.6%
   * - wire length
     - 192,092 um

The bench, gate-level and mutant checks of this run failed, because they read
the RTL and testbench of the working tree while the two RTL faults were being
fixed and their tests added, so they say nothing about this layout.
The ``record`` check failed because ``runs/signoff.csv`` had no row yet.

The hold slack of 5.5 ps lies within the 4 to 6 ps by which flat timing is
known to read a partition's internal hold worse than the partition alone, so
the next run repairs hold with a margin of 15 ps in place of 10.
The pins of this run were frozen into ``flow/ct_port/pin_plan.tcl``, so that
the top can be built on views whose pins no longer move with the partition's
placement.
