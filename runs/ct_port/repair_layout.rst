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
