skara_ct clock tree
===================

The top's ``core_clk`` tree is built in three steps around the stock tree
builder.
``flow/skara_ct/pre_cts.tcl`` places four BUFx12f trunk buffers along the
mid-channel from the entry mux to the gate cluster at the die centre, adds the
driver of the ungated branch beside the six regional gates, takes the ten SRAM
clock pins off the tree and lists for the tree builder the output nets of the
ungated driver and of all 15 clock gates.
``flow/skara_ct/post_cts.tcl`` then delays each subtree at its root until the
middles of all subtrees agree at the slow corner, counting each partition's
registers through its pin and the core tree latency of its Liberty view, hangs
each SRAM on a memory tree net ahead of the registers, and reads the
constraints again before timing repair.
Hold in shift is repaired in a second session.

All runs used the partition views written from ct_port's own databases into
the top's build folder, one corner a session with ``flow/common/abstract.tcl``
(noted per run).
Figures are at the slow corner for setup and the fast corner for hold, with
placement parasitics, 5% derate and the 30 ps and 8 ps uncertainties.

Runs
----

Partition view from placement
  The first tree used the view in ``build/ct_port/abstract`` from the
  partition's placement.
  Its ``core_clk`` pin carries 730 fF, because no tree stands behind it, and
  gives a clock tree latency of 0 to 322 ps.
  The top's port regions read 352 to 1,398 ps at the slow corner.
  The view was written again from the partition's clock tree database (pin
  10 fF, tree 148 to 177 ps), and later from its final database (9 fF, 145 to
  180 ps).

Unbalanced trees
  With the tree builder alone, the registers spread from 286 ps (the
  configuration gate's branch) to 505 ps (the partitions' registers).
  The tree builder balances each listed net alone, and below each port gate
  it builds one tree to the partition pin and another to the registers.
  Hold repair found 3,635 failing endpoints, worst -102 ps on the weight bus
  inputs, and stopped at the buffer limit::

      [INFO RSZ-0046] Found 3635 endpoints with hold violations.
      [INFO RSZ-0032] Inserted 9629 hold buffers.
      [ERROR RSZ-0060] Max buffer count reached.

  The post clock tree script now delays each subtree in front of its root
  buffer with BUFx2 chains.
  A subtree whose registers spread over 40 ps is split into the subtrees below
  it, so the partition pin, the receive gate and the word registers of a port
  region are balanced apart.
  Delaying a whole region at its gate was tried first and left the spread
  inside the regions (210 ps in the ungated branch).

Balanced trees without clock net repair
  The balanced tree put every register and partition register between 459
  and 544 ps at the slow corner (skew 85 ps) and hold repair closed with
  9,402 buffers.
  Setup then failed by 59 ps on 31 weight bus inputs.
  Their capture leaf ran 134 ps at the fast corner on one unbuffered branch
  wire, so the stage 1 registers sat late at the fast corner and early at the
  slow one, and the hold buffers on the inputs then took the setup margin.
  The tree builder's arguments had left out ``-repair_clock_nets``, which the
  stock flow passes.
  It is back, and inserted 9 buffers in 7 long clock nets.

Balanced trees with clock net repair
  The flag left the 97 ps branch wire in place, because the tree builder's
  wire limit lies above its length (RSZ-0065 names 151 um), and setup failed
  by 61 ps on the same inputs.
  Its global route is recorded in `global_route.rst <global_route.rst>`_.
  The post clock tree script now buffers every clock wire over 60 um before
  balancing (``CTS_MAX_WIRE_UM``), which inserted 54 buffers in 33 nets.

Long clock wires buffered
  This is the current run, with partition views from ct_port's final
  database.
  The weight bus inputs now pass with 10 cells, and setup and hold are met in
  both modes after the tree.
  The balancing overshot on the memory tree, though: the flat skew rose to
  136 ps and the insertion to 596 ps at the slow corner, against 82 and 521 ps
  in the run before (`clocks.rst <clocks.rst>`_).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - unbalanced
     - balanced
     - balanced, clock nets repaired
     - long wires buffered
   * - subtree delay buffers
     - 0
     - 252
     - 210
     - 442
   * - hold buffers in function
     - 9,629, stopped
     - 9,402
     - 8,399
     - 9,001
   * - setup WNS, slow, function (ps)
     - not read
     - -59.3 (31 endpoints)
     - -60.8 (28 endpoints)
     - +90.1
   * - setup TNS, slow, function (ps)
     - not read
     - -964.5
     - -667.6
     - 0
   * - hold WNS, fast, function and shift (ps)
     - -102 before repair
     - +9.9, +9.4
     - +14.6, +14.6
     - +12.2, +15.0
   * - standard cells
     - not read
     - 49,151
     - 48,655
     - 49,574
