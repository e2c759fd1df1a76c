ct_port clock tree, stock settings
==================================

The first clock tree of the placed partition was built by the flow's tree
builder with its own buffer choice and LVT cells, with the lane clock muxes
left on ``core_clk`` and the lane trees delayed to the core tree's latency for
shift.
The clock tree stage stopped in its hold repair::

  post cts: tx tree 161.8 ps, 6 delay buffers, now 304.3 ps against core_clk 291.3 ps
  [INFO RSZ-0046] Found 13135 endpoints with hold violations.
      final |       0 |    5564 |            0 |    +7.1% | -220.213 | -13490.124 | u_rx1_lane.lane_q[31]$_DFF_P_/D
  [ERROR RSZ-0060] Max buffer count reached.

The core tree was 291 ps deep at the slow corner, against about 170 ps
planned.
Its clock path ran through seven BUFx24 stages of 30 to 40 ps each.
The ``core_clk`` pin sat at the west end of the core edge, so the port drove
25 fF of wire to the tree's root and took 54 ps with a 89 ps slew.
The 37 clock gates were fed by a tree of their own, three buffers deep, with
three more buffers behind each gate, and the ungated registers were delayed
to match.
Delaying the lane trees to the same depth then left the RX lane input
registers 220 ps short of hold, since their data arrives at the lane pin with
no minimum delay.

The tree now uses SLVT BUFx12f buffers, and the clock gates and lane muxes are
swapped to their SLVT twins before the tree is built.
``core_clk`` is placed at the middle of the core edge, where it is equally far
from the top's gate cluster in all four placements.
The lane muxes leave ``core_clk`` while the trees are built and are fed after
it from one buffer at the port.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - stock tree
     - SLVT tree, centred pin
   * - core_clk mean latency (ps)
     - 291
     - 185
   * - RX lane latency in shift (ps)
     - 282 (after 2 to 4 delay buffers)
     - 229 to 234 (no delay buffer)
   * - endpoints failing hold before repair
     - 13,135
     - 6,999 (with the 10 ps margin)
   * - result
     - RSZ-0060 at 5,564 buffers
     - RSZ-0060 at 5,555 buffers

The second run still stopped in hold repair, which `clock_tree_hold.rst
<clock_tree_hold.rst>`_ records.
SLVT cells are 4% of the partition's cells.
