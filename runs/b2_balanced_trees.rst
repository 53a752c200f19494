B2: balanced macro clocks and repair at global route
====================================================

This run took placement P6 (commit cc8be75, 105,818 cells, 54.10% utilization, placed WNS -148 ps on
core_clk, TNS -8.0 ns over 352 endpoints) through the clock trees, repair and global route, and on into
detailed routing. Figures are at SS with placement parasitics unless a line says global route.

Clock trees
-----------

The first trees on P6, built as in run B1, clocked the table macros from 308 to 628 ps against a register
mean of 490 ps. The repair session then opened on

::

    0* | ... | -330.935 | -3682.4 | -67699.3 | 1368 | u_context.u_way0_bank0.u_macro/wd_in[109]

so way 0's macros, clocked 180 ps early, cost their write-data paths as much. A table macro's clock pin lies
at its north end, and its own buffer sits at the nearest row: beside the pin for way 0, whose pins face the
free rows west of the table, and 80 um away under the table for ways 1 and 2.

Two changes went into flow/cts.tcl and flow/backend_settings.tcl:

- The tree buffers, the clock gates and the clock muxes are SLVT cells. This took the mean core and fab
  arrival from 490 to 408 ps before balancing.
- Each macro clock is moved up its tree, one buffer level at a time, while that brings it nearer its
  domain's mean, and an early one is then padded with BUFx4 buffers. Four feeds moved and 18 padding
  buffers went in. The table macros now lie at 411 to 470 ps against a mean of 423 ps.

.. list-table::
   :header-rows: 1

   * - Trees
     - core and fab, first to last (ps)
     - skew SS / FF (ps)
     - rxa, rxb, tx skew (ps)
     - rxa, rxb, tx insertion (ps)
   * - as B1, on P6
     - 308 to 628
     - 320 / 233
     - 14, 20, 39
     - 195, 196, 271
   * - SLVT clock cells, macros balanced
     - 346 to 510
     - 165 / 127
     - 14, 18, 37
     - 167, 169, 234

The receive and transmit trees meet the 80 ps and 350 ps limits. core_clk and fab_clk together still miss
both. Grouped by the clock gate above them, gated registers arrive first (u_jam_ab's stage-1 gate at a mean
of 366 ps, the editors' line gates at 397 to 404 ps), and ungated registers last (u_context 410 to 505 ps,
u_events up to 506 ps). The tree builder takes a gate for a sink and hangs its registers below it, so gated
branches come out short.

Repair
------

.. list-table::
   :header-rows: 1

   * - Session
     - Before: setup WNS / TNS (ps), hold WNS SS / FF (ps)
     - After
     - Hold buffers
   * - func, SS and FF
     - -178.5 / -37,636, -109.8 / -104.7
     - setup -41.8 / -1,508, hold met
     - 4,743
   * - shift, SS and FF (40 scan-clock balance buffers)
     - hold -146.5 / -107.5
     - hold met
     - 573

Hold buffers total 5,316, 387.5 um2 of 17,794 um2 of cells: 2.18% against the 10% limit.

Global route
------------

Global route on M2 to M7 with the layer adjustments of flow/backend_settings.tcl had no overflow (usage
22.3%; M2 36.9%, M3 32.2%, M4 25.4%, M6 25.2%). The overflow over the exchange table seen in B1, on an
earlier netlist and floorplan, did not return.

Setup against global-route parasitics was -144.7 ps (TNS -16.4 ns), where the placement estimate had shown
-41.8 ps. Global route therefore became a stage of its own (flow/global_route.tcl), which repairs setup and
hold against those parasitics. Two tool problems shaped it:

- Repair inside an incremental global route stopped on ``[ERROR GRT-0229] Vertical edge usage exceeds the
  maximum allowed. (203, 169) usage=65535 limit=3400``, a wrapped counter. The stage repairs without it.
- A second global route in the same session kept the old routes of cells that legalization had moved
  (``[WARNING EST-0026] Missing route to pin``, over 1,000 times). The routing stage now routes the repaired
  design afresh in a new session.

.. list-table::
   :header-rows: 1

   * - Global route
     - setup WNS / TNS SS
     - hold WNS / TNS FF
     - overflow
   * - after the tree stage
     - -144.7 ps / -16.4 ns
     - -29.9 ps / -0.82 ns
     - 0
   * - after repair, routed afresh
     - -60.0 ps / -2.8 ns
     - -28.7 ps / -0.20 ns
     - 0

