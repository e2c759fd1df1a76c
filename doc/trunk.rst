Clock trunk
===========

``core_clk`` enters at the middle of the west edge, passes the test clock mux
``u_clock_reset/u_entry_mux`` and runs east along the mid-channel between the
two SRAM rows to a cluster of gates at the die centre.
The trunk is four BUFx12f (SLVT) buffers about 50 um apart.
Each drives the next one and, at the two ends, a tap for the port flip-flops, so
the tree builder leaves the trunk alone and it has the same delay in both modes.
Its construction and the budgets behind it are derived in the plan
(doc/plan.rst, "Clock trunk and regional gates", "Port taps" and "Clock
budgets").

Locations are the cells' lower-left corners in the final layout, r9
(runs/skara_ct/clean_r9.rst, flow of commit 1cd1517), and are the same as in
the third routed run, r6 (runs/skara_ct/route_r6.rst, flow of commit 7f31165).

.. list-table::
   :header-rows: 1

   * - cell
     - location (um)
     - drives
   * - ``u_clock_reset/u_entry_mux/u_mux`` (AO22x2, SLVT)
     - 3.2, 137.4
     - ``trunk_0``
   * - ``trunk_0``
     - 51.4, 137.7
     - ``trunk_1`` and ``port_tap_west_0``
   * - ``trunk_1``
     - 100.9, 137.4
     - ``trunk_2``
   * - ``trunk_2``
     - 150.4, 137.7
     - ``trunk_3``
   * - ``trunk_3``
     - 199.6, 137.7
     - ``trunk_cluster``: the six regional gates, ``trunk_ungated``,
       ``trunk_inferred`` and ``port_tap_east_1``

Regional gates and taps
-----------------------

The six gates (``u_clock_reset/u_gate_<region>``, an ICG each, at x 201.9 to
209.4 um) and three buffers sit on ``trunk_cluster``.
Each root feeds its own tree, and the trees are balanced against each other.

.. list-table::
   :header-rows: 1

   * - root
     - feeds
   * - ``u_gate_port0`` to ``u_gate_port3``
     - the core side of ``u_port{k}`` through its ``core_clk`` pin, and the
       port's word registers at the top
   * - ``u_gate_memory``
     - ``ct_memory``: the write registers and queues, the read chain, the output
       stage and, through one buffer each, the ten SRAM clock pins
   * - ``u_gate_local``
     - ``ct_local_path`` and ``ct_distributor`` apart from the port word
       registers
   * - ``trunk_ungated``
     - ``ct_ingest``, ``ct_config``, ``ct_scheduler``, ``ct_weight_pipe``, the
       top's reset synchronizer and pipelines, and the 24 lane reset
       synchronizer flip-flops, which are placed just below the cluster
   * - ``trunk_inferred``
     - in release 1.2, the two clock gates that synthesis inferred in the
       configuration decoder, placed beside the cluster; in release 1.3, the
       two buffers (``eco1_ungated_1`` and ``eco1_ungated_2``, BUFx2 in the
       gates' SLVT flavour) that stand in the gates' places, so that the
       decoder's 75 registers are ungated as this plan keeps them
   * - ``port_tap_west_0``, from ``trunk_0``
     - 722 ungated port flip-flops within 60 um of the west edge
   * - ``port_tap_east_1``
     - 513 ungated port flip-flops within 60 um of the east edge

Measured figures
----------------

All figures below are from the final layout, r9 (runs/skara_ct/clean_r9.rst,
flow of commit 1cd1517), as read by ``make handoff`` in the ``make signoff``
of r9 (runs/skara_ct/handoff.rst) with the extraction of the routed layout and
the SDC as sign-off reads it, in the function mode.
``make check-clocks-skara_ct`` reads the same gate arrivals and enable slacks
and passes.

.. list-table::
   :header-rows: 1

   * - root
     - trunk arrival SS (ps)
     - trunk arrival FF (ps)
   * - ``u_gate_port0``
     - 141.5
     - 94.8
   * - ``u_gate_port1``
     - 142.3
     - 95.6
   * - ``u_gate_port2``
     - 141.8
     - 95.1
   * - ``u_gate_port3``
     - 142.5
     - 95.8
   * - ``u_gate_memory``
     - 142.2
     - 95.5
   * - ``u_gate_local``
     - 142.0
     - 95.3
   * - ``trunk_ungated``, ``trunk_inferred``, ``port_tap_east_1``
     - 140.2 to 141.0
     - 93.3 to 94.2
   * - ``port_tap_west_0``
     - 60.0
     - 36.1
   * - spread of the six gates (limit 30 ps)
     - 1.0
     - 1.0

The trunk reaches the gates inside the 150 ps allowed at SS.

Enable paths
~~~~~~~~~~~~

Each enable is launched by a scheduler flip-flop (``u_scheduler/gate_port[k]``
for the port gates, ``u_scheduler/gate_local`` for both the memory and the
local gate, whose enables synthesis merged), a leaf of the ungated tree, and
reaches the gate's ``ENA`` pin through one inverter, in one cycle.
On the worst path (``u_gate_port2``) the flip-flop is clocked at 526.4 ps and
the gate at 131.0 ps (late and early, at SS), and the path itself takes
126.8 ps.

.. list-table::
   :header-rows: 1

   * - gate
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - ``u_gate_port0``
     - 475.2
     - 398.6
     - 672.6
     - 239.3
   * - ``u_gate_port1``
     - 468.3
     - 405.1
     - 669.9
     - 241.4
   * - ``u_gate_port2``
     - 427.8
     - 443.9
     - 648.8
     - 260.3
   * - ``u_gate_port3``
     - 475.7
     - 397.9
     - 674.1
     - 237.7
   * - ``u_gate_memory``
     - 471.0
     - 401.7
     - 671.1
     - 240.4
   * - ``u_gate_local``
     - 470.8
     - 402.0
     - 670.9
     - 240.7

Regions
~~~~~~~

Registers below each root, with each port region's partition counted through
its ``core_clk`` pin and the core tree of its view.
The regions hold all 8,868 registers of the top.

.. list-table::
   :header-rows: 1

   * - region
     - top registers
     - SS insertion, skew (ps)
     - FF insertion, skew (ps)
   * - port 0, with ``u_port0``
     - 537
     - 489.1, 41.2
     - 326.2, 37.6
   * - port 1, with ``u_port1``
     - 537
     - 480.2, 39.0
     - 318.9, 43.1
   * - port 2, with ``u_port2``
     - 537
     - 491.5, 57.9
     - 331.9, 44.8
   * - port 3, with ``u_port3``
     - 537
     - 487.9, 37.8
     - 330.4, 40.2
   * - memory
     - 4,096
     - 502.4, 46.1
     - 347.9, 58.9
   * - local
     - 575
     - 484.2, 42.0
     - 303.9, 30.2
   * - ungated
     - 739
     - 496.4, 42.0
     - 314.7, 27.4
   * - inferred
     - 75
     - 510.8, 4.8
     - 314.5, 4.7
   * - west tap
     - 722
     - 473.0, 27.0
     - 287.5, 25.6
   * - east tap
     - 513
     - 465.7, 26.5
     - 311.1, 29.0
   * - whole ``core_clk``, top and partitions
     - 8,868 and the partitions'
     - 433.7 to 510.8, 77.1
     - 261.9 to 347.9, 86.0

Every region is inside the 595 ps insertion limit, and the whole clock is
inside the 100 ps skew limit at both corners, by 22.9 ps at SS and 14.0 ps at
FF.
At SS the latest registers are the 75 below ``trunk_inferred`` (506.0 to
510.8 ps), and the earliest are port 2's word registers (433.7 ps).
At FF the memory registers are the latest (up to 347.9 ps), and the west
tap's registers the earliest (261.9 ps).
The mean arrival at the top's registers is 469.3 ps at SS.
The tap registers arrive at 439.1 to 473.0 ps, so they lie between 30.2 ps
ahead of that mean and 3.7 ps after it.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM clock pins are meant to lead the registers that launch into them by
about 45 ps at FF, to cover the SRAM model's 50 ps of input hold.
In r9 they lead the mean of those registers by -3.1 to 56.3 ps at SS and
-12.2 to 31.9 ps at FF (``make check-clocks-skara_ct``).
The local pair reaches 13.5 to 20.7 ps at FF, the pairs of ports 0, 2 and 3
7.9 to 31.9 ps, and the pair of port 1 -12.2 to -1.7 ps.
Both SRAMs of port 1 are therefore clocked after the mean of their launching
registers, the pong SRAM by 12.2 ps.
Where the offset falls short, the SRAM inputs' hold is met by hold buffers in
the column channels.
In sign-off's timing of r9 at FF the worst SRAM input
(``u_pair_local/u_pong``) keeps 12.6 ps of hold slack, and the worst hold path
of the block, 3.6 ps, is an ingest input.
The SRAM timing model is typical-only and abstract, so these figures are
estimates.

Release 1.3
-----------

Functional ECO 1 (runs/skara_ct/eco1.rst) removed the two inferred gates
and changed no other root, gate, tap or trunk buffer. Its repair round and
shift-mode step swapped 19 delay buffers of the tree to the faster flavour
(same outline and wires) for hold and moved two ``u_pair_port1`` flops onto
their nearest leaf. The figures below are from ``make handoff-eco`` on the
ECO's layout (run e1) and ``make checks-eco``, read as for r9 above; the
figures of r9 above stand for release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r9)
     - release 1.3 (e1)
   * - trunk arrival at the six gates, SS / FF
     - 141.5 to 142.5 / 94.8 to 95.8 ps
     - the same
   * - ``trunk_inferred`` region, 75 registers, SS
     - 506.0 to 510.8 ps, skew 4.8 ps
     - 508.0 to 514.7 ps, skew 6.7 ps
   * - ``trunk_inferred`` region, FF
     - up to 314.5 ps, skew 4.7 ps
     - 311.6 to 320.9 ps, skew 9.4 ps
   * - memory region, SS / FF
     - up to 502.4 ps, skew 46.1 / up to 347.9 ps, skew 58.9
     - up to 502.2 ps, skew 50.7 / up to 343.2 ps, skew 54.3
   * - ungated region, SS / FF
     - up to 496.4 ps, skew 42.0 / up to 314.7 ps, skew 27.4
     - up to 491.4 ps, skew 56.9 / up to 313.4 ps, skew 27.4
   * - whole ``core_clk``, top registers, SS
     - 433.7 to 510.8 ps, skew 77.1 ps, mean 469.3 ps
     - 433.9 to 514.7 ps, skew 80.8 ps, mean 468.1 ps
   * - whole ``core_clk``, top registers, FF
     - 261.9 to 347.9 ps, skew 86.0 ps, mean 299.4 ps
     - 261.9 to 343.2 ps, skew 81.4 ps, mean 299.0 ps
   * - gate enables, least slack at SS
     - 427.8 ps setup, 397.9 ps hold
     - 432.2 ps setup, 394.1 ps hold
   * - SRAM clock pins ahead of the mean of their launching registers, FF
     - 31.9 ps ahead to 12.2 ps behind
     - 32.0 ps ahead to 12.1 ps behind
   * - ``scan_clk`` in shift, top registers, SS
     - 450.2 to 527.3 ps, skew 77.1 ps
     - 450.5 to 531.2 ps, skew 80.8 ps

Every region stays inside the 595 ps insertion limit and the whole clock
inside the 100 ps skew limit, by 19.2 ps at SS and 18.6 ps at FF. The 75
registers below ``trunk_inferred`` are still the latest at SS: the buffers
in the gates' places clock them 2.0 to 3.9 ps later than the gates did. The
two SRAMs of port 1 are still clocked after the mean of their launching
registers at FF, the pong SRAM by 12.1 ps.

Shift mode
----------

In shift ``scan_mode`` selects ``scan_clk`` at the entry mux, and ``scan_clk``
takes the same trunk, gates, taps and trees as ``core_clk``.
Every regional gate has its test enable on ``scan_enable``, so all regions
shift together.
The partitions receive ``scan_clk`` on their ``core_clk`` pins and clock their
lane registers from it through their own lane clock muxes.
The mux's ``scan_clk`` input adds 16.5 to 16.6 ps at SS, so the gates see the
shift clock at 158.1 to 159.0 ps at SS (103.7 to 104.7 ps at FF), and the
top's registers at 450.2 to 527.3 ps, a skew of 77.1 ps.
These figures hold ``scan_enable`` at 1, as sign-off reads shift.
The kit's clock gate passes no clock edge in OpenSTA once its test enable is
held at 1, so the hand-off reports read a run-time copy of the kit's
sequential Liberty files without the condition on the gate's clock arc
(``flow/handoff/icg_liberty.tcl``), and every one of the 8,868 registers is
clocked.
