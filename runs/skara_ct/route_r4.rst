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

The bounded route ended after its eighth pass with 1,961 violations (the same
counts as the first route up to there, on 14 threads), in 61.5 minutes; fill
and the final stage followed, and the GDS merges the third routed partition's
GDS.

Net names
---------

The first ``signoff run`` on this layout stopped in every check that reads its
netlist::

    ERROR: Cannot add cell `\balance_0' because a signal with the same name was already created

The tree scripts had named 344 nets like the buffers that drive them
(``trunk_N``, ``balance_N``, ``sram_clock_N``), which Verilog does not allow,
and the same names left 220 nets without parasitics.
The scripts now name those nets with the suffix ``_out``, and
``flow/common/net_names.tcl`` stops the tree stage on any such net.
The same script, with ``NET_NAMES_RENAME=1``, renamed the 344 nets in this
layout's ``6_final.odb``; it failed on that database first::

    net names: 344 nets share an instance's name, the first trunk_2
    net names: 344 nets renamed with the suffix _out

Only names changed, so the GDS stands.

Sign-off
--------

The whole ``signoff run signoff/skara_ct.toml --record`` on the renamed layout,
with the reset crossings listed and the feed points written again for this
floorplan (commit 7151b25), took 27 minutes and ended with 22 checks passed
and seven failed, each of which ``signoff/pending`` lists (the rows were
written while that run was under way, so its verdict reads FAIL)::

    SIGNOFF FAIL skara_ct (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical

A further whole run with the pending rows in place gave::

    SIGNOFF FAIL skara_ct (not signed off): 21 passed; failed: levels; open: routing, ir, drc, lvs, slack, clocks, electrical
        fail ct_port: no run of its own has judged this GDS

The partition's picture target (``make picture-ct_port``), run between the two,
merged the partition's GDS again from the same final database, so the file
that the top reads is no longer the one that the partition's SIGNOFF PASS run
judged; in that run the partition's power also fell back to its Liberty view
(116.3 mW in all against 169.0 mW).
The partition's whole sign-off was then run again on the file on disk and
passed again (``SIGNOFF PASS ct_port: 26 passed``, the same figures); the
top's run on it is the next to make, and ``runs/signoff.csv`` keeps the top's
figures of the run before.

    FAIL  routing      3 of 32 items passed
        fail rules/Cut_Short/V2: 23 in .../routing/violations.txt: net1199 and net20485 at 6.849 96.039 um, ...
    FAIL  drc          3 of 11 items passed
        fail rule/M4.S.2: 116 of 'Min. horizontal spacing between M4 : 40nm' at (11.41, 97.55) in skara_ct, ...
    FAIL  lvs          6 of 7 items passed
        fail shorts: 79 shorts: VSS to net1139 to net1141 to net1151, net20849 to net21033 to weight_in_data[9], ...
    FAIL  ir           0 of 2 items passed
        fail drop/VSS: 34.257 % (at most 2.5), 240 mV at u_weight/u_stage1/out_data[245]$_DFF_P_ (5.319, 216)
        fail drop/VDD: 7.6539 % (at most 2.5), 53.6 mV at u_memory/u_pair_port2/u_ping/u_ram (211.572, 165.096)
    FAIL  slack        39 of 42 items passed
        fail setup/func/SS: -0.035945 ns (at least 0), weight_in_data[419] to u_weight/u_stage1/out_data[419]$_DFF_P_/D; 20 of 21838 endpoints miss
        fail hold/func/FF: -0.000641 ns (at least 0), u_memory/u_local_queue/entry_data[866]$_DFFE_PP_/QN to u_memory/u_pair_local/chain_data[98]$_DFF_P_/D; 1 of 21814 endpoints miss
    FAIL  clocks       5 of 10 items passed
        fail port_skew/func/SS/core_clk: 0.057966 ns (at most 0.05), u_weight/u_stage1/out_data[363]$_DFF_P_/CLK at 0.5499, mean 0.4919; 140 of 1556 port registers over
        fail slew/func/TT: 74.237 ps (at most 60), u_memory/u_pair_port0/chain_data[250]$_DFF_P_/CLK; 1 of 8831 pins over
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 815 pins over; worst u_memory/u_pair_port3/_3454_/A 2.075 ns (at most 0.32)

The slew item's worst pin is an input of an AND2 on ``net288``, which one
TIEHIx1 (``u_memory/u_pair_port3/_3426__289``) drives with 281 loads.
Routing, DRC and LVS all point at the west edge's crowded box.
Setup misses by 35.9 ps on the weight bus's stage 1, which the repair after
global routing had met with global-route parasitics (+3.8 ps).

Sign-off figures: setup -35.9 ps at SS and hold -0.6 ps at FF in func, +809.5
ps and -0.6 ps in shift; power 169.0 mW at TT (128.0 mW in the SRAMs and
partitions); 49,712 placed cells, utilization 53.5%; all_levels_cells
122,343 (logic cells: 30,743 in the top and 22,900 in each partition); clock
latency 508.5 ps and skew 137.8 ps.

Own checks
----------

``make check-clocks-skara_ct`` failed in both modes on the skew of the top's
registers, with extracted parasitics::

    clock: core_clk   slow   8831 registers, insertion 404.4 to 538.6 ps, skew 134.2 ps, limits 595 and 100 ps
    clock: core_clk   fast   8831 registers, insertion 246.5 to 367.5 ps, skew 121.0 ps, limits 595 and 100 ps
    gates: slow trunk arrival (ps) local 109.6 memory 109.8 port0 108.3 port1 110.0 port2 108.9 port3 110.2, spread 1.8 ps, limit 30 ps
    sram: u_memory/u_pair_local/u_ping/u_ram core_clk fast clock pin 226.2 ps, 1068 launching registers 270.7 to 293.4 ps, offset -49.0 ps from their mean
    sram: u_memory/u_pair_port2/u_ping/u_ram core_clk fast clock pin 263.5 ps, 273 launching registers 275.0 to 291.1 ps, offset -15.9 ps from their mean

The skew on the routed top is that of the leaf nets, which the router keeps
on M1 to M3 while the balancing used M5 wire (see above); the trunk and gate
arrivals stay within 2 ps.

``make check-scan-shift-skara_ct`` passed on the renamed layout: all 20
chains (the top's four of 2,207 and 2,208 flops and the partitions' sixteen)
shift through::

    scan_shift: chain 16 shifts through 6985 flops, inverted, as stitched
    scan_shift PASS

``make check-cells`` failed on the own count of placed cells::

    skara_ct: 49712 standard cells (planned 18000, +31712), 8831 flops, 15 clock gates, 18322 buffers, 8400 inverters
    all levels: 177372 standard cells (top and 4 x ct_port), target about 126000, +51372 (+40.8%)
    check_cells FAIL: 177372 cells are 40.8% over the target of 126000, more than 10%

``make check-flat-timing``, pointed at a copy of the netlists and parasitics
of the sign-off run before the last (the same layout), failed in all four of
its runs (func and shift, SS and FF), and its figures are not used: it
annotated no parasitics on 229,758 loads, which it counts as a failure::

    flat_timing: 229758 loads without parasitics, 2879 drivers without a load, 2941 loads across a partition edge
    flat_timing FAIL: 229758 loads without parasitics
    flat_timing FAIL: hold slack -66.8 ps in func at slow
    flat_timing FAIL: core_clk skew 139.9 ps at slow, over 100 ps
    flat_timing FAIL: hold slack -83.6 ps in func at fast
    flat_timing FAIL: core_clk skew 106.7 ps at fast, over 100 ps

Its clock figures (375.8 to 515.8 ps across top and partitions) rest on the
same partial annotation.
