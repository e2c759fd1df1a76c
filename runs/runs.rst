Runs
====

Each row is one run that reached a stage and decided something.
Slacks are at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner for hold, with the 5% derate and the 30 ps and 8 ps uncertainties, in
picoseconds.
Before the clock tree the clocks are ideal and the parasitics are estimated
from placement.
Area counts standard cells, taps and macros.
The top's clock-tree and routing runs are listed in `skara_ct/runs.rst
<skara_ct/runs.rst>`_, and the partition's runs after placement under
``ct_port/``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - `ct_port placement, first synthesis <place_ct_port.rst>`_
     - before 75c09e3
     - ct_port
     - placement
     - -101
     - not read
     - not run
     - not run
     - not run
     - not read
   * - `ct_port placement <place_ct_port.rst>`_
     - 75c09e3
     - ct_port
     - placement
     - +110.2
     - 0
     - not run
     - not run
     - not run
     - 5,173
   * - `skara_ct placement <place_skara_ct.rst>`_
     - 223fcea
     - skara_ct
     - placement
     - +220.9
     - 0
     - -46 (before CTS)
     - not run
     - not run
     - 57,612
   * - `ct_port clock tree and global route <ct_port/clock_tree_and_route.rst>`_
     - 9c9d6e4
     - ct_port
     - global route (detailed route not finished)
     - +64.7
     - 0
     - +2.1
     - 0
     - not run
     - not read
   * - `ct_port first routed run <ct_port/route_r1.rst>`_
     - 5723233
     - ct_port
     - GDS and whole sign-off
     - +108.2
     - 0
     - +5.5
     - 0
     - 0
     - 5,646
   * - `ct_port second routed run <ct_port/route_r2.rst>`_
     - 813fec9
     - ct_port
     - GDS and whole sign-off (fails max slew at FF)
     - +131.4
     - 0
     - +9.9
     - 0
     - 0
     - 5,818
   * - `skara_ct tree on the fixed RTL <skara_ct/tree_r3.rst>`_
     - e23bd48
     - skara_ct
     - clock tree
     - +50.2
     - 0
     - +14.2
     - not run
     - not run
     - 58,530
   * - `skara_ct global route <skara_ct/tree_r3.rst>`_
     - d4d2ee8
     - skara_ct
     - global route (detailed route not finished)
     - -247.6
     - -1,411.3
     - -87.0
     - 0
     - not run
     - 58,530
   * - `ct_port third routed run <ct_port/route_r3.rst>`_
     - ba9da71
     - ct_port
     - GDS and whole sign-off, SIGNOFF PASS
     - +121.8
     - 0
     - +10.5
     - 0
     - 0
     - 5,917
   * - `skara_ct first routed run <skara_ct/route_r4.rst>`_
     - d572831
     - skara_ct
     - GDS and whole sign-off (fails routing, drc, lvs, ir, slack, clocks, electrical)
     - -35.9
     - -373.6
     - -0.6
     - 0
     - 1,961 router violations after eight passes
     - 6,699 (sign-off's cell_area; 53.5% utilization)
   * - `skara_ct second routed run <skara_ct/route_r5.rst>`_
     - 0abee35
     - skara_ct
     - GDS and whole sign-off (fails electrical, clocks, gatesim; see the record)
     - +9.1
     - 0
     - +1.9
     - 0
     - 0 router violations after 10 passes
     - 113,260 die (6,424 sign-off's cell_area)
   * - `skara_ct third routed run <skara_ct/route_r6.rst>`_
     - fff2ed2
     - skara_ct
     - GDS and whole sign-off (fails slack: shift hold -0.006 ps on one endpoint)
     - +7.0
     - 0
     - +0.5
     - 0
     - 0 router violations after 16 passes, and after the repair round's 8
     - 113,260 die (6,593 sign-off's cell_area)
   * - `skara_ct third routed run, final <skara_ct/route_r6.rst>`_
     - 7f31165
     - skara_ct
     - GDS and whole sign-off: SIGNOFF PASS, 29 checks
     - +7.3
     - 0
     - +1.8 (shift +1.6)
     - 0
     - 0 router violations
     - 113,260 die (6,593 sign-off's cell_area)
