H1: an H-tree for core_clk and fab_clk
======================================

Scratch runs of a changed flow/cts.tcl on run R4's placement (commit ae7372a), stopped after the first tree
report: the registers of core_clk and fab_clk in leaf clusters of 24 within 40 um, each leaf buffer and each
gate copy a leaf driver, and above them an H-tree of BUFx16f buffers from the core's centre, each region split
in two along its longer side down to a fixed depth, with a tap at each last region. The builder then made only
the rxa, rxb and tx trees. Figures at SS, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Variant
     - fab_clk first / median / last (ps)
     - core_clk median / last (ps)
   * - depth 6, taps driving every leaf driver of their region (up to 58)
     - 387 / 450 / 482
     - 754 / 941
   * - depth 5, taps driving groups of at most 6 leaf drivers
     - 388 / 431 / 470
     - 740 / 941
   * - depth 4, the same
     - 384 / 430 / 466
     - 739 / 941
   * - builder's tree, run R4 (for comparison)
     - 308 / 351 / 407
     - 358 / 475

The fab_clk path shows the cost of the structure: from the mux at 64 ps, the root buffer and two repair
buffers reach the first branch buffer at the core's centre at 198 ps, and the branch levels take 40 to 45 ps
each over 156, 132 and 108 um nets before they fall to about 25 ps, so the taps come out at 345 to 415 ps. The
core tree was worse still, because the macro clock buffers, fed from the nearest leaf's net by the existing
macro step, all landed on the mux's own net (23 loads over 469 um, 318 ps at the mux output); that step was not
adapted. The H-tree came out later than the builder's tree at every depth tried, so it is not used, and the
specification keeps the builder's tree.
