C2: the fab register tree
=========================

Scratch runs of a changed flow/cts.tcl on run R5's placement (commit 99dd35a, the same placement as run R6's),
stopped after the tree stage, four to six threads on cores 0 to 6. Arrivals at SS with placement parasitics
and clock wires at M5's resistance, grouped by the kind of net that drives each sink. R4's row is its final
database with sign-off's SS parasitics.

.. list-table::
   :header-rows: 1

   * - Tree
     - Core registers (ps)
     - Fab registers (ps)
     - Gated registers (ps)
     - Core and fab skew (ps)
   * - R4 final, extracted
     - 329.8 to 414.3
     - 302.5 to 432.9
     - 322.6 to 392.6
     - 130.4
   * - R5 tree stage (the flow as committed)
     - 340.0 to 444.9
     - 357.4 to 446.8, median 422.3
     - 352.1 to 408.6
     - 106.8
   * - F2: the fab register tree's upper nets split by location (groups of 6 within 80 um)
     - 340.0 to 444.9
     - 356.8 to 446.8, median 382.9
     - 352.1 to 408.6
     - 106.8

The fab_clk registers without a clock gate, about 620 of them (cfg_rsp_data, evt_tdata, u_config.beat_data_q
and their like), sit in two places: the north-east quarter and the north-west corner beside the
configuration ports. The tree builder gives them three levels, and its level-1 nets are long: on R5's trees
``clknet_1_1_0_clk_fab_regs`` spans 252 um with 16 loads and ``clknet_1_0_0_clk_fab_regs`` 254 um with
3, where a wire buffer then takes 107 ps to the north-west leaves. Stage walk of the latest fab sink:

::

  u_fab_clock_mux.u_cell/Y        AO22x2_ASAP7_75t_SL   at  77.8
  fab_clk_balance_2, _1, _0       BUFx4_ASAP7_75t_L     at 114.0, 140.2, 168.9
  fab_clk_root21030/Y             BUFx16f_ASAP7_75t_SL  at 191.2   hpwl  89
  clkbuf_0_clk_fab_regs/Y         BUFx16f_ASAP7_75t_SL  at 241.4   hpwl  90
  clkbuf_1_0_0_clk_fab_regs/Y     BUFx16f_ASAP7_75t_SL  at 287.4   hpwl 254
  wire21028/Y                     BUFx16f_ASAP7_75t_SL  at 394.6   hpwl  89
  clkbuf_leaf_0_clk_fab_regs/Y    BUFx16f_ASAP7_75t_SL  at 445.6

Variant F1 built the fab_clk tree in a call of its own, with leaf clusters of 12 within 30 um, ahead of the
other trees; the second ``clock_tree_synthesis`` of the session stopped with CTS-0065 ("Normalized values in the
LUT should be in the range"), so the trees must be built in one call. F2 split the upper nets of the fab
register tree with at least 4 loads by the location of those loads, one BUFx16f per group: the 16-load net
became six groups and the fab median came 39 ps earlier, but the 3-load net was left whole and the extremes
did not move.

The core register tree alone spans 105 ps on this placement, so no change to the fab tree can bring the common
skew under 80 ps by itself. Its earliest sink (u_tx_b.acc_ctrl[4], 340.0 ps) is reached over nets of 92, 169,
76, 64, 28, 26 and 14 um; its latest (u_context.way_q[1][80], 444.9 ps) over nets of 92, 209, 169, 80, 112, 103
and 28 um, the same number of levels. The context engine's way registers lie in a band about 260 x 55 um
under the table macros, and the builder's lower levels there span 100 um or more. Neither variant is used. Not checked: routed figures, setup and hold after the
trees, the shift mode.
