ct_port slew ECO attempt
========================

The second routed partition fails max slew at FF on the 23 farthest loads of
``u_tx_cdc/net3618``, the read select of the TX crossing FIFO (113 loads on one
BUFx10_ASAP7_75t_L), with 328.6 ps against 320 ps.
With placement estimates the far loads see 159.5 ps and with extracted
parasitics 328.6 ps, so the wire's resistance sets the slew and a larger
driver would not remove it.

An ECO on a copy of the routed database moved the 56 loads beyond the median
distance onto one new BUFx6f at their centroid; legalization moved only that
cell.
Routing it failed in both forms that were tried:

- with the routed wires kept and the changed nets' wires destroyed, the
  detailed router ran track assignment on all 143,529 wires and counted
  489,125 violations at 30% of its first pass, a full route, and was stopped
  after 12 minutes;
- with the guides of untouched nets cleared, it reported 1,041,633
  violations, broken connections on untouched nets (``scan_in[1]``,
  ``net735``) and ended with a segmentation fault after 26.7 minutes.

No figures after the ECO exist, and the ECO script was not kept.
The next attempt splits the net before routing (in the flow, so that the
partition's normal route stage takes it), at the cost of one route of the
partition, about 95 minutes on eight threads.
