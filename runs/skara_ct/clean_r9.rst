Clean-checkout run (r9): tree balance on the routed layout
=========================================================

r9 is r8's layout (clean_r8.rst) from its detailed route on, with the repair
stage of the flow at 1cd1517. ``make signoff`` ran in a fresh clone of that
commit whose build folder was a copy of r8's, with every database from the
repair round on removed and the clone's files dated before the copied
databases (newer sources would have started the top again from synthesis).
So the partition, and the top up to its routed database
``5_3_fillcell.odb``, are r8's, built by ``make signoff`` from a clean
checkout of 013b9a0 brought to 55869f2 before its tree stage; the repair
round, the shift-mode and fast-corner steps, the finish stage, the sign-off
runs, the own checks and the hand-off views are this run's. The top ran on
12 threads as always.

The cause
---------

r8 failed the own clock check on core_clk skew: 119.0 ps at FF and 95.2 ps
at SS, limit 100 (clean_r8.rst). Its late end was the 141 registers below
``clkbuf_5_26__f_memory_clk_regs``, whose tree net ``net20544`` routed
115.5 um long with about 65 ps of wire delay at both corners, where the
placement estimate that the tree stage balanced with gave about 30. The
tree stage had delayed that subtree by a chain of four delay buffers
(``balance_564`` to ``balance_567``) to bring it to the others' middle on
that estimate.

The fix (e19044d): ``flow/skara_ct/clock_rebalance.tcl``, sourced by the
repair round (eco.tcl) with the routed layout's extraction. Each chain of
the tree stage's delay buffers whose registers reach later than the earliest
core_clk register plus 80 ps (``ECO_CLOCK_SKEW_PS``) gives up buffers, the
one nearest its subtree first, while that still helps at one corner and its
own earliest register stays no earlier than the earliest core_clk register
at both corners. A buffer's delay is read from the routed timing. The nets
in front of removed buffers are routed again by the round's incremental
detailed route. A first trial on r8's routed layout found the chains only
once the registers were keyed by their database names, and its search
through the tree was then held to clock buffers, inverters and gates (it had
followed the registers' outputs into the logic).

Repair round (flow of e19044d)
------------------------------

From the log of ``5_4_eco``::

    eco: before repair setup 20.9 ps at slow, hold 17.2 ps at slow and -9.4 ps at fast, 0 setup and 7 hold endpoints failing, 109 pins over the slew limit, 0 over the capacitance limit
    clock rebalance: core_clk 8868 registers at slow 439.4 to 552.7 ps, skew 113.3 ps, target 80.0 ps
    clock rebalance: core_clk 8868 registers at fast 261.8 to 386.5 ps, skew 124.7 ps, target 80.0 ps
    clock rebalance: 91 chains of delay buffers, 91 of them in front of core_clk registers of this level
    clock rebalance: chain of 4 in front of clkbuf_5_26__f_memory_clk_regs/A, 144 registers at 531.0 to 552.7 ps at slow and 367.0 to 386.5 ps at fast; balance_564 balance_565 balance_566 balance_567 removed, 84.4 ps at slow and 47.5 ps at fast
    clock rebalance: chain of 6 in front of clkbuf_4_12_0_memory_clk_regs/A, 156 registers at 475.1 to 532.8 ps at slow and 305.6 to 353.6 ps at fast; balance_336 removed, 22.1 ps at slow and 12.5 ps at fast
    clock rebalance: 2 chains shortened, 2 nets to route again
    clock rebalance: after, core_clk at slow 428.5 to 515.1 ps, skew 86.6 ps (changed nets estimated)
    clock rebalance: after, core_clk at fast 261.8 to 343.7 ps, skew 81.8 ps (changed nets estimated)
    eco: after the tree's chains setup 20.9 ps at slow, hold -18.3 ps at slow and 0.8 ps at fast, 0 setup and 4 hold endpoints failing, ...

The round then moved 8 flops onto nearer leaves, swapped 6 slew drivers and
10 clock buffers to the faster flavour, and inserted 7 slew buffers and 9
hold buffers at its margin of 5 ps (the worst endpoint before them,
``u_memory/u_pair_port2/chain_data[36]/SI``, at -18.3 ps at SS). 16 new or
resized cells, 382 nets routed again; the incremental detailed route was
clean after 8 passes in 42.8 minutes (peak 32.3 GB)::

    2768 410 275 26 10 2 2 0

Shift-mode step, and a stop
---------------------------

The shift-mode step's extraction read shift hold at +14.3 ps at SS and
+0.3 ps at FF. Its first attempt stopped in the list step with a TypeError
in ``sta_to_db_pin``: among its hold endpoints under the margin of 10 ps were
the output ports ``weight_out_data[*]`` (15.5 ps and more by their own
slack), and a port is no pin for ``get_pins``. Fix (38537ad, comment
corrected in 476461d): the endpoints are kept as pin objects and a port is
reported and passed over. The step then listed 42 clock buffers (shift hold
+9.6 ps at SS, +8.3 ps at FF after them) and kept all 42 in function mode
(setup +21.1 ps at SS, hold +9.6 ps at SS and +5.0 ps at FF).

Sign-off missed hold on one input path
--------------------------------------

``make signoff`` went on to the partition's sign-off (SIGNOFF PASS, 27
checks) and the top's, whose slack check failed on one endpoint, in both
modes::

    fail hold/func/FF: -0.001251 ns (at least 0), ingest_data[20] to u_ingest/word_data[20]$_DFF_P_/D; 1 of 21889 endpoints miss
    fail hold/shift/FF: -0.001778 ns (at least 0), ingest_data[20] to u_ingest/word_data[20]$_DFF_P_/D; 1 of 21615 endpoints miss

