Clean-checkout run (r7)
=======================

``make signoff`` ran on a fresh clone of commit 0bebea8, whose build folder
was empty, on one machine session, from 14:25 on.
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
The flow is therefore not repeatable bit for bit at a fixed thread count
from detailed placement on; its databases also differ from the macro
placement stage on, though every instance, blockage, row and net reads the
same there, and the cause was not found.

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

Every stop so far, in r6 and r7, fell on a scan pin (SE or SI) of an
``SDFHx1`` flop that no repair touched, and each retry moves the stop to
another such pin, so the retry is a workaround that has not yet ended a
round. The shift-mode step, the final stage and sign-off of r7 were not
reached, and neither was the rest of ``make signoff`` (the partition's
``--record`` run, the own checks and the hand-off views).

What stands
-----------

- The partition: rebuilt exactly from a clean checkout, and SIGNOFF PASS at
  the release bars (28 checks).
- The top: r6 (route_r6.rst) stays the signed-off layout. A clean checkout
  builds a different top from detailed placement on, whose timing at the
  repair round is better than r6's (+17.1 ps setup, +2.0 ps hold at FF after
  the swaps), but whose repair round has not yet finished its route.
