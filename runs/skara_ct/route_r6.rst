skara_ct third routed run (r6)
==============================

The top was built again from synthesis (flow and RTL of commits 7de883c to
this record's commit), on the views of the signed-off partition (third
routed run), on twelve threads at every stage.
Each change answers a miss of the second routed run (route_r5.rst).

.. list-table::
   :header-rows: 1

   * - second run's miss
     - cause
     - change
   * - gatesim: a stale word on ``beam_data`` in cycle 8 of the first core
       reset, on the synthesized netlist from one random start (seed 3)
     - the output word was registered from the data chain without a reset
       or a gate, and the chain holds whatever power-up left until it is
       flushed
     - RTL (7de883c): ``beam_data`` takes the chain's word only with a valid
       word, as ``beam_valid`` does, so it is zero whenever ``beam_valid`` is
       low, during reset too (doc/interface.rst says so now)
   * - max slew 464 ps at SS on ``scan_mode``'s net
     - ``buffer_ports`` passes over an input that the flow's SDC holds by
       case analysis, and ``repair_design`` leaves a net that a port drives,
       and a constant net, as they are
     - ``flow/skara_ct/resize.tcl`` puts a BUFx4 by the pin, and
       ``post_resize.tcl`` repairs the net behind it with the case analysis
       lifted (1 slew violation, 3 buffers)
   * - max slew up to 448 ps on 258 other pins (84 loads of one INVx4 in
       ``u_pair_port1``)
     - the repairs met the limit with estimated parasitics, and the routed
       wires read up to 40% more
     - ``SLEW_MARGIN = 25`` for every repair of the flow
   * - clock-pin slew 145.8 ps at TT on 4 flops
     - the tree builder left flops on a net that also drives leaf buffers, at
       the end of a long wire
     - after the tree, such flops go onto the nearest leaf
       (``flow/skara_ct/leaf_flops.tcl``): 3 moved in this run

Stages
------

- Synthesis to global placement: as before; the output gate adds 256 AND
  gates in ``u_memory/u_output``.
- Placement repair: 106 slew violations, 207 buffers in 103 nets; the second
  repair behind the ``scan_mode`` buffer: 1 net, 3 buffers.
- Tree: 3 flops moved onto leaf nets; the west port tap feeds 722 port flops
  and the east tap 513. The repair after the tree inserted 2,571 hold
  buffers in function (second run 1,038; the worst hold before it was
  -71.3 ps against -58.4 ps) and 1,535 in shift (1,527), and left one setup
  endpoint at -12.9 ps (``u_weight/u_stage2/out_valid``).
- Global route: no overflow after the extra passes; 1,238,754 um of wire
  (second run 1,212,717). The repair after it, at the 25% slew margin,
  found 292 slew and 5 capacitance violations and inserted 513 buffers in
  254 nets (second run: 77 and 163), met hold with 213 buffers (74), and
  left setup at -12.7 ps on 10 endpoints (``u_config/map_count``) with
  global-route parasitics.
- Congestion (``make congestion-skara_ct``, runs/skara_ct_congestion_r6.png):
  no gcell over its capacity on any layer; 1,463 gcells outside the macros
  at 90% or more, all in the SRAM pin channels.
- Detailed route: sixteen passes, 68.6 minutes, peak 30.5 GB, ended on its
  own with no violation::

      28740 7191 6453 1107 265 85 35 30 30 2 2 1 1 1 1 0

Repair round
------------

The round's own extraction of the routed layout read::

    eco: before repair setup 7.0 ps at slow, hold 16.7 ps at slow and -4.7 ps at fast, 0 setup and 3 hold endpoints failing, 2 pins over the slew limit, 0 over the capacitance limit

The three hold misses were registers of ``u_distributor/u_word2`` captured
65 ps after their launching register, and the slew misses two pins at 337 and
322 ps.

The routed repair (new buffers, incremental global and detailed route) was
started four times; each stopped seven minutes into the first pass of its
detailed route with::

    [ERROR DRT-1231] Pin u_scheduler/reset_count\[0\]$_SDFFE_PN0P_/SE does not have access point

The flop was not touched by any repair. The attempts added 38 cells at a hold
margin of 5 ps; then the same with the nets of every cell beside a new cell
routed again; then with new cells two sites from their neighbours; then with
the hold misses mended by swaps and 7 slew buffers left. The pin access step
itself reported no pin without an access point.

