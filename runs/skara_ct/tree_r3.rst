skara_ct clock tree on the fixed RTL
====================================

The top was synthesized and placed again with the RTL of commit 55a3152 and
the scan stitching of its own chains (four chains of 2,207 and 2,208 flops,
24,535 um of chain wire), on the partition views of the first routed
partition, whose pins the pin plan keeps.
The clock tree was then built three times on that placement, each time with
one cause of skew removed.
Figures are from ``flow/skara_ct/report_clocks.tcl`` with placement
parasitics, at SS unless marked.

SRAM clock buffers
  In the run before, the four SRAMs of two pairs hung on one net of the memory
  tree after the balancing, and its wire made every register below that net
  about 50 ps later than balanced (flat insertion 596.3 ps, skew 135.8 ps).
  Each SRAM now has a buffer of its own beside the tree net that it takes its
  clock from.
  On the earlier placement this alone brought the insertion to 529.4 ps.

Nets with registers and child buffers
  The post-tree script splits a subtree whose registers spread over 40 ps
  into the subtrees below it.
  A net that also clocked registers directly lost them in the split, so they
  were never delayed (five local registers at 386.7 ps).
  Such a net is now kept whole.

Core reset synchronizer
  With both fixes the tree read 448.8 to 557.6 ps, a skew of 108.8 ps.
  The two latest registers were the core reset synchronizer's stages, placed
  by the reset pin near the west entry and clustered into a far leaf of the
  ungated tree behind three wire-repair buffers.
  Moving registers to an earlier tree net after the tree was tried and made
  it worse (416.5 to 562.1 ps), because a register hung above the balance
  points is not delayed with the rest and a new wire repair appears behind
  it.
  The pre-tree script now places the synchronizer beside the ungated driver
  at the gate cluster.

.. list-table::
   :header-rows: 1

   * - figure
     - SRAM buffers and kept nets
     - synchronizer at the cluster
   * - top registers, SS (ps)
     - 448.8 to 557.6
     - 448.8 to 526.8
   * - flat core_clk insertion, SS and FF (ps)
     - 557.6, 360.6
     - 526.8, 343.2
   * - flat core_clk skew, SS and FF (ps)
     - 108.8, 78.8
     - 78.0, 61.4
   * - trunk arrivals at the gate cluster, SS (ps)
     - 147.4 to 148.6
     - 147.4 to 148.6
   * - SRAM offset ahead of the memory registers' middle, FF (ps)
     - 5.6 to 48.3
     - 5.8 to 48.6
   * - hold buffers in function
     - 6,712
     - 6,618
   * - setup and hold WNS after the tree, func (ps)
     - not read
     - +50.2 at SS, +14.2 at FF
   * - setup and hold WNS after the tree, shift (ps)
     - not read
     - +783.6 at SS, +14.2 at FF

Global route of the first of these trees
  The flow's global route cleared its overflow in 30 extra passes (27
  minutes), and the repair that follows it then found 2,815 hold endpoints,
  the worst at -264.9 ps on ``u_pair_local/chain_data[165]``, and did not
  move it in 90 rounds, so the run was stopped.
  A separate session routed the same database globally with three passes and
  read -115 ps of setup (the weight pipe's stage 1) and -36 ps of hold at FF,
  and -100 ps and -30 ps with the clock nets held to M5 to M7; on that path the
  hold was +8.8 ps.
  The repair at global route was therefore left out of the top's flow, which
  routes the tree stage's result as it stands; the misses that remain after
  routing are the next ECO's work.

Own checks on this database
  ``make check-clocks-skara_ct CLOCKS_STAGE=4_cts`` passed in both modes with
  placement parasitics (top registers only: 448.8 to 526.8 ps at SS, skew
  78.0 ps; gate arrivals 0.9 ps apart; every gate enable with over 450 ps of
  setup and 230 ps of hold slack).
  It also reads each SRAM's clock against the registers that launch into it:
  the SRAMs of ``u_pair_port1`` lead them by only -2.0 to +1.3 ps at FF
  against the planned 45 ps, and those of the other pairs by 15.6 to 38.3 ps,
  so hold at their inputs rests on hold buffers.
  ``make check-cells`` with this database and the partition's routed one
  failed on the total::

      all levels: 173482 standard cells (top and 4 x ct_port), target about 126000, +47482 (+37.7%)
      check_cells FAIL: 173482 cells are 37.7% over the target of 126000, more than 10%

  The top holds 48,358 cells against 18,000 planned (16,959 buffers, of them
  6,618 hold buffers, and 8,406 inverters), the partition 31,281 against
  27,000. SLVT is 3.0% of all cells.

Global route of the tree with the synchronizer at the cluster
  With the repair after global routing left out, the router ended its 30
  extra passes with 2 overflowed tiles (one on M2, one on M6) and stopped the
  stage (GRT-0116)::

      Total          9204834       2162437           23.49%             2 /  0 /  2
      [INFO GRT-0018] Total wirelength: 1361209 um
      [ERROR GRT-0116] Global routing finished with congestion.

  Allowing the router to end with congestion let the first route through, but
  the incremental route after power recovery, which the flow runs without that
  option, then stopped on the same two tiles, after 28 minutes.
  The next run lowers the layer adjustment from the platform's 0.25 to 0.22, as
  the router suggested (GRT-0704), and allows 50 extra passes.

  With 0.22 and up to 50 passes the global route cleared its overflow in
  11 minutes 51 seconds (1,271,755 um of wire), and detailed routing started::

      Total          9648785       2032818           21.07%             0 /  0 /  0
      [INFO GRT-0018] Total wirelength: 1271755 um

  ``flow/common/report_stage.tcl`` on that database, with global-route
  parasitics and the SDC of commit d7d3e8b, which the top's placement and tree
  had not yet seen:

  .. list-table::
     :header-rows: 1

     * - figure
       - func
       - shift
     * - setup WNS at SS, failing endpoints (ps)
       - -247.6, 11
       - +603.7, 0
     * - hold WNS at SS and at FF (ps)
       - -52.3, -87.0
       - -52.3, -87.0
     * - hold endpoints failing at FF, hold TNS at FF (ps)
       - 546, -10,171
       - 542, -10,089

  Ten of the eleven setup misses are the partitions' lane chain outputs, from
  a lane clock through the partition to the top's ``scan_out`` pins, which got
  their function budget only in d7d3e8b (worst ``u_port3`` RX1 to
  ``scan_out[19]``, -247.6 ps); the eleventh is one weight bus input at
  -2.3 ps.
  Hold at global route is the work of an ECO after detailed routing, since
  the repair at this stage is left out.
  Detailed routing was still in its first pass when the work stopped, so the
  top has no routed database, GDS or sign-off run yet.
