Repaired partition layout
=========================

The repaired partition is the copy of 88669c3's patches (``make
repair-src``), laid out by the copy's own Makefile with the rebuild's
configuration (rebuild/ct_port) inside release 1.2's outline and pins, every
stage on 12 threads (``make repair-port``, build/repair/build). Placement,
the clock tree and global route ran on 12-29 from 09:53, the detailed route
from 10:50 to 12:41.

Flow
----

======================  ===========  =========================================
Stage                   Elapsed      Result
======================  ===========  =========================================
clock tree              2 min        setup +2.1 ps after repair, hold +15.0 ps
                                     (margin), 4,206 hold buffers
global route            7 min        no overflow after 4 extra iterations
detailed route          2 h 06 min   16,258 violations after the first pass,
                                     0 at the end, 16.9 GB peak
======================  ===========  =========================================

The tree's core-clock arrival in shift mode is 187.8 ps, against 185.5 ps in
the rebuild, so the top's trunk needs no change.

First sign-off run
------------------

``signoff run signoff/ct_port_repair.toml --record`` on this layout::

    SIGNOFF FAIL ct_port_repair (not signed off): 26 passed; failed: crossings, electrical

All timing is met at every corner and mode: the worst setup slack is
+91.8 ps at SS in function (``u_timebase/word_strobe`` to
``u_config.rx_slots[55]``), and the deeper TX FIFO push and TX start paths
of the repairs lie above it. Hold is +8.0 ps.

The crossings check found one crossing with no entry::

    u_tx_cdc.write_pointer[3] (core_clk) to u_tx_cdc.u_write_gray_sync.meta[3] (tx_clk)

The top bit of a Gray count equals the binary count's top bit. In the
repaired TX crossing FIFO both write registers take the same enable and
reset, so synthesis kept one flop for both, under the binary name. The
synchronizer still receives the Gray pointer, so the configuration lists the
bit with the other Gray pointers. ``--only crossings`` then passes (7 of 7).

The electrical check found 53 pins over the slew limit at SS in both modes,
all on one net (0.410 ns against 0.320 ns)::

    u_rx1_elastic/entry_gen[0].stored[4]$_DFF_P_/SE  0.320000  0.409896  -0.089896 (VIOLATED)

It is the scan enable of the rx1 elastic buffer, where a BUFx2 that the
flow's repair inserted drives 51 scan flops and a clock gate. The flow's
estimate of that net was under the limit. The routed wire is not.

Slew step
---------

repair/port_slew.tcl runs on the routed layout before the finish stage
(``make repair-port``), with its own extraction. It first gives each driver
of a pin over the limit the faster flavour of its cell, which keeps every
wire. That alone left all 53 pins over the limit, since the wire sets the
slew. repair_design then buffered the net on the extracted parasitics
(3 new or resized cells, none left over the limit in its session). The
new cells are legalized with every other cell locked. The nets on them and
on the cells beside them (85) are routed again incrementally, and the
result becomes ``5_route.odb``.

The step ran on 12-29 from 21:06 to 23:01. Its incremental detailed route
took 1 h 47 min (16.8 GB peak) and ended clean::

    iteration   0    1    2    3   4   5   6   7
    violations  947  443  423  22  2   1   1   0

Second sign-off run
-------------------

``signoff run signoff/ct_port_repair.toml --record`` on the finished layout,
then ``--release``::

    SIGNOFF PASS ct_port_repair: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ct_port_repair: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

==========================  ================  ================
Figure                      first run         second run
==========================  ================  ================
worst slew at SS            0.410 ns (53 pins 0.274 ns
                            over 0.320)
setup, func SS              +91.8 ps          +91.4 ps
hold, worst (shift FF)      +8.0 ps           +7.3 ps
cell area                   5,841.96 um2      5,842.61 um2
wire length                 199,446 um        199,479 um
TT power                    13.497 mW         13.499 mW
==========================  ================  ================

The worst hold path runs from ``scan_in[3]`` to a scan flop of the rx1
elastic buffer, beside the new buffers, and the worst function hold is
+12.5 ps at FF.

