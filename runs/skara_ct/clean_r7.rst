Clean-checkout run (r7)
=======================

``make signoff`` ran on a fresh clone of commit 0bebea8, whose build folder
was empty, in one run from 14:25 on.
The partition and the top ran on their fixed thread counts (6 and 12).

Partition
---------

The partition went from synthesis to its final database in about two hours
(detailed route 100.6 minutes, peak 14.2 GB) and gave back its signed-off
layout: its final DEF, netlist and SDC are the same as those of its third
routed run (route_r3.rst), and its LEF and timing views are the same apart
from their date lines.
``signoff run signoff/ct_port.toml --release -j 3`` on it, in its own output
folder, took 19.6 minutes::

    SIGNOFF PASS ct_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

Synthesis, floorplan and global placement gave the same instances at the
same places as r6 (route_r6.rst).
Detailed placement did not: from the same global placement, on the same
twelve threads, it legalized 21,088 of 47,927 cells at other places (a total
displacement of 27,868.7 um against 27,869.2 um), so this is a layout of its
own, r7.
The flow was therefore not repeatable bit for bit at a fixed thread count
from detailed placement on; its databases also differ from the macro
placement stage on, though every instance, blockage, row and net reads the
same there.

Cause, found later: the DEFs written from r6's and r7's macro-placement
databases differ only in the order of the members of the two weight-stage
groups. ``pins.tcl`` listed those flops with ``lsort -unique`` on their odb
handles, whose text is a memory address, so their order changed from run to
run; ``trunk.tcl`` listed the gate enable flops the same way. Detailed
placement itself repeats: run twice from r7's resized placement, it gave r7's
database both times (same SHA-1). Since 013b9a0 both lists are in the order
of the cell names; two runs of the flow from r7's floorplan stage through
detailed placement then gave the same database at every stage (macro
placement, tap cells, grid, global placement, resizing, detailed placement).
A layout built at that commit is a new one (neither r6 nor r7), since the
groups' order changed once more.

.. list-table::
   :header-rows: 1

   * - stage
     - r6
     - r7
   * - hold buffers at the tree stage, function
     - 2,571
     - 2,628
   * - global route: overflow, setup after its repair
     - 0, -12.7 ps on 10 endpoints
     - 0, -0.7 ps on 1 endpoint
   * - global route: hold buffers
     - 213
     - 74
   * - detailed route: passes, minutes, peak memory
     - 16, 68.6, 30.5 GB
     - 13, 61.5, 31.3 GB
   * - repair round, before: setup SS, hold FF
     - +7.0 ps, -4.7 ps (3 endpoints)
     - +17.3 ps, -1.5 ps (6 endpoints)
   * - repair round, after the swaps
     - +7.0 ps, +2.1 ps
     - +17.1 ps, +2.0 ps

The detailed route passes of r7::

    27721 7313 6461 902 258 91 45 5 4 4 2 2 0

The repair round swapped two slew drivers and nine clock buffers to the
faster flavour and moved nine flops of the memory pairs onto nearer leaves,
then ran its incremental detailed route, which stopped ten minutes into its
first pass with::

    [ERROR DRT-1231] Pin u_distributor/u_word3/txw_parity$_DFF_P_/SE does not have access point

``make`` ended there, after 4 hours 7 minutes.
That flop stands 54 um from the nearest changed cell, and its scan enable
net (23 pins, from a repair buffer) holds no changed cell. r6's round had
stopped the same way on another scan enable pin
(``u_scheduler/reset_count[0]``). Why the router finds no access point on an
untouched pin was not found.

Repair round again (flow of 2c09be2)
------------------------------------

The round now adds the cell that its route stopped on to
``5_4_eco_access.txt``, gives it its own pin access as for
``ECO_ACCESS_CELLS`` (the faster flavour, its nets routed again), and runs
again, up to three times (``flow/flow.mk``, ``flow/skara_ct/eco.tcl``).
The clone was brought to 2c09be2 and ``make final-skara_ct`` run on its
work folder.
A first attempt at ``make signoff`` there began the top again from
synthesis, since ``make abstract-ct_port`` had written the partition's
views anew, and was stopped during global placement. Synthesis to pin
placement gave the same instances at the same places, so the later
databases of r7 were given back their order of dates and kept.

.. list-table::
   :header-rows: 1

   * - round
     - access cells
     - detailed route
   * - 1
     - ``u_scheduler/reset_count[0]`` (config.mk)
     - stopped in its first pass on ``u_distributor/u_word3/txw_parity``
       (SE), as before
   * - 2
     - and ``u_distributor/u_word3/txw_parity``
     - 1314, 248, then stopped in its third pass on
       ``u_memory/u_receive0/word_data[189]`` (SI)
   * - 3
     - and ``u_memory/u_receive0/word_data[189]``
     - still running when this record was written

Every stop in r6 and r7 fell on a scan pin (SE or SI) of an ``SDFHx1``
flop that no repair touched, and each retry moved the stop to another such
pin, so the per-cell pin access was a workaround that did not end a round.
Round 3 was ended by hand, unfinished.