Every other check of that run that had ended passed (clocks, lvs, gatesim,
power, ir, sdc and the rest); the run was stopped before its routing and
drc checks ended.

The repair sessions had read that path at FF as +5.0 ps (function) and at
least +8.3 ps (shift). The port budgets count from the register nearest the
mean clock arrival at every corner loaded (``at_mean_arrival`` in sign-off's
sdc.tcl). Sign-off loads one corner a run and took
``u_memory/u_pair_port0/chain_data[91]`` as its reference at FF (its SS run
took ``u_memory/u_receive0/word_data[124]``); the repair sessions load both
corners, and the register nearest the mean at both sat off the fast
corner's mean, which made every input path's hold at FF look better there.
The margin of 10 ps of the shift-mode step, calibrated on
``ingest_data[24]`` of the third routed run (9.3 ps better than sign-off),
was most likely the same effect.

Fix (1cd1517): a third step reads the layout with the fast corner alone, as
sign-off does, in function mode (``5_5_fast_choose``: list clock buffer
swaps for the endpoints under the round's margin of 5 ps) and in shift mode
(``5_5_fast_apply``: keep each listed swap only if shift hold stays as good
or above the margin, then mend shift hold the same way), and writes
``5_5_fast.odb``, which becomes ``5_route.odb``. Every wire stays as routed.
On r9::

    eco shift: before, func mode: setup 190.3 ps at fast, hold 1.7 ps at fast, 0 hold endpoints failing
    eco shift: after 3 swaps, func mode: setup 190.3 ps at fast, hold 5.1 ps at fast, 0 hold endpoints failing
    eco shift: before, shift mode: setup 855.5 ps at fast, hold 1.2 ps at fast, 0 hold endpoints failing
    eco shift: after 3 swaps listed in function mode, shift mode: setup 855.5 ps at fast, hold 4.6 ps at fast, 0 hold endpoints failing
    eco shift: after 1 more swaps for shift hold, shift mode: setup 855.5 ps at fast, hold 5.6 ps at fast, 0 hold endpoints failing

The four swaps are ``balance_94`` to ``balance_97`` on the capture clock of
``u_ingest/word_data[20]``. With one corner loaded the sessions still read
the path about 2 to 3 ps better than sign-off (1.7 against -1.3 ps in
function mode, 1.2 against -1.8 ps in shift).
The round itself (eco.tcl) still reads both corners, so its own hold repair
of input paths at FF rests on this third step.

Sign-off of r9
--------------

``make signoff`` was run again in the clone (flow of 1cd1517): the finish
stage, then ``signoff run --record`` on each level::

    SIGNOFF PASS ct_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS skara_ct: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r9 (sign-off)
     - r8 (sign-off)
   * - setup, func, SS
     - +22.6 ps (``u_ingest/word_data[46]`` to ``u_config/map_count[1][6]``)
     - +27.4 ps
   * - hold, FF
     - +3.6 ps in func, +3.0 ps in shift (``ingest_data[20]`` to
       ``u_ingest/word_data[20]``); +9.6 ps at SS
     - +3.7 ps
   * - port registers from the mean arrival
     - 39.0 ps at SS (limit 50)
     - 38.5 ps
   * - clock-pin slew at TT
     - 58.1 ps (limit 60), ``u_memory/u_pair_port1/chain_data[219]``
     - 55.6 ps
   * - core_clk skew (sign-off's figure)
     - 86.0 ps
     - 119.0 ps
   * - static drop, VSS / VDD
     - 1.58% / 1.15%
     - 1.58% / 1.15%
   * - power at TT, workload
     - 170.9 mW
     - 170.9 mW
   * - routing, DRC
     - 0 router violations, 0 shorts, 0 of 50,229 nets open; 0 DRC
     - 0, 0
   * - cell area (sign-off's cell_area)
     - 6,628.4 um2
     - 6,593 um2

Own checks on r9
----------------

``make checks`` in the same ``make signoff``. The top's clock check::

    clock: core_clk   slow   8868 registers, insertion 433.7 to 510.8 ps, skew 77.1 ps, limits 595 and 100 ps
    clock: core_clk   fast   8868 registers, insertion 261.9 to 347.9 ps, skew 86.0 ps, limits 595 and 100 ps
    gates: slow trunk arrival (ps) local 142.0 memory 142.2 port0 141.5 port1 142.3 port2 141.8 port3 142.5, spread 1.0 ps, limit 30 ps
    gates: fast trunk arrival (ps) local 95.3 memory 95.5 port0 94.8 port1 95.6 port2 95.1 port3 95.8, spread 1.0 ps, limit 30 ps
    check_clocks PASS

The gate enables meet one cycle with at least 427.8 ps of setup and
397.9 ps of hold slack at SS, and the lanes' skew in the partitions is 6.2
to 18.6 ps at SS.

``make check-flat-timing`` (the top and the four partitions flat, with
sign-off's netlists and parasitics, no load without parasitics) passes::

    slack: func slow setup WNS 22.6 ps, TNS 0.0 ps
    slack: func slow hold WNS 9.6 ps, TNS 0.0 ps
    slack: func fast hold WNS 6.5 ps, TNS 0.0 ps
    clock: core_clk    slow  36832 registers (27964 in partitions), insertion 433.7 to 510.8 ps, skew 77.1 ps, limits 595 and 100 ps
    clock: core_clk    fast  36832 registers (27964 in partitions), insertion 261.9 to 347.9 ps, skew 86.0 ps, limits 595 and 100 ps
    slack: shift slow hold WNS 9.6 ps, TNS 0.0 ps
    slack: shift fast hold WNS 6.5 ps, TNS 0.0 ps

Four-state (13 control outputs, 0 unknown after reset), cells (122,335
logic cells, 2.9% under the specification's figure, SLVT 3.3%) and scan
shift (20 chains, 7,113 shift cycles on scan_clk) pass as well.

The 16 figures that ``--record`` wrote to runs/signoff.csv are committed as
the figures of record (setup 22.568 ps, hold 3.023 ps, power 170.9 mW, cell
area 6,628.4 um2, wire 1.145 m).

Release
-------

In the same clone, once the top's ``--record`` run had passed and while
``make signoff`` still ran its own checks and hand-off views, each level's
release run in an output folder of its own (``-j 3`` and ``-j 4``)::

    signoff run signoff/ct_port.toml --release -j 3 --out .../r9_release/ct_port
    SIGNOFF PASS ct_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/skara_ct.toml --release -j 4 --out .../r9_release/skara_ct
    SIGNOFF PASS skara_ct: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check (18 of 18 items) compared its figures with the
runs/signoff.csv that ``--record`` had written. Its drc check ended 86
minutes into the run on four threads (236 of the die's 1,176 windows).