Views for the top
-----------------

The finish stage wrote the partition's views again. The LEF is unchanged.
The Liberty views differ from those of the first finish in about 2,330
lines each, by at most 1.5 ps at SS and 1.0 ps at TT and FF, since every
arc comes from the new extraction. The repaired top is laid out against the
views of the routed partition before the slew step (``make
repair-route-views``, written from the routed database with the step's
extraction), which equal those of the first finish byte for byte, so the
top resumed at detailed route from its global route on them. Sign-off of the
top reads the final views.

Own checks
----------

``make repair-checks-port`` on the finished layout passes::

    clock: core_clk   slow   7096 registers, insertion 167.0 to 202.3 ps, skew 35.3 ps, limits 595 and 100 ps
    clock: core_clk   fast   7096 registers, insertion 107.2 to 136.7 ps, skew 29.5 ps, limits 595 and 100 ps
    clock: scan_clk   slow   9566 registers, insertion 167.0 to 240.4 ps, skew 73.4 ps
    check_clocks PASS
    scan_shift: chain 0 (core) stitched with 2387 flops, inverted
    scan_shift: 2515 shift cycles, limit 2600
    scan_shift PASS

The lane and TX trees are within 20.6 ps of skew at SS. The layout picture is
runs/ct_port_routed_repair.png (``make repair-picture-port``).

Second build on another machine
-------------------------------

The build folder of these runs was lost with its machine. On 12-30 ``make
repair-port`` laid the partition out again from the same patches on a
replacement machine, from an empty build folder, every stage on 12 threads.
It repeated the runs above. The detailed route passed through the same
violation counts and ended clean, and so did the slew step::

    detailed route  16258 3040 2335 116 11 6 6 0   1 h 11 min, 16.7 GB peak
    slew step       947 443 423 22 2 1 1 0

The frozen check now starts from release 1.2's partition floorplan (``make
floorplan-ct_port``), where the outline is drawn and every pin is placed
from the pin plan, in place of release 1.2's routed partition, which that
machine did not hold. ``signoff run signoff/ct_port_repair.toml --record``
gives SIGNOFF PASS (28 checks, frozen 0 changes in ports, pins, pin order and
outline) and left runs/signoff.csv unchanged, since every recorded figure
equals the first build's (setup +91.4 ps at SS, hold +7.3 ps at FF, 5,842.61
um2, 199,479 um, 13.499 mW). ``--release`` in its own output folder gives
SIGNOFF PASS (29 checks), and ``make repair-checks-port`` passes with the
same figures as above (core_clk skew 35.3 ps at SS and 29.5 ps at FF, 2,515
shift cycles). The route views for the top (``make repair-route-views``)
were written from this build's routed database and extraction.

Third build, with the received-frame history and tags
-----------------------------------------------------

The copy of ba8d9cd's patches keeps every received-frame start in a
one-bit-per-cycle history in ``port_timebase`` and carries a tag from each
frame strobe to the words and status of its received frame, with three new
2-bit ports (``frame_tag``, ``rxw_tag``, ``status_tag``) on free tracks of
the core edge (repair/pins.patch). ``make repair-port`` laid it out on 12-31
from an empty build folder, every stage on 12 threads, inside release 1.2's
outline.

=========================  ================  ================
figure                     12-30 build       12-31 build
=========================  ================  ================
synthesized cells          24,264            26,872
cell area                  5,842.6 um2       6,232.9 um2
utilization                (not read)        70.5%
DRT violations by pass     16,258 ... 0      17,274 3,263 2,296 185 33 1 1 0
detailed route             1 h 11 min        1 h 08 min, 18.1 GB
pins over slew (step)      53                0, no cell swapped
setup at SS, func          +91.4 ps          +38.0 ps
hold at FF, func           +7.3 ps           +4.1 ps
power, workload            13.5 mW           15.3 mW
=========================  ================  ================