The round (``flow/skara_ct/eco.tcl``, flow of fff2ed2) now works in this order:

- flops far from their leaf buffer (over the 25 um cluster diameter) whose
  clock pin reads over 60 ps at the slow corner go onto the nearest leaf of
  the same tree, at most half as far: 6 flops of the memory pairs, the worst
  ``u_pair_port2/chain_data[225]`` at 43.8 um from its leaf and 251.2 ps
  (sign-off had read 245 ps at TT on the layout without them);
- swaps to the faster flavour, which keep the outline, the pins and every
  wire: the drivers of pins over the slew limit, and where the driver is fast
  already the cells that drive it (3 cells); and delay buffers on the clock
  path of a register that captures too late, nearest the register first,
  each kept only if its endpoint gains and neither setup nor the count of
  failing hold endpoints gets worse (7 buffers, 1.0 to 1.5 ps each)::

      eco: after the swaps setup 7.0 ps at slow, hold 16.3 ps at slow and 2.1 ps at fast, 0 setup and 0 hold endpoints failing, 1 pins over the slew limit, 0 over the capacitance limit

- the routed repair of what is left: 7 buffers in 8 nets for slew, no hold
  buffer; new cells two sites from their neighbours; the nets of the new
  cells, of the cells beside them and of the 6 moved clock pins routed
  again (163 nets);
- ``u_scheduler/reset_count[0]``, listed in ``ECO_ACCESS_CELLS``, takes the
  faster flavour, which gives it a pin access of its own, and its nets are
  routed again. With that, the detailed route ran through the point where it
  had stopped, and ended with no marker after eight passes (about 37
  minutes)::

      1551 277 233 5 3 2 2 0

A first run of that last step (a scratch copy of the script, on a copy of
the layout, without the flop moves) ended the same way, with
``1425 252 ... 2 0``; the swaps-only layout had been judged by a partial
sign-off run (slack pass; electrical 1 pin at 322.5 ps; clocks 6 pins over
60 ps at TT, the worst 245.0 ps), which is why the flop moves were added.

First sign-off run
------------------

The whole ``signoff run signoff/skara_ct.toml --record`` on that layout
(flow of fff2ed2) ended::

    SIGNOFF FAIL skara_ct (not signed off): 26 passed; failed: slack, clocks, electrical

- slack: ``hold/shift/FF -6e-06 ns, ingest_data[24] to
  u_ingest/word_data[24]$_DFF_P_/D; 1 of 21615 endpoints miss``. The round
  times function mode only; its own extraction read that path in shift mode
  at +9.3 ps.
- clocks and electrical failed only on their rows in signoff/pending, which
  the command now finds nothing under: clock-pin slew 52.8 ps at TT (limit
  60, second run 145.8), no pin over the slew limit (worst 313.3 ps at SS,
  second run 464.4).
- Everything else passed: routing (0 violations, 0 shorts, 0 of 49,812 nets
  open), drc, lvs, ir (1.58% VSS, 1.15% VDD), gatesim (every run from three
  random starts and all ones, on both netlists), setup +7.0 ps at SS and
  function hold +0.5 ps at FF, port registers 30.0 ps from the mean, power
  170.5 mW at TT on the workload.

Shift-mode step
---------------

``flow/skara_ct/eco_shift.tcl`` (7f31165) follows the round: a session in
shift mode, as sign-off reads it, picks clock buffer swaps for registers
whose shift hold at FF is under ``ECO_SHIFT_HOLD_MARGIN`` (10 ps, from the
9.3 ps that this extraction read where sign-off read -0.006 ps), and a
session in function mode applies each only if function setup and hold stay
met::

    eco shift: before, shift mode: setup 761.1 ps at slow, hold 26.0 ps at slow and 9.3 ps at fast, 0 hold endpoints failing
    eco: clock buffer wire20532 to BUFx16f_ASAP7_75t_SL for u_ingest/word_channel[1]$_SDFF_PP0_/D, hold +2.0 ps
    eco: clock buffer wire20535 to BUFx24_ASAP7_75t_SL for u_ingest/word_data[24]$_DFF_P_/D, hold +0.3 ps
    eco shift: after 2 swaps, func mode: setup 7.3 ps at slow, hold 16.2 ps at slow and 1.8 ps at fast, 0 hold endpoints failing

wire20535 is on the capture clock path of the path that sign-off failed.
The final stage ran again on that database (in a copy of the work folder,
while the first sign-off run still read the layout, and its results were
copied back), and the second whole sign-off run judged it.

