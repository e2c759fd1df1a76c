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

Locations are the cells' lower-left corners in the third routed run, r6
(runs/skara_ct/route_r6.rst, flow of commit 7f31165).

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
     - the two clock gates that synthesis inferred in the configuration
       decoder, placed beside the cluster
   * - ``port_tap_west_0``, from ``trunk_0``
     - 722 ungated port flip-flops within 60 um of the west edge
   * - ``port_tap_east_1``
     - 513 ungated port flip-flops within 60 um of the east edge

Measured figures
----------------

All figures below are from r6 (runs/skara_ct/route_r6.rst, flow of commit
7f31165), as read by ``make handoff-skara_ct`` (runs/skara_ct/handoff.rst) with
the extraction of the routed layout and the SDC as sign-off reads it, in the
function mode.
``make check-clocks-skara_ct`` reads the same gate arrivals and enable slacks
and passes.

.. list-table::
   :header-rows: 1

   * - root
     - trunk arrival SS (ps)
     - trunk arrival FF (ps)
   * - ``u_gate_port0``
     - 146.5
     - 98.4
   * - ``u_gate_port1``
     - 147.5
     - 99.4
   * - ``u_gate_port2``
     - 146.9
     - 98.8
   * - ``u_gate_port3``
     - 147.6
     - 99.4
   * - ``u_gate_memory``
     - 147.4
     - 99.3
   * - ``u_gate_local``
     - 147.2
     - 99.1
   * - ``trunk_ungated``, ``trunk_inferred``, ``port_tap_east_1``
     - 144.2 to 145.9
     - 95.9 to 97.8
   * - ``port_tap_west_0``
     - 61.6
     - 37.0
   * - spread of the six gates (limit 30 ps)
     - 1.1
     - 1.0

The trunk reaches the gates inside the 150 ps allowed at SS.

Enable paths
~~~~~~~~~~~~

Each enable is launched by a scheduler flip-flop (``u_scheduler/gate_port[k]``
for the port gates, ``u_scheduler/gate_local`` for both the memory and the
local gate, whose enables synthesis merged), a leaf of the ungated tree, and
reaches the gate's ``ENA`` pin through one inverter, in one cycle.
On the worst path (``u_gate_port2``) the flip-flop is clocked at 493.8 ps and
the gate at 135.8 ps (late and early, at SS), and the path itself takes
126.3 ps.

.. list-table::
   :header-rows: 1

   * - gate
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - ``u_gate_port0``
     - 510.3
     - 366.1
     - 694.7
     - 218.9
   * - ``u_gate_port1``
     - 506.6
     - 369.5
     - 693.4
     - 219.0
   * - ``u_gate_port2``
     - 465.2
     - 409.6
     - 672.1
     - 238.4
   * - ``u_gate_port3``
     - 506.2
     - 369.6
     - 692.1
     - 220.0
   * - ``u_gate_memory``
     - 507.1
     - 368.2
     - 693.7
     - 219.1
   * - ``u_gate_local``
     - 506.9
     - 368.5
     - 693.5
     - 219.4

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
     - 520.6, 88.2
     - 328.2, 55.7
   * - port 1, with ``u_port1``
     - 537
     - 485.7, 37.8
     - 322.7, 41.2
   * - port 2, with ``u_port2``
     - 537
     - 526.1, 84.9
     - 341.9, 58.2
   * - port 3, with ``u_port3``
     - 537
     - 492.5, 37.8
     - 333.3, 40.7
   * - memory
     - 4,096
     - 531.6, 66.9
     - 350.7, 54.1
   * - local
     - 575
     - 518.9, 77.8
     - 319.9, 44.0
   * - ungated
     - 739
     - 509.0, 53.5
     - 328.5, 39.4
   * - inferred
     - 75
     - 497.1, 7.1
     - 305.7, 4.0
   * - west tap
     - 722
     - 474.2, 25.1
     - 287.0, 23.7
   * - east tap
     - 513
     - 469.2, 19.2
     - 309.5, 20.8
   * - whole ``core_clk``, top and partitions
     - 8,868 and the partitions'
     - 432.4 to 531.6, 99.1
     - 263.4 to 350.7, 87.4

Every region is inside the 595 ps insertion limit, and the whole clock is
inside the 100 ps skew limit at both corners, by 0.9 ps at SS.
The latest registers are the memory pair registers of ``u_pair_port2``
(480.1 to 531.5 ps at SS), and the earliest are port 0's word registers.
The mean arrival at the top's registers is 479.1 ps at SS, and the tap
registers arrive at 449.2 to 474.2 ps, ahead of it.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM clock pins are meant to lead the registers that launch into them by
about 45 ps at FF, to cover the SRAM model's 50 ps of input hold.
In r6 they lead the mean of those registers by -3.7 to 53.5 ps at SS and
-13.7 to 38.1 ps at FF (``make check-clocks-skara_ct``).
The local pair reaches 18.4 to 21.5 ps at FF, the pairs of ports 0, 2 and 3
9.3 to 38.1 ps, and the pair of port 1 -13.7 to 2.2 ps, so its pong SRAM is
clocked 13.7 ps after the mean of its launching registers.
Where the offset falls short, the SRAM inputs' hold is met by hold buffers in
the column channels, with 1.8 ps left on the worst hold path of the block at
FF.
The SRAM timing model is typical-only and abstract, so these figures are
estimates.

Shift mode
----------

In shift ``scan_mode`` selects ``scan_clk`` at the entry mux, and ``scan_clk``
takes the same trunk, gates, taps and trees as ``core_clk``.
Every regional gate has its test enable on ``scan_enable``, so all regions
shift together.
The partitions receive ``scan_clk`` on their ``core_clk`` pins and clock their
lane registers from it through their own lane clock muxes.
The mux's ``scan_clk`` input adds 16.8 ps at SS, so the gates see the shift
clock at 163.3 to 164.4 ps at SS (107.4 to 108.4 ps at FF), and the top's
registers at 449.3 to 548.4 ps, a skew of 99.1 ps.
These figures hold ``scan_enable`` at 1, as sign-off reads shift.
The kit's clock gate passes no clock edge in OpenSTA once its test enable is
held at 1, so the hand-off reports read a run-time copy of the kit's
sequential Liberty files without the condition on the gate's clock arc
(``flow/handoff/icg_liberty.tcl``), and every one of the 8,868 registers is
clocked.
