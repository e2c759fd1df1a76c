skara_ct runs
=============

Each row is one run of the top that decided something.
Slacks are at the slow corner for setup and at the fast corner for hold, in
the function mode, with the 5% derate and the 30 ps and 8 ps uncertainties, in
picoseconds.
Parasitics are estimated from placement up to the clock tree.
Area counts standard cells, taps, partitions and SRAMs.
Every run used partition views written from ct_port's databases, so its
figures at the partition boundary are estimates until the views of the signed
partition are used.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
   * - `placement <../place_skara_ct.rst>`_
     - placement
     - +220.9
     - 0
     - -46 (before the tree)
     - not run
     - not run
     - 57,612
   * - `tree, placement view of ct_port <clock_tree.rst>`_
     - clock tree, stopped in the post-tree script
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `tree, unbalanced <clock_tree.rst>`_
     - clock tree, hold repair stopped (RSZ-0060)
     - not read
     - not read
     - -102 before repair
     - not run
     - not run
     - not read
   * - `tree, balanced <clock_tree.rst>`_
     - clock tree
     - -59.3
     - -964.5
     - +9.9
     - not run
     - not run
     - 58,582
   * - `tree, balanced, clock nets repaired <clock_tree.rst>`_
     - `global route <global_route.rst>`_, stopped in its repair
     - -60.8 (after the tree)
     - -667.6 (after the tree)
     - +14.6 (after the tree)
     - 0 after 30 extra iterations (948 tiles after 5)
     - not run
     - 58,549
   * - `tree, long clock wires buffered to 60 um <clock_tree.rst>`_
     - clock tree
     - +90.1
     - 0
     - +12.2 (shift +15.0)
     - not run
     - not run
     - 58,625
   * - `first routed run <route_r4.rst>`_
     - GDS and whole sign-off; detailed route ended after eight passes
     - -35.9 (sign-off)
     - -373.6 (sign-off)
     - -0.6 (sign-off)
     - 0 after 21 extra iterations
     - 1,961 router violations
     - 53.5% utilization
   * - `second routed run <route_r5.rst>`_
     - GDS and whole sign-off; detailed route ended on its own
     - +9.1 (sign-off)
     - 0 (sign-off)
     - +1.9 (sign-off)
     - 0
     - 0 router violations
     - 52.0% at the floorplan
   * - `third routed run, repair round <route_r6.rst>`_
     - GDS and whole sign-off; detailed route ended on its own after 16
       passes; repair round with an incremental detailed route
     - +7.0 (sign-off)
     - 0 (sign-off)
     - +0.5, shift -0.006 (sign-off)
     - 0
     - 0 router violations
     - 52.0% at the floorplan
   * - `third routed run, shift-mode step <route_r6.rst>`_
     - GDS and whole sign-off: SIGNOFF PASS
     - +7.3 (sign-off)
     - 0 (sign-off)
     - +1.8, shift +1.6 (sign-off)
     - 0
     - 0 router violations
     - 52.0% at the floorplan
   * - `clean-checkout run (r7) <clean_r7.rst>`_
     - detailed route ended on its own after 13 passes; the repair round's
       incremental route stopped on DRT-1231 in each of its first two
       rounds, the third unfinished
     - +17.1 (repair round's extraction)
     - 0 (repair round's extraction)
     - +2.0 (repair round's extraction)
     - 0
     - 0 router violations before the repair round
     - 52.0% at the floorplan
   * - `clean-checkout run (r7), repair round with the signal nets routed again <clean_r7.rst>`_
     - GDS and whole sign-off: SIGNOFF PASS (29 checks); own clock and flat
       timing checks fail on core_clk skew, 117.9 ps at SS against 100
     - +12.0 (sign-off)
     - 0 (sign-off)
     - +4.3, shift +4.3 (sign-off)
     - 0
     - 0 router violations
     - 52.0% at the floorplan
   * - `clean-checkout run (r8), first repair round <clean_r8.rst>`_
     - detailed route ended on its own after 17 passes; the repair round's
       incremental route clean after 7 passes; its own extraction then read
       hold -0.5 ps at FF on one endpoint in both modes
     - +27.4 (shift-mode step's extraction)
     - 0 (shift-mode step's extraction)
     - -0.5 (shift-mode step's extraction)
     - 0
     - 0 router violations
     - 52.0% at the floorplan
   * - `clean-checkout run (r8), repair round at a hold margin of 5 ps <clean_r8.rst>`_
     - GDS and whole sign-off: SIGNOFF PASS (29 checks); own clock check
       fails on core_clk skew, 119.0 ps at FF against 100 (95.2 at SS)
     - +27.4 (sign-off)
     - 0 (sign-off)
     - +3.7, shift +3.7 (sign-off)
     - 0
     - 0 router violations
     - 52.0% at the floorplan
   * - `clean-checkout run (r9), r8's route with the tree balanced again in the repair round <clean_r9.rst>`_
     - GDS and whole sign-off: slack fails on one input path, hold -1.3 ps
       at FF in func and -1.8 ps in shift (``ingest_data[20]``), which the
       repair sessions with both corners loaded read as +5.0 ps
     - met (value not kept: the next run wrote over its reports)
     - 0 (sign-off)
     - -1.3, shift -1.8 (sign-off)
     - 0
     - 0 router violations after the round's 8 passes
     - 52.0% at the floorplan
   * - `clean-checkout run (r9), with the fast-corner hold step <clean_r9.rst>`_
     - GDS and whole sign-off: SIGNOFF PASS (29 checks); every own check
       passes, core_clk skew 77.1 ps at SS and 86.0 ps at FF
     - +22.6 (sign-off)
     - 0 (sign-off)
     - +3.6, shift +3.0 (sign-off)
     - 0
     - 0 router violations
     - 52.0% at the floorplan
   * - `functional ECO 1 (e1), its first finish, before the setup step <eco1.rst>`_
     - GDS; not signed off. The repair round's and shift-mode step's
       extraction read setup -6.4 ps at SS on ``u_config/map_count``
     - -6.4 (the flow's extraction)
     - not kept
     - +6.5 (the flow's extraction)
     - 0
     - 0 router violations (import and round)
     - 52.0% at the floorplan
   * - `functional ECO 1 (e1) on r9's rebuild, release 1.3 <eco1.rst>`_
     - GDS and whole sign-off of signoff/skara_ct_eco.toml: SIGNOFF PASS
       (30 checks), ``--release`` SIGNOFF PASS (31 checks); every own check
       passes, core_clk skew 80.8 ps at SS and 81.4 ps at FF
     - +13.0 (sign-off)
     - 0 (sign-off)
     - +6.5, shift +6.5 (sign-off)
     - 0
     - 0 router violations
     - 52.0% at the floorplan
