Repaired top layout
===================

The repaired top is the copy of the functional repairs (``make
repair-src``), laid out by the copy's own Makefile with release 1.2's flow
and release 1.3's synthesis patch against the views of the repaired
partition's routed database (``make repair-route-views``), every stage on
12 threads, in build/repair/build.

First attempt
-------------

The first layout of the repaired top reached its detailed route on the
machine of 12-29, from a global route on the same partition views. At its
tenth pass it held 24 violations, when the machine was shut down. Its build
folder went with it, so neither its databases nor its logs remain.

Global route, and the scan output budget
----------------------------------------

On 12-30 the top was laid out again from synthesis, after the repaired
partition was rebuilt (runs/ct_port/repair_layout.rst). Its global route
overflowed nowhere (20.8% of the M2 to M7 capacity used after 23 extra
iterations), and held hold at both corners, but read setup -164.2 ps at SS
with 23 endpoints failing after the flow's repair::

    scan_out[2] (output)                                  1037.15 1201.30 -164.15 (VIOLATED)
    u_config/map_count[0][6]$_SDFFCE_PN0P_/D              1457.17 1485.16  -28.00 (VIOLATED)
    u_config/map_count[2][6]$_SDFFCE_PN0P_/D              1465.23 1493.17  -27.94 (VIOLATED)
    ... 19 more map_count endpoints, -21.9 to -0.6 ps

The worst path is the function-mode output of the top's scan chain 2. The
top's four chains take the four quarters of the die, cut at the median
height and then at the median x, while every scan port sits on the west
edge, so the chains of the east quarters run back across the SRAM channel.
Chain 2 ended on ``u_scheduler/u_lane_sync/q[0]``, 246 um from its pin, and
its return wire took eight repeaters and 547 ps after global route, where
the budget was 500 ps of output delay (repair_timing stalled at -163.5 ps).
The stitch report of that placement::

    scan stitch: chain 0 ... 82 um back, ends on u_memory/u_pair_local/word_state[236]
    scan stitch: chain 1 ... 243 um back, ends on u_memory/u_receive2/word_data[227]
    scan stitch: chain 2 ... 246 um back, ends on u_scheduler/u_lane_sync/q[0]
    scan stitch: chain 3 ... 173 um back, ends on u_scheduler/lane_count[6]

The detailed route had started on that global route and was stopped after
two passes (29,774 and 7,012 violations) once the path had been read.

A stitch order that runs out through one half of each quarter's clock groups
and back through the other was tried on the same placement. It left chains
2 and 3 ending 189 and 249 um from their pins, since an east quarter cannot
end nearer the west edge than the die's middle, and it was not kept.

In function the chains carry no data, and sign-off's bar for the scan
outputs there is 0.1 ns of output delay. The copy's constraints
(repair/constraints.patch) give scan_out 2 and 3 the lane chains' 100 ps in
place of 500 ps, with the reason in the SDC, and the top was laid out again
from synthesis with them. The decoder paths into ``map_count`` are the
configuration decoder's, which release 1.3's ECO left as the top's worst
path (+13.0 ps after its setup step of flavour swaps); they are left to the
repair round on the routed layout (flow/skara_ct/eco.tcl), which reads setup
on extracted parasitics and rebalances the core tree.

That layout was lost with its build folder before its global route had been
read, when the machine was replaced. The top is now laid out once more,
with the received-frame tags of commit ba8d9cd, against the views of a
partition routed again with them.

Global route against the tagged partition
-----------------------------------------

``make repair-top-grt`` on 12-31 laid the top out from synthesis against the
routed views of the third partition build (runs/ct_port/repair_layout.rst),
with the new scan output budget. Global route took 24 min with no overflow
(46,054 cells placed). The function-mode report after the flow's repair::

    slack: slow setup WNS -14.7 ps, TNS -58.8 ps; hold WNS 23.7 ps
    slack: fast setup WNS 192.3 ps; hold WNS 6.3 ps
    Startpoint: u_ingest/word_data[34]$_DFF_P_
    Endpoint: u_config/map_count[0][6]$_SDFFCE_PN0P_

Shift mode meets setup and hold at both corners. ``scan_out[2]`` and
``scan_out[3]`` no longer appear among the failing endpoints, so the -164 ps
of the second layout is gone. The decoder's ``map_count`` paths remain, as
in release 1.3's ECO, and are left to the repair round on the routed layout
and, if needed, the setup step of flavour swaps. The congestion map is
runs/skara_ct_congestion_repair.png. The detailed route, repair round,
finish, sign-off runs, own checks and hand-off views have not run on it.
