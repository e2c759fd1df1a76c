skara_ct placement
==================

The top places at 1.0 GHz with the partition's abstract from its placement.
It holds 38,014 standard cells (8,844 flops, 7,024 buffers and 8,111
inverters) and 9,138 taps beside four partitions and ten SRAMs in a die of
409.5 x 274.9 um at 52.6%.

Two trial runs set the floorplan.
In the first, the weight bus repeaters landed over the SRAM array and 481 cells
could not be legalized.
The two 513-bit weight stages are now fenced near their pins and the bus runs
through the corridors between the array and the partitions, half in each.
In the second, routability-driven placement took a quarter of the tiles as
overflowed, because only M7 is free above the partitions, and its cell
inflation kept the placer from converging.
It is off, and congestion is judged at global route.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup WNS, slow (ps)
     - +220.9
     - +757.9
   * - setup TNS, slow (ps)
     - 0
     - 0
   * - hold WNS, fast, before the clock tree (ps)
     - -46 on 268 endpoints
     - not read

The worst setup paths are the reset synchronizer through its buffer tree to
the enable flop of ``gate_port1`` (7 cells), ``u_pair_port0`` command address
to the bank select (11 cells, +246 ps) and the scheduler's frame count to
``u_pair_port3`` word tag (10 cells, +247 ps).

The top holds about 2.1 times the planned 18,000 cells.
About 8,100 of them are the inverters that come with mapping every flop to
DFFHQN, and each memory pair is about 3,300 cells, most of it the per-word
valid and frame-tag state and the write queues.
Nothing was padded or trimmed.

Not checked at this stage: the clock tree, hold after repair, routing and IR
drop.
Synthesis merged the enable flops of ``u_gate_memory`` and ``u_gate_local``,
whose logic is the same, so five flops drive the six gates.