Repair round with the signal nets routed again (flow of 050675b)
---------------------------------------------------------------

Since 050675b a round that stops with DRT-1231 runs again from the same
database with ``ECO_REROUTE=signal`` (the wires of every net but the clock
nets and the supplies destroyed, and routed again from the kept global-route
guides), and then with ``all``; the per-cell retry is gone
(``flow/flow.mk``, ``flow/skara_ct/eco.tcl``). signoff's notes on this kit
give the same way out. The clone was brought to 050675b, then to a097dfe
before the shift-mode step began (that commit changes only that step), and
``make final-skara_ct`` run again on its work folder from r7's
``5_3_fillcell.odb``:

- ``ECO_REROUTE=changed``: the same edits as before (two slew swaps, nine
  clock buffer swaps, nine flops onto leaves, 164 nets routed again), and
  the same stop on ``u_distributor/u_word3/txw_parity`` SE in its first pass.
  The round repeats exactly from the same database.
- ``ECO_REROUTE=signal``: the same edits, and the wires of 48,137 more nets
  destroyed; 1,508 nets (clock and supply) kept as routed. The detailed
  route took 65 minutes (peak 31.8 GB), with its passes at::

      28838 5155 3603 445 101 35 25 25 0

- the shift-mode step, with its own extraction of that layout and the
  sequential Liberty without the clock gates' arc condition (a097dfe): in
  shift mode hold +11.1 ps at SS and +2.2 ps at FF before, 28 clock buffers
  chosen; in function mode 26 of them kept (setup +15.6 to +12.0 ps at SS,
  hold +2.2 to +4.3 ps at FF, by its own extraction).
- the final stage (fill, GDS), about ten minutes.

Sign-off of r7
--------------