The worst setup path now runs from the link delay register into the RX slot
table's write (``u_config.rx_delay[1]`` to ``u_config.rx_slots[25]``), which
the history's read position shares.

``signoff run signoff/ct_port_repair.toml --record`` on this layout::

    SIGNOFF FAIL ct_port_repair (not signed off): 26 passed; failed: frozen, slack

The frozen check named the six new ports and four existing pins whose
predecessor in the edge order is now a new pin (``frame_strobe``,
``rxw_data[99]``, ``status_flags[0]``, ``status_parity``). Their places and
shapes are unchanged (``pins: 0 changes``), so signoff/ct_port_repair.toml
lists the ten names with the reason, and ``--only frozen`` then passes.

Slack fails on one shift-mode hold path, at every corner::

    hold/shift/SS: -0.007658 ns, scan_in[3] to u_rx1_elastic/entry_gen[21].stored[27]$_DFF_P_/SI; 1 of 20497 endpoints miss

Lane chain 3 now begins on an elastic buffer entry beside the pin, so the
scan input reaches it with no gate in between. A scripted hold step on the
routed layout (a buffer in front of that flop input, legalized with every
other cell locked and routed incrementally) was written and run once on
this layout. It found the one violator (-16.9 ps at slow on the step's
extraction) and placed a BUFx2 beside the flop (+37.1 ps on the placement
estimate), but its detailed route stopped at 90% of its first pass with 547
violations::

    [ERROR DRT-1231] Pin u_tx_fifo/entry_gen\[6\].word\[104\]$_DFF_P_/SE does not have access point

The legalized buffer covers the access point of a neighbouring flop's pin.
The step was not kept. The partition is not signed off on this build, the
failed run's figures were not kept in runs/signoff.csv, and ``--release``,
``make repair-checks-port`` and the picture of this layout are open.

Fourth build, with the TX tag and enable mends
-----------------------------------------------

The copy of 9b8b20a's patches counts link frames modulo 8 in the TX word
tags, keeps an unstarted link frame until a later T brings it back, and
clears the received-frame history while the RX group is disabled. Its flow
has one change: the shift-hold step at the clock tree stage repairs the scan
inputs with 40 ps more margin (repair/flow.patch), because the third build
lost more than 20 ps of hold on ``scan_in[3]`` between that estimate and the
route. The hold step on the routed layout (repair/port_hold.tcl) stays in as
a fallback. ``make repair-port`` laid the copy out on 12-31 from an empty
build folder, every stage on 12 threads, inside release 1.2's outline. Bench
simulations and a CI run shared the machine with its detailed route, which
took 2 h 48 min.

=========================  ================  ================
figure                     third build       fourth build
=========================  ================  ================
synthesized cells          26,872            26,923
cell area (no fill)        6,232.9 um2       6,279.3 um2
shift hold step, CTS       (not read)        45 buffers, +36.4 ps at slow
DRT violations by pass     17,274 ... 0      17,943 3,550 2,578 157 14 1 1 0
detailed route, peak       18.1 GB           18.4 GB
pins over slew (step)      0                 0, no cell swapped
shift hold, routed step    -16.9 ps          +35.5 ps at slow, no buffer
setup at SS, slew step     +38.0 ps          +22.6 ps
=========================  ================  ================

With the 40 ps added to the scan inputs, the tree stage's shift-hold step
read -20.4 ps at slow before its repair and +36.4 ps after it. On the routed
layout the hold step found no shift path under 2 ps (worst +35.5 ps at slow
on its own extraction) and changed nothing.

``signoff run signoff/ct_port_repair.toml --record`` on this layout::

    SIGNOFF PASS ct_port_repair: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with setup +22.6 ps and hold +10.8 ps and power 15.2 mW. The ``--release``
run was started beside it, before runs/signoff.csv held the new figures,
and failed only its record check (11 of 17 items); it was not run again.
``make repair-checks-port`` passes (clocks, and scan shift through four
chains of 2,555 flops in 2,683 cycles, against a bound of 2,700 set for the
repaired partition). The top has not been laid out against this partition.
