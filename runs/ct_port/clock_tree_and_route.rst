ct_port clock tree and global route
===================================

The partition was taken from placement through scan stitching, the clock tree,
repair in both corners, a hold pass in the shift mode and global routing, with
the flow as committed in 9c9d6e4.
Figures are read by ``flow/common/report_stage.tcl`` with parasitics estimated
from placement (clock tree) or from the global route.

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree
     - after global route
   * - func setup WNS, slow (ps)
     - +91.7
     - +64.7
   * - func hold WNS, fast (ps)
     - +3.1
     - +2.1
   * - shift setup WNS, slow (ps)
     - +979.5
     - +978.8
   * - shift hold WNS, fast (ps)
     - +5.0
     - +3.0
   * - TNS, every mode and corner
     - 0
     - 0
   * - overflow
     - not run
     - 0 (31.3% of the capacity used, 254,932 um of wire)

The global router needed its extra iterations to remove overflow, and ended
with none::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          1075088        336481           31.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 254932 um

The scan chains are stitched by location into four chains, one per clock
domain, of 6,961 (core), 151 (TX), 1,155 and 1,155 (RX lanes) flops; the
twelve reset synchronizer stages stay out of them.
On the database after the tree, ``scripts/check_clocks.tcl`` read core_clk
insertion of 174 to 194 ps at SS with 19.8 ps of skew, the TX tree at 126 to
137 ps with 10.8 ps of skew and the RX trees with under 15 ps of skew, and
``scripts/check_cells.tcl`` read 28,660 cells.

Not finished: the first detailed route of this flow wrote a GDS, but it was
rerun on a new tree, and the rerun was still in its first iteration (5,284
violations at 90% of the first pass, after 51 minutes on six threads) when
the work stopped.
No DRC count, antenna result or sign-off run exists for the routed partition.
The hold margin at FF (+2.1 ps) is below the 4 to 6 ps that flat timing is
known to cost, so the hold margin needs raising before the final run.