``signoff run signoff/skara_ct.toml --record -j 8`` in the clone's work
folder, 35 minutes::

    SIGNOFF FAIL skara_ct (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail ct_port: no run of its own has judged this GDS; see 'signoff help levels'

The partition's ``--release`` run above had gone to a folder of its own, so
no run under ``build/signoff`` had judged the partition's GDS, as ``make
signoff`` does before the top's run; for the same reason the top's power
(116.1 mW) left out the four partitions' own power (4 x 13.6 mW). Every
other check passed:

.. list-table::
   :header-rows: 1

   * - figure
     - r7 (sign-off)
     - r6 (sign-off)
   * - setup, func, SS
     - +12.0 ps
     - +7.3 ps
   * - hold, func, FF
     - +4.3 ps
     - +1.8 ps
   * - hold, shift, FF
     - +4.3 ps
     - +1.6 ps
   * - port registers from the mean arrival, SS
     - 47.3 ps (limit 50)
     - 29.9 ps
   * - clock-pin slew at TT
     - 46.4 ps (limit 60)
     - 52.8 ps
   * - max slew, SS
     - 308.9 ps (limit 320)
     - 313.3 ps
   * - routing
     - 0 violations, 0 shorts, 0 of 49,805 nets open
     - 0, 0, 0 of 49,812

The partition's ``signoff run signoff/ct_port.toml --record -j 5`` was then
run in the clone's default folder, as ``make signoff`` runs it (SIGNOFF PASS,
27 checks, 19 minutes; its recorded figures are the same as the signed
layout's), and the top's run again, 37 minutes::

    SIGNOFF PASS skara_ct: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the partitions counted, power at TT on the workload is 170.5 mW (r6:
170.5) and the static drop 1.58% on VSS and 1.15% on VDD (r6: 1.58 and 1.15).

Own checks on r7
----------------

``make checks`` in the clone: four-state and cells pass, and clocks pass for
the partition, but not for the top::

    check_clocks FAIL: core_clk skew 117.9 ps at slow, over 100 ps
    clock: core_clk   slow   8868 registers, insertion 415.4 to 533.4 ps, skew 117.9 ps, limits 595 and 100 ps
    clock: core_clk   fast   8868 registers, insertion 259.1 to 349.4 ps, skew 90.2 ps, limits 595 and 100 ps

Trunk arrivals at the six gates lie within 1.0 ps (140.3 to 141.3 ps at SS),
every gate enable meets one cycle with at least 404.3 ps, and the lanes'
skew inside the partitions is 3.3 to 18.6 ps. Sign-off has no skew limit of
its own (its clock_skew_ns figure reads the same 117.9 ps), so its clocks
check passes; the specification's 100 ps is this project's check.

Skew. The earliest registers hang on leaves 14 to 20 of ``port_clk[2]``
(415.4 to 421.5 ps at SS, at x 77 to 97 um, y 60 to 65 um); the latest on
leaves 0, 2 and 25 of ``port_clk[0]`` (530.0 to 533.4 ps, at x 29 to 58 um,
y 169 to 205 um), behind two long-wire buffers (``wire20545``,
``max_length20544``) from ``clkbuf_1_0_0``; next come the ungated leaves 26
to 29 (514 to 518 ps). The tree stage's log shows the cause: the balance
kept whole every subtree whose root net also clocks a register directly,
whatever its spread, and three such subtrees spread over 80 to 95 ps there
(``clkbuf_1_1_0`` of ``port_clk[0]``, 374.7 to 466.4 ps;
``clkbuf_1_1_0`` of ``port_clk[2]``, 365.9 to 446.0 ps;
``clkbuf_3_6_0`` of ``ungated_clk``, 298.3 to 393.3 ps). The check run on
r7's tree-stage database (placement parasitics) already reads 120.0 ps at
SS. r6 came out at 99.1 ps with the same balance.

The rest of the own checks, run with ``make -k check-four-state
check-flat-timing check-scan-shift``: four-state passes; scan shift passes
through all 20 chains (7,113 shift cycles on scan_clk, every scan flop on a
chain); flat timing fails on the same skew, with every load annotated, while
its slacks all hold::

    slack: func slow setup WNS 12.0 ps, TNS 0.0 ps
    slack: func slow hold WNS 13.6 ps, TNS 0.0 ps
    slack: func fast hold WNS 4.3 ps, TNS 0.0 ps
    slack: shift slow hold WNS 11.5 ps, TNS 0.0 ps
    slack: shift fast hold WNS 4.3 ps, TNS 0.0 ps
    flat_timing FAIL: core_clk skew 117.9 ps at slow, over 100 ps

The hand-off views of r7 were not built, and no ``--release`` run was made
on r7, since its own checks fail.

Tree balance changed (55869f2)
------------------------------

Two faults in ``post_cts.tcl``'s balance, read from r7's tree-stage log:

- A subtree whose root net also clocks registers directly was kept whole
  whatever its spread. In r7 six such nets had one register each on them,
  and three of their subtrees spread over 80 to 95 ps. Such registers now
  get a leaf buffer of their own (``split_leaf_N``) and the subtree is split
  like any other.
- The delay per buffer was measured as the rounds went, with a floor of
  5 ps, and carried from subtree to subtree. ``max_length20544`` of
  ``port_clk[0]`` (25 registers, 37.9 ps short) got one buffer that moved its
  middle by 1.6 ps, since it also took the larger input of
  ``max_length20544`` off the net before it, and then six more at 5 ps each;
  it came out at 557.1 ps against the target of 490.2 ps, and its registers
  set the late end of r7's routed skew. The step now starts at 20 ps for each
  subtree, is never taken as less than 12 ps, and each round is logged. With
  it the same subtree takes one buffer, then two, and ends at 488.7 ps.

The tree stage (``do-4_1_cts``) was run again on r7's placement in a scratch
folder, and ``scripts/check_clocks.tcl`` read each tree-stage database with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree stage on r7's placement
     - core_clk at SS
     - at FF
     - delay buffers
     - hold buffers
   * - r7 (balance before 55869f2)
     - 439.2 to 559.2 ps, skew 120.0 ps
     - 276.3 to 348.8 ps, skew 72.5 ps
     - 483
     - 2,628
   * - own leaves only
     - 463.1 to 560.3 ps, skew 97.3 ps
     - 278.0 to 349.8 ps, skew 71.8 ps
     - 696
     - 2,705
   * - 55869f2 (own leaves and step)
     - 463.1 to 524.9 ps, skew 61.8 ps
     - 278.0 to 345.3 ps, skew 67.3 ps
     - 692
     - 2,669

In r7 the check read 120.0 ps at the tree stage and 117.9 ps once routed.
A routed top with the new balance has not been built. A further clean-checkout
``make signoff`` (r8: a clone of 013b9a0, brought to 55869f2 before its
tree stage) reads 462.6 to 519.4 ps at SS (skew 56.8 ps) and 276.9 to
336.5 ps at FF (skew 59.6 ps) at its tree stage, with 2,683 hold buffers in
function and 1,466 in shift; the trunk's gate arrivals lie within 0.8 ps.
At global route r8 has no overflow (20.5% of the capacity used); its repair
there leaves setup at -3.2 ps on one endpoint
(``u_config/map_count[1][6]``, r7's worst path as well, -0.7 ps in r7 at
this stage) and inserts 154 hold buffers (r7: 74). Its detailed route had
begun when this record was written; r8's clean-checkout run was not finished.
The figures that ``signoff run --record`` wrote in the first clone's
runs/signoff.csv for r7 are not committed: runs/signoff.csv keeps the
release layout's (r6's).

What stands
-----------

- The partition: rebuilt exactly from a clean checkout, twice, and SIGNOFF
  PASS at the release bars (28 checks) on the first rebuild.
- The top: r6 (route_r6.rst) stays the release layout. r7, built by the
  committed targets from a clean checkout, passes sign-off (29 checks) but
  not the project's own clock and flat-timing checks (skew 117.9 ps at SS).
  The balance changes above are meant to close that in the next routed top.
