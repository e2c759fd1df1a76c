Floorplan check of the top
==========================

The floorplan check (scripts/check_floorplan.tcl) had never run on the top.
Its plan for ``skara_ct`` named no edge for ``config_error``, which
flow/skara_ct/pins.tcl places on the west edge beside the clock and reset
pins, so on any top it stopped there::

    check_floorplan FAIL: port config_error[0] has no planned edge
    check_floorplan FAIL: port config_error[1] has no planned edge

The plan now puts ``config_error*`` on the west edge, and ``make checks``,
``make checks-eco`` and ``make checks-retime`` run the check on the top's
final database against the top's floorplan (``make check-floorplan-top``).
``make check-floorplan-top-bad`` turns ``u_port2`` from MX to R0 in place
(tests/cases/unmirrored_port.tcl), which the check refuses::

    check_floorplan FAIL: macro u_port2 (ct_port) is R0, planned MX

Run
---

No top layout of record was on the machine: its build folder was lost with
the machine, and release 1.2's flow was being rebuilt from an empty folder.
The check ran on a floorplan of the top built for it alone (release 1.2's
RTL and flow, synthesis and floorplan on four threads, against the rebuilt
partition's views, whose LEF equals release 1.2's), as both the placed and
the floorplan database::

    utilization: 52.2% at floorplan, 52.2% placed, planned 52%
    pins: 2132 signal ports against 4 planned edges
    macros: 14 checked for orientation and keep-out
    layers: flow routes to M7, planned M7
    scan: 8866 scan flops, 2 reset synchronizer stages, 0 lockup latches
    scan: the flow's DONT_USE_CELLS bars DFFHQx4, which has no scan twin
    check_floorplan: passed

On a floorplan no standard cell is placed yet, so the keep-out test had
nothing to find. The placement of release 1.2's top (``3_place.odb``), from
``make flow`` on this machine with an empty build folder, passes as well, no
standard cell inside a keep-out::

    utilization: 52.2% at floorplan, 52.7% placed, planned 52%
    pins: 2132 signal ports against 4 planned edges
    macros: 14 checked for orientation and keep-out
    layers: flow routes to M7, planned M7
    check_floorplan: passed

and refuses ``u_port2`` turned to R0 on it.

Routed top
----------

The same build of release 1.2's top then routed (``5_3_fillcell.odb``, the
routed and filled layout before the flow's repair round, of 7d03202's
``make final-skara_ct``). ``make check-floorplan-top
FLOORPLAN_TOP_ODB=.../base/5_3_fillcell.odb`` passes on it::

    utilization: 52.2% at floorplan, 53.5% placed, planned 52%
    pins: 2132 signal ports against 4 planned edges
    macros: 14 checked for orientation and keep-out
    layers: flow routes to M7, planned M7
    scan: 8866 scan flops, 2 reset synchronizer stages, 0 lockup latches
    check_floorplan: passed

and ``make check-floorplan-top-bad`` on the same database refuses the copy
with ``u_port2`` turned to R0::

    check_floorplan FAIL: macro u_port2 (ct_port) is R0, planned MX

Not run
-------

The repair round, finish stage and release 1.3's ECO of that build did not
run: the repair round's detailed route needs about 31 GB, and beside the
repaired partition's detailed route (17 GB) the machine ran out of memory,
which stopped the round. The check has therefore not run on release 1.3's
layout of record. It runs on the repaired layout in ``make repair-checks``,
which has not run yet.
