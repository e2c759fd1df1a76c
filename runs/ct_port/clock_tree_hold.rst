ct_port hold repair after the clock tree
========================================

With the SLVT tree the clock tree stage still stopped in hold repair::

  [INFO RSZ-0046] Found 6999 endpoints with hold violations.
         70 |       0 |     138 |            0 |    +0.2% | -131.815 | -13893.300 | u_rx0_lane.lane_q[28]$_DFF_P_/D
  [ERROR RSZ-0060] Max buffer count reached.

Of the 6,999 endpoints within the 10 ps margin, 4,156 were scan inputs in the
TX word FIFO.
The chains had been ordered by location alone, so consecutive flops of a chain
belonged to different entries of the FIFO, each behind its own clock gate, and
every link saw the skew between two gated trees.
The repair spent its buffers on those links and never reached the RX lane
inputs, which need about 170 ps each at the slow corner.
Without a margin the same database closed hold with 2,169 buffers.

The chains are now stitched group by group: the flops behind one clock gate,
or on the ungated root, follow each other in a serpentine of 4 um strips, and
the groups follow in a serpentine of their centres.
A link crosses between gated trees only where a group ends.
The scan wiring grew from 8.3 mm to 26 mm on the core chain, which global
routing carried with no overflow.

Shift mode is repaired in a second session after the clock tree stage, since
the flow times one mode per session.
Its paths between the core and lane trees are the only ones that function mode
does not time on one clock.

.. list-table::
   :header-rows: 1

   * - figure
     - location order, 10 ps margin
     - clock-net order, 5 ps margin
   * - endpoints failing hold before repair
     - 6,999
     - 458
   * - hold buffers, function
     - 5,555, stopped
     - 1,834
   * - hold buffers, shift
     - not run
     - 91
   * - setup WNS after the tree (ps)
     - not read
     - +91.7
   * - hold WNS at FF after the tree (ps)
     - -131.8
     - +3.1 (function), +5.0 (shift)
   * - setup WNS at global route (ps)
     - not run
     - +64.7, no overflow