Second sign-off run
-------------------

The whole ``signoff run signoff/skara_ct.toml --record`` on the final layout
(flow of 7f31165, signoff/pending empty)::

    SIGNOFF PASS skara_ct: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - second routed run (r5)
     - this run
   * - slack
     - +9.1 ps setup at SS, +1.9 ps hold at FF
     - +7.3 ps setup at SS; hold +1.8 ps at FF in func, +1.6 ps in shift
   * - clocks
     - clock-pin slew 145.8 ps at TT on 4 flops; port registers 38.9 ps
       from the mean
     - pass: clock-pin slew 52.8 ps at TT; port registers 29.9 ps from the
       mean
   * - electrical
     - 259 pins over the slew limit, worst 464.4 ps at SS
     - pass: no pin over, worst 313.3 ps at SS
   * - gatesim
     - the synthesized netlist failed at one random start (seed 3)
     - pass: every run from three random starts and all ones, on both
       netlists
   * - routing, drc, lvs
     - pass
     - pass: 0 violations, 0 shorts, 0 of 49,812 nets open; 258 rules run
   * - ir
     - 1.58% VSS, 1.15% VDD
     - 1.58% VSS (11.1 mV), 1.15% VDD (8.1 mV)
   * - power at TT, workload
     - 169.9 mW
     - 170.5 mW
   * - cell area (sign-off's cell_area), wire
     - 6,424 um2
     - 6,593.3 um2, 1,143,800 um of wire

Own checks on the final layout
------------------------------

``make check-four-state check-cells check-clocks check-scan-shift`` passed
(the clocks of the top again after the shift step, on its final database)::

    clock: core_clk   slow   8868 registers, insertion 432.4 to 531.6 ps, skew 99.1 ps, limits 595 and 100 ps
    clock: core_clk   fast   8868 registers, insertion 263.4 to 350.7 ps, skew 87.4 ps, limits 595 and 100 ps
    gates: slow trunk arrival (ps) local 147.2 memory 147.4 port0 146.5 port1 147.5 port2 146.9 port3 147.6, spread 1.1 ps, limit 30 ps
    skara_ct: 30735 logic cells (planned 31000, -265), of them 8868 flops and 16 clock gates
    skara_ct: 44912 standard cells in all; buffers: 4316 hold, 1465 clock tree, 6289 repair, 2102 port, 0 synthesis, 2 other; 3 tie cells
    all levels: 122335 logic cells (top and 4 x ct_port), target about 126000 within 10%, -3665 (-2.9%); 172572 standard cells in all

The skew at SS is 99.1 ps, 0.9 ps under the limit, against 78.9 ps in r5:
the latest registers are the memory pair registers of u_pair_port2 (480.1 to
531.5 ps at SS). One SRAM (u_pair_port1/u_pong) is clocked 13.7 ps after
the mean of its launching registers at FF, where the plan asks for about
45 ps ahead; the other nine are 2.2 to 38.1 ps ahead.
Both are traced below ("Skew, hold buffers and the late SRAM").

``make check-flat-timing`` passed in all four runs on the second sign-off
run's netlists and parasitics, with every load annotated (0 loads without
parasitics)::

    slack: func slow setup WNS 7.3 ps, TNS 0.0 ps
    slack: func fast hold WNS 1.8 ps, TNS 0.0 ps
    clock: core_clk    slow  36832 registers (27964 in partitions), insertion 432.4 to 531.6 ps, skew 99.1 ps, limits 595 and 100 ps
    clock: core_clk    fast  36832 registers (27964 in partitions), insertion 263.4 to 350.7 ps, skew 87.4 ps, limits 595 and 100 ps
    slack: shift slow hold WNS 16.2 ps, TNS 0.0 ps
    slack: shift fast hold WNS 1.8 ps, TNS 0.0 ps

Skew, hold buffers and the late SRAM
------------------------------------

These were traced afterwards on the databases of r5 and r6, each timed with
its own final extraction (``6_final.spef``, which gives the recorded spans of
432.9 to 511.8 ps and 432.4 to 531.6 ps at SS), and on each tree-stage
database with placement parasitics. No database was written.

