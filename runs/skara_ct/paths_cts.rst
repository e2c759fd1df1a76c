skara_ct worst paths after the clock tree
=========================================

Excerpts from ``flow/common/report_stage.tcl`` on ``4_cts.odb`` of the run
with balanced trees and clock net repair by the tree builder, with placement
parasitics.

Function, slow corner, setup
----------------------------

The 28 failing endpoints are all weight bus inputs into stage 1.
The input carries twelve hold buffers, which the fast corner asked for
because the stage 1 registers sat 106 ps behind the mean arrival there, and
the same registers sit 70 ps ahead of it at the slow corner::

    clock network delay (propagated)          511.0  (reference register)
    input external delay                      500.0  1011.0
    weight_in_data[388] (in)                         1025.6
    12 x BUFx2_ASAP7_75t_L (hold and input)          1434.3
    u_weight/u_stage1/out_data[388]$_DFF_P_/D         1438.0
    clock network delay (propagated)          432.8  1432.8
    clkbuf_3_0_0_ungated_clk_regs to clkbuf_leaf_1     97.5 slow, 92.0 fast
    slack                                             -60.8

Logic depth of the worst register paths (start, end, cells)::

    weight_in_data[388] -> u_weight/u_stage1/out_data[388] D     12  -60.8 ps
    weight_in_data[378] -> u_weight/u_stage1/out_data[378] D     12  -50.6 ps
    weight_in_data[374] -> u_weight/u_stage1/out_data[374] D     12  -50.0 ps

Function, fast corner, hold
---------------------------

::

    weight_in_data[64] -> u_weight/u_stage1/out_data[64]$_DFF_P_/SI
    clock network delay 279.3, 12 BUFx2, capture clock 385.4
    slack                                             +9.9 (margin 10)

Shift, slow corner, setup
-------------------------

Shift paths are limited by the resets' bound, +787.6 ps
(``p3_tx_rst_n`` to ``u_scheduler/u_lane_sync/meta[9]``, 2 cells).

Shift, fast corner, hold
------------------------

::

    u_memory/u_local_queue/entry_data[681]/CLK        279.4
    QN, INVx1, AO22x1, OR3x1, BUFx2 (hold)             359.4
    u_memory/u_pair_local/chain_data[169]/SI capture   350.6
    slack                                             +14.6 (margin 15)