Repair added 125 buffers for slew, 28 for setup, resized 245 cells (173 of them to a faster threshold) and
added 388 hold buffers. The fresh route still misses hold at FF by 28.7 ps, on paths the repair saw as met.

Clock gates, tried on a copy
----------------------------

A further step pads each early clock gate's clock input with BUFx4 buffers until its registers' mean
arrival meets the domain's mean. On a copy of P6 it added 45 buffers and took core and fab skew from 165 to
134 ps at SS (107 ps at FF), with the last sink at 518 ps. It is in flow/cts.tcl for the next placement;
this run's database does not have it.

Detailed route
--------------

Detailed routing on 8 threads took 39 minutes (peak 23.3 GB). Violations fell over the iterations as
37,137, 5,004, 2,845, 76, 9, 9 and then 1 for the remaining 42 iterations. check_antennas found no
violation. The one left is

::

    violation type: Metal Spacing
        srcs: inst:u_counters.u_counter_bank.u_macro net:u_context.u_way2_bank0.rdata\[0\]
        bbox = (163.0320, 124.9440) - (163.0560, 124.9920) on Layer M4

The counters macro abutted the bottom of way 2, bank 0, whose lowest pin (rdata[0], 0.048 um above its
lower edge) then had no room for its M4 wire. Fill then stopped on ``[ERROR DPL-0050] No fillers found for
LVTN``, since only RVT fillers were listed. The floorplan now leaves 2.16 um between the counters macro and
the table, and fill lists the decap and filler cells of all three thresholds.

This database has no scan chains. The stitching script ran outside the flow in earlier runs, and placement
went from global placement straight to repair, so every scan_in net had one pin (``[WARNING RSZ-0104] Net
scan_in[9] only has one pin``). The flow now stitches the chains between global placement and repair.
Its GDS, views and sign-off figures are therefore only trials of the scripts; the figures of record come
from the next run.

Sign-off trial
--------------

The database was filled with the cells of all three thresholds outside the flow, streamed to GDS with
flow/stream_gds.py, and judged by a full ``signoff run`` with the configuration of commit f1f133d. Its
verdicts show what the flow still lacked:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Cause and what changed
   * - design, size, placement, grid, macros, lvs, equiv, gatesim, bench, coverage, power, parasitics,
       corners, sdc, constrained, exceptions, drc
     - pass
     - drc ran the kit's deck on 126 of 630 windows in 43 minutes
   * - structure
     - fail
     - no scan chains; evt_tkeep constant (now listed under [[allow]])
   * - crossings
     - fail
     - no [[crossing]] entries; with the entries now in signoff/fcj.toml the same database passes
   * - routing
     - fail
     - the one M4 spacing violation above
   * - slack
     - fail
     - setup -125 ps at SS (``u_context.slot[0]`` to ``u_jam_ab.abts_new[1]``); hold -5.6 ps at TT and
       -22.4 ps at FF in func, -52.9, -32.1 and -42.3 ps at SS, TT and FF in shift
   * - electrical
     - fail
     - 523 pins over the 320 ps slew limit, up to 1.33 ns, on the scan_mode net, which both modes hold by
       case analysis and repair therefore left unbuffered; placement repair now frees it
   * - clocks
     - fail
     - clock slew at TT up to 399 ps (``u_config.beat_count_q[3]``), 688 of 24,140 clock pins over 60 ps
   * - ir
     - fail
     - static drop 6.3% on VDD and 6.4% on VSS at the regfile macros of the south band, with the supplies
       fed at the 9 M9 pin shapes of each net

The project's own checks ran on the same database with the SPEF that flow/views.tcl extracted for each
corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check_clock_tree
     - FAIL: core and fab 317 to 525 ps at SS (skew 208 ps), 246 to 438 ps at TT, 211 to 394 ps at FF;
       rxa, rxb and tx within 80 ps of skew and 200 ps of insertion at every corner
   * - check_hold (func)
     - FAIL: SS 0, TT -5.6 ps (10 endpoints), FF -22.4 ps (369 endpoints); 5,704 hold buffers, 2.31% of cell area
   * - check_hold (shift)
     - FAIL: SS -39.3 ps (41), TT -9.8 ps (23), FF -15.4 ps (32)
   * - check_slvt
     - PASS: 1.67% of 112,972 cells
   * - check_utilization
     - FAIL: 55.43% on the outline of P6, against 53 +/- 2

The func figures equal signoff's. In shift mode the own check reads -39.3 ps at SS where signoff reads
-52.9 ps on ``rst_rxa_n`` to ``u_rxa_reset.stage1``; the two differ in how the scan-mode port budgets
are applied, which was not traced further.