Skew. The earliest register is the same in both runs, so the 20 ps are all at
the late end. 119 registers lie above r5's latest (511.8 ps), 111 of them
below the memory gate. The latest 72 (56 of ``u_pair_port2`` and 16 of
``u_pair_port0``, 526.8 to 531.6 ps) sit in the 8 um channel between
``u_pair_port0``'s SRAMs, and their clock runs 45 um south and back through
two more buffer levels than their neighbours' (``clkbuf_4_5_0``,
``clkbuf_5_11__f`` and ``wire20554``), on nets routed at 1.6 and 2.0 times
their bounding box. From ``clkbuf_3_2_0`` to their pins the clock takes
131.4 ps, against 69.4 ps in r5.

=====================================  ========================  ==========
r6 stage                               fanout, routed wire       out, SS (ps)
=====================================  ========================  ==========
``clkbuf_3_2_0_memory_clk_regs``       3, 64.4 um                400.2
``clkbuf_4_5_0_memory_clk_regs``       2, 90.6 um (box 44.3)     435.7
``clkbuf_5_11__f_memory_clk_regs``     2, 27.3 um                460.8
``wire20554`` (BUFx16f, L)             6 leaves, 70.7 um         488.4
``clkbuf_leaf_44_memory_clk_regs``     12 flops, 14.3 um         530.5
=====================================  ========================  ==========

The balance after the tree (``flow/skara_ct/post_cts.tcl``) kept the
subtree below ``clkbuf_1_0_0_memory_clk_regs`` whole, 1,625 sinks at 364.9
to 402.2 ps, because its spread (37.3 ps) was under ``CTS_SPLIT_PS`` (40 ps),
and set only its middle to the target. The 72 flops were then 511.9 to
515.1 ps at the tree stage, and the routed detour added about 16 ps to them
while the mean of all registers fell by 8.7 ps. The cells on the path are the
same from the tree stage to the final database: no swap of the repair round
or the shift step, no moved flop and no larger leaf cluster is on it.

Hold buffers. Counted by cell name (``holdN``) in each final database, r5
holds 3,894 hold buffers and r6 4,316, a rise of 422, of which 278 come from
the function repair at the tree stage and 142 from global route. The
2,903 that route_r5.rst gives for r5 is not what its final database holds,
and its tree-stage log reports 1,038 inserted where its database holds 2,293
HB4xp67 cells; neither difference was explained. The added buffers sit on
the SRAM write inputs, 201 in r5 against 426 in r6, mostly of
``u_pair_port1`` (148 to 303, launched by ``u_receive1``) and
``u_pair_local`` (0 to 82, and most of 158 more on the outputs of
``u_local_queue``). Those SRAMs are clocked less far ahead of their
launching registers than in r5 (+11.0 and +3.2 ps behind for
``u_pair_port1``, 16 ps ahead for ``u_pair_local``, at FF at the tree stage,
against 15 to 37 ps ahead in r5), so their 50 ps of input hold is met in the
data path. The worse hold before repair (-71.3 against -58.4 ps) is one flop,
``u_ingest/word_data[57]``, clocked 14.2 ps later than r5's worst endpoint.

The late SRAM. ``post_cts.tcl`` hangs each SRAM's clock buffer on the memory
tree net whose arrival suits the target and places the buffer at that net's
driver. In r6 both ``u_pair_port1`` SRAMs took ``clknet_3_4_0``, whose driver
stands 43 um east of their clock pins on the SRAMs' west edge. The wire to the
pong (55.7 um, 39.6 um of it on M2) costs 43.4 ps at FF, so its pin moved from
285.3 ps (r5, 3.7 um of wire) to 310.3 ps, while its launching registers moved
3.8 ps. The tree stage logged the SRAM clocks at 268.8 to 269.1 ps at FF,
which are the buffers' outputs: it timed the pins before their new wires had
parasitics. The target also counts from the mean of the whole memory tree,
about 9 ps later than this SRAM's launching registers on the port 1 tree.

For the next top run these point at three changes in ``post_cts.tcl``: a
balance that splits any subtree whose registers spread over a few tens of ps,
not only over 40; an SRAM clock buffer placed by its clock pin, with the pins
timed after the parasitics of the new nets are estimated; and an SRAM target
counted from its own launching registers. None is in the flow yet, since r6 is
the layout that the committed flow builds.

Not traced: slow-corner and shift-mode hold, the hold buffers of global route,
and sign-off's own extraction, which was not used here.

Release
-------

``signoff run signoff/skara_ct.toml --release`` on the same layout, with its
own output folder::

    SIGNOFF PASS skara_ct: 30 passed; not applicable: frozen, antenna, rebuilt, faults
