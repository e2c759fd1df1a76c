skara_ct first routed run
=========================

The top was built again from synthesis with the flow of commits 7de7d93 and
d572831, on the views of the second routed partition (813fec9), one corner a
session.
It differs from the tree run before it (tree_r3.rst) in three ways:

- the repair that follows global routing runs again (it had been left out
  after it stalled on the first tree);
- the tree balancing skips a clock load cell that drives no net, on which the
  post-tree script stopped (``invalid command name "NULL"``) in this run's
  first attempt;
- the outputs of the partitions' lane chains get a smaller output delay in
  function (0 in d572831, then 100 ps in 452d250, since sign-off refuses a
  zero budget; 500 ps before).

The tree stage of this run read the SDC of 7de7d93, with 500 ps on those
outputs; the global-route stage reads the project's SDC again before its
repair, and read d572831's, with 0.
Sign-off and the own checks read the SDC of 452d250, with 100 ps; a build from
a clean checkout uses that SDC in every stage.

Why the repair after global routing could run
---------------------------------------------

On the earlier tree the global route without repair read -87.0 ps of hold at
FF on 546 endpoints.
The worst path, ``u_pair_port2/chain_data[35]`` to ``chain_data[9]``, was
launched at 308.2 ps and captured at 448.1 ps, two registers of one memory pair
on two leaves of its tree::

     4   24.7   20.6   66.0  238.2 ^ clkbuf_1_0_1_memory_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
    ...
    13   29.2   16.7   56.8  420.1 ^ clkbuf_leaf_55_memory_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
                85.2   28.0  448.1 ^ u_memory/u_pair_port2/chain_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The router's guides put that leaf net on M1 to M3 only (12, 23 and 11 guide
boxes), while the tree nets above it lie on M4 to M6.
OpenROAD's global router holds only non-leaf clock nets to the clock layer
range, and the tree was balanced with M5 wire (flow/common/parasitics.tcl), so
only global-route parasitics show the leaves' extra delay.
A global route of the same database with the clock layer range set again in
the stage's session gave the identical route (1,271,755 um), which confirmed
that the range already applied to the non-leaf nets and cannot reach the
leaves.
The repair after global routing is the stage that sees that skew, so it runs
again.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - figure
     - tree run (tree_r3.rst)
     - this run
   * - hold buffers in function, in shift
     - 6,618, not read
     - 7,823, 1,696
   * - setup and hold WNS after the tree, func (ps)
     - +50.2 at SS, +14.2 at FF
     - -8.1 at SS, +13.1 at FF
   * - setup and hold WNS after the tree, shift (ps)
     - +783.6 at SS, +14.2 at FF
     - +806.0 at SS, +14.7 at FF
   * - standard cells, utilization
     - 48,358, 53.4%
     - 49,462, 53.5%

The four setup misses after the tree are the core chain outputs of the
partitions (worst ``u_port3`` to ``scan_out[16]``, -8.1 ps: 376.9 ps through
the partition's view, then 276 ps of wire and buffers across the top).
Their repair is left to the stage after global routing.

Global route and its repair
---------------------------

The router cleared its overflow in 21 extra passes (9 minutes), at the layer
adjustment of 0.22::

    Total          9694093       2057360           21.22%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1286698 um

The repair that followed inserted 134 buffers for slew and capacitance, then
met setup in 15 passes (six endpoints of the weight pipe's stage 1, from
-39.7 ps) and hold with 135 buffers (83 endpoints, from -41.9 ps, mostly
scan-in pins of ``u_pair_port2``), in 93 seconds.
``flow/common/report_stage.tcl`` on the result, with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup WNS at SS, failing endpoints (ps)
     - +3.8, 0
     - +757.8, 0
   * - hold WNS at SS and at FF (ps)
     - +16.3, +10.1
     - +16.3, +10.1
   * - standard cells
     - 49,726
     - 49,726

Detailed route
--------------

The first detailed route, on eight threads without an end to its passes, cut
its violations from 32,404 to 1,144 in 13 passes and 118 minutes::

    32404 10164 8837 3607 2899 2532 2423 2195 1961 1876 1369 1308 1144

The router's report after the tenth pass put 1,278 of its 1,369 violations
(Lef58EolKeepOut 634, Short 319, end-of-line spacing 152) in the box from
x 0 to 20 um and y 90 to 100 um, at the west edge's ingest pins; the rest of
the die was nearly clean.
That box held 1,927 cells: 1,706 hold buffers, 154 input buffers and taps.
The hold buffers come from the inputs' budgets, which count from the mean
clock arrival (``u_memory/u_output/collected[0]``, 297.9 ps at FF), while the
ingest registers hang on a leaf of the ungated tree clocked at 348.4 ps at FF;
each ingest bit took about six BUFx2 beside its pin::

    0.0  297.9 v input external delay
    1.6  299.5 v ingest_data[10] (in)
   12.1  311.6 v hold25036/Y (BUFx2_ASAP7_75t_L)
    ...
    9.9  388.3 v hold18337/Y (BUFx2_ASAP7_75t_L)
         348.4 ^ u_ingest/word_data[10]$_DFF_P_/CLK       (hold slack +26.0)

At about four minutes and a tenth fewer violations a pass, the router would
not have ended its 64 passes within the session, and the stage writes its
database only at the end, so the run was stopped and the detailed route
started again from the same global route on fourteen threads with
``DETAILED_ROUTE_END_ITERATION=8``, so that the top reaches GDS and sign-off
with the violations that remain.

A trial that pads the input and hold buffers within 30 um of an edge by three
sites before global routing (a hook of 40 lines, not committed) moved them
apart: the box then held 1,158 cells (1,000 hold buffers).
Its global route met setup (+0.9 ps) but its hold repair ended at -19.0 ps
against its 10 ps margin (RSZ-0064, 339 endpoints, 1,027 seconds), in the
memory pairs, and it was not routed for lack of time.
The cause that the next run has to remove is the input registers' clock
arrival: registers clocked at the mean arrival need no such buffers.
