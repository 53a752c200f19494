R3: placement that meets timing, an outline for the ECO's growth, and the ECO inside the first route's guides
=============================================================================================================

Run R3 is ``make signoff BACKEND_CPUS=0-7`` in a clone of the repository (8 threads), started at commit b8aecb2
and carried to commit 5ac16bf by pulling each later commit into the clone before the first stage that reads
what it changed: 94b0615 (records and the pending list), 020646e (the ECO's 20 ps setup margin, before the ECO
began) and 5ac16bf (the CI floorplan check, which no stage of ``make signoff`` reads). No stage was restarted
and no stamp was edited. The synthesis change of commit 3da02a9 (registers kept from merging, run V1) came
after R3's synthesis and is not in R3's netlist. The layout picture was written with ``make image``.

Changes since R2, each from R2's reports or a scratch run:

.. list-table::
   :header-rows: 1

   * - R2 miss
     - Diagnosis
     - Change, commit
   * - placed WNS -107.6 ps (P8)
     - setup repair at placement worked on a path that no mode times (scan_en freed: chain ends to their
       scan outputs, -590 ps) and stopped after 16 buffers; the placement estimate was optimistic against a
       global route (P9a)
     - scan_en and scan_mode held again before setup repair; a second repair on a global route's parasitics
       (d871041); a fifth slot-2 copy for the context engine's other readers (6ba90a5). P9c and R3: met
   * - utilization 56.01%
     - the outline was sized with B2's growth of 1.08, before the ECO existed; R2 grew 1.19
     - growth 1.19, core 309.744 x 221.400 um (70d1d18)
   * - setup -110.7 ps on 624 endpoints, hold -27.9 ps at FF after the second route
     - the second route's fresh global route moved the wires that the ECO had repaired against (E1)
     - the ECO keeps the first route's guides and the final pass routes inside them (b8aecb2); 20 ps setup
       margin (020646e)
   * - electrical: 640 ps at the scan clock's balance buffers
     - scan_clk's port wires are repaired by no stage
     - repair_clock_nets in the tree stage's shift session (b8aecb2)
   * - shift hold on gated registers
     - the tree stage's shift session held scan_en at 1, so no edge passed the ICGs
     - scan_en freed there as in the ECO (b8aecb2)
   * - 30 minutes of hold repair at global route for 22 buffers
     -
     - dropped (b8aecb2)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 1.3 + 0.4 + 1.8 min
     - 102,174 cells, 15,047.7 um2; core 309.744 x 221.400 um
   * - placement (global, scan stitching, repair, report)
     - 7.4 + 0.5 + 6.5 + 1.9 min
     - 111,197 cells (6,227 taps), utilization 49.55%; every clock met with global-route parasitics (worst
       core_clk endpoint +2.6 ps), the same figures as P9c
   * - clock trees and repair at SS and FF, func then shift
     - 7.8 + 5.2 + 3.8 min
     - core and fab 371 to 514 ps at SS, skew 143 ps on the estimate (R2: 350 to 575, 225 ps); rxa 27,
       rxb 9, tx 51 ps; 12,767 hold buffers (4.79%); the shift session, with scan_en freed, started from hold
       -192.2 ps at SS on the gated registers and ended at -11.8 ps at FF
   * - global route with setup repair
     - 7.7 min
     - before repair: setup -84.7 ps at SS, hold -30.2 ps at FF (not repaired here)
   * - first detailed route
     - 54.6 min
     - 0 violations
   * - timing ECO, func then shift
     - 8.0 + 2.9 min
     - extracted: setup -136.0 ps on 135 endpoints, hold -79.5 ps at FF on 1,074; the func session added 4,864
       cells, the shift session 109; no untouched net's guide changed; the ECO's estimate after repair met
       setup and hold at SS and FF in both modes
   * - final detailed route inside the kept guides, fill, GDS
     - 53.1 + 0.3 min
     - 0 violations
   * - GDS and views (SS, TT, FF; func and shift)
     - 0.3 + 12 min
     - the SPEF of each corner and a Liberty model per mode and corner
   * - ``signoff run --record`` and the own checks, side by side
     - 42 min
     - below

Sign-off
--------

``signoff`` on R3: **SIGNOFF OPEN**, 23 checks passed; open: rtl, slack, clocks, electrical, each under its
row in signoff/pending. Figures (runs/signoff.csv): setup slack -66.3 ps, hold slack -9.4 ps, power 164.7 mW,
cell area 19,817 um2, wire length 1.17 m, 102,153 synthesized cells as the size check counts them.

.. list-table::
   :header-rows: 1

   * - Check
     - R3
     - R2
   * - slack
     - setup -66.3 ps at SS on 25 endpoints (0.76 ns in all; 24 in the context engine, one tx_clk skid
       register); TT and FF met; hold -9.4 ps at FF in both modes on one endpoint (an SI pin in u_config),
       met at SS and TT
     - setup -110.7 ps on 624 endpoints (17.6 ns); hold -3.8 / -16.4 / -27.9 ps at SS / TT / FF
   * - clocks
     - clock slew 313 ps at TT on 109 of 24,754 clock pins (limit 60), worst u_config.header_q[63]
     - 162 ps on 115 pins
   * - electrical
     - 71 pins over 320 ps at SS, worst 387 ps; the 16 scan outputs have no port buffer (buffer_ports ran
       with scan_en held at 0; mended in b43155f)
     - 289 pins, worst 640 ps (scan clock balance buffers)
   * - rtl
     - 2,906 of 26,384 registers unpaired (merged registers; V1 shows the cure, commit 3da02a9)
     - 2,911
   * - ir
     - pass: 2.39% on VDD, 1.72% on VSS
     - pass: 1.63%
   * - every other check (size, structure, design, bench, coverage, mutants, equiv, gatesim, crossings,
       placement, macros, grid, routing, drc, lvs, power, parasitics, corners, constrained, exceptions, sdc,
       goals)
     - pass
     - pass

The flow's own timing on the final database (extraction with the kit's rules, func, SS and FF) gave the same
setup and hold figures as sign-off.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - R3
   * - check_clock_tree
     - FAIL: core and fab skew 161 ps, insertion 499 ps at SS (137 / 402 at TT, 123 / 352 at FF); rxa 27,
       rxb 8, tx 47 ps of skew
   * - check_hold, func and shift
     - FAIL: -9.4 ps at FF on one endpoint, met at SS and TT; 17,633 hold buffers, 6.43% of cell area
   * - check_slvt
     - PASS: 1.42% of 131,069 cells
   * - check_utilization
     - PASS: 52.30% (53 +/- 2)
   * - scan_shift
     - PASS: 16 chains, every flop and lockup latch compared
   * - xcheck (Icarus four-state)
     - FAIL: Icarus does not compile commit 6ba90a5's fifth slot-2 copy (a variable driven both by continuous
       assignments and by always_ff blocks). Commit cfd33dd holds the copy in registers of its own, with the
       same function and the same 61 registers after synthesis; xcheck passes on it (824 samples, no unknown
       control output), and so do design and bench. R3's netlist is from the earlier text.

What R3 leaves
--------------

The 25 setup endpoints run through the context engine's allocation-way choice into the 128-bit kept entry
(``kept_entry_q``) and into the table macros' inputs; the ECO's estimate had met them with its 20 ps margin. The
one hold endpoint is an SI pin at FF. The core and fab trees' skew comes from their upper nets. A further ECO
round on R3's routed database, or a next run, would take the synthesis of commit 3da02a9 (rtl), the port
buffers of commit b43155f (electrical) and the RTL text of commit cfd33dd.
