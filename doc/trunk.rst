Clock trunk
===========

The ``core_clk`` trunk carries the clock from the west entry, where the test
clock mux (``u_clock_reset/u_entry_mux``) selects ``scan_clk`` in the shift mode,
along the horizontal mid-channel of the SRAM array to the gate cluster at the
die centre.
It is built before clock tree synthesis by ``flow/skara_ct/pre_cts.tcl``, which
finds the mux and the six regional gates by name and places one BUFx12f (SLVT)
about every 50 um.
Each trunk buffer drives only the next one, so the tree builder leaves the
trunk alone and the trunk has the same delay in both modes.

.. list-table::
   :header-rows: 1

   * - cell
     - location (um)
     - drives
   * - ``u_clock_reset/u_entry_mux/u_mux`` (AO22x2, SLVT)
     - west entry
     - ``trunk_0``
   * - ``trunk_0``
     - 51.1, 137.4
     - ``trunk_1``
   * - ``trunk_1``
     - 100.4, 137.7
     - ``trunk_2``
   * - ``trunk_2``
     - 149.8, 137.4
     - ``trunk_3``
   * - ``trunk_3``
     - 199.1, 137.2
     - the six regional gates and ``trunk_ungated``
   * - ``trunk_ungated``
     - 200.1, 137.7
     - the ungated branch (``ungated_clk``)

Gate cluster
------------

The regional gates of the four ports, the memory and the local path, and the
ungated driver sit in one cluster on the last trunk net.
The core reset synchronizer is placed beside the ungated driver, so that its
two stages join a leaf of the ungated tree near the centre.
Below each gate and below the ungated driver the tree builder makes one tree
per net, and ``flow/skara_ct/post_cts.tcl`` delays each subtree at its root
until the middles of all subtrees agree, counting each partition's registers
through its ``core_clk`` pin and the core tree latency of its view.
The SRAMs are clocked from the memory tree through a buffer each, about 45 ps
ahead of the memory registers at FF.

Measured arrivals
-----------------

Trunk arrivals at the cluster, from ``flow/skara_ct/report_clocks.tcl`` on the
database after the tree of the run in `runs/skara_ct/tree_r3.rst
<../runs/skara_ct/tree_r3.rst>`_ (commit e23bd48), with placement parasitics.
The same figures on the routed layout, at every corner and mode, are printed by
``scripts/check_clocks.tcl`` (``make check-clocks-skara_ct``), which fails when
the arrivals spread over 30 ps.

.. list-table::
   :header-rows: 1

   * - pin
     - SS (ps)
     - FF (ps)
   * - ``u_gate_port0``
     - 147.7
     - 96.8
   * - ``u_gate_port1``
     - 148.5
     - 97.7
   * - ``u_gate_port2``
     - 148.0
     - 97.2
   * - ``u_gate_port3``
     - 148.6
     - 97.8
   * - ``u_gate_memory``
     - 148.4
     - 97.6
   * - ``u_gate_local``
     - 148.3
     - 97.4
   * - ungated driver
     - 147.4
     - 96.5
   * - spread
     - 1.2
     - 1.3

The budget of 150 ps to the gates is met at SS with 1.4 ps to spare, and the
arrivals agree within 1.3 ps against the 30 ps allowed.
On the same database the ``core_clk`` registers of the top and of the four
partitions (these through their views) arrive between 448.8 and 526.8 ps at SS,
an insertion of 526.8 ps and a skew of 78.0 ps against 595 and 100 ps, and the
SRAM clock pins lead the memory registers' middle by 5.8 to 48.6 ps at FF.

Routed top
----------

On the first routed top (`runs/skara_ct/route_r4.rst
<../runs/skara_ct/route_r4.rst>`_, flow of commits 7de7d93 and d572831),
``scripts/check_clocks.tcl`` (``make check-clocks-skara_ct``) read these
arrivals at the regional gates' clock pins in the function mode, with
parasitics extracted from the routed layout:

.. list-table::
   :header-rows: 1

   * - gate
     - SS (ps)
     - FF (ps)
   * - ``u_gate_port0``
     - 108.3
     - 68.1
   * - ``u_gate_port1``
     - 110.0
     - 69.9
   * - ``u_gate_port2``
     - 108.9
     - 68.8
   * - ``u_gate_port3``
     - 110.2
     - 70.1
   * - ``u_gate_memory``
     - 109.8
     - 69.7
   * - ``u_gate_local``
     - 109.6
     - 69.6
   * - spread
     - 1.8
     - 1.9

The trunk holds on the routed layout: the arrivals agree within 1.9 ps.
These figures come from a different script and a different run from the
table above, so the two sets are not compared here.
The registers below the gates do not: the top's ``core_clk`` registers arrive
between 404.4 and 538.6 ps at SS, a skew of 134.2 ps against 100 ps, because
the tree was balanced with M5 wire while the router keeps leaf clock nets on
M1 to M3.
The SRAM clock pins lead the mean of the registers that launch into them by
15.9 to 49.0 ps at FF.
