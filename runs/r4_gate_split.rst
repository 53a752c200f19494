R4: clock gates split by location, the outline fixed, registers kept in synthesis
=================================================================================

Run R4 is ``make signoff`` in one clone of the repository (8 threads on cores 7 to 14). Synthesis, floorplan,
grid and placement ran at commit ae7372a (the locked die-area goal and the fixed outline, with commits 3da02a9,
cfd33dd and b43155f from after R3). The clone was then brought to commit 46f60df and make reran the stages
from the clock trees on; after its tree stage showed 167 ps of skew (run C1), the first detailed route was
stopped and the clone brought to commit 704b56f, so make reran the clock trees, the global route and every
later stage once more. No stamp was edited. Commits after 704b56f are not in R4: 6a43c47 (root pad by the
common spread, run B1), 037eb1d (the rule-slot fix and its bench case), bdd4a59 (tie cells, crossings), the
testbench cases of dc69d23, and documents. The bench and mutants checks of R4 therefore ran R4's own bench.
Before the crossings check was run again (below), bdd4a59's signoff/fcj.toml was copied into the clone.

Changes since R3, each from R3's reports or a scratch run:

.. list-table::
   :header-rows: 1

   * - R3 miss
     - Diagnosis
     - Change, commit
   * - clock slew 313 ps at TT on 109 pins; core and fab skew 161 ps, insertion 499 ps
     - one gate per enable drove up to 1,391 registers over up to 250 x 100 um through a subtree of its own
       (C1); upper clock nets of up to 266 um
     - gates split into groups of 24 within 50 um, one copy at each group's centre, gated nets left to the
       copies, branch buffers every 50 um, long clock wires repaired (46f60df); the builder's gate clusters
       held to 50 um (704b56f)
   * - setup -66.3 ps on 25 endpoints after the ECO's estimate had met them with 20 ps
     - the final route lost 86 ps or more against the ECO's estimate on the context engine's loop
     - ECO setup margin 40 ps (46f60df)
   * - hold -9.4 ps at FF
     - the 10 ps ECO hold margin left one SI pin short after the final route
     - ECO hold margin 15 ps (46f60df)
   * - 71 pins over the slew limit; the scan outputs without port buffers
     - repair buffers' inputs on long nets; buffer_ports ran while scan_en was held
     - 20% slew and load margins in the ECO's electrical repair (46f60df); port buffers after scan_en is freed
       (b43155f)
   * - rtl: 2,906 registers unpaired; xcheck could not compile the RTL
     - registers merged in synthesis (V1); one variable with two kinds of driver
     - registers kept (3da02a9); the fifth slot-2 copy rewritten (cfd33dd)

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, grid
     - 1.1 + 0.3 + 1.5 min
     - 102,734 cells, 15,118.4 um2; core 309.744 x 221.400 um, fixed
   * - placement (global, scan stitching, repair, report)
     - 7.3 + 0.4 + 6.8 + 1.9 min
     - 111,112 cells, utilization 49.40%; core_clk -1.6 ps on 5 endpoints with global-route parasitics,
       every other clock met
   * - clock trees and repair at SS and FF, func then shift
     - 10.1 + 4.8 + 2.8 min
     - 703 gate copies, 525 gate pads, 5 macro pads, 2 root pads; core and fab 305.5 to 427.4 ps at SS, skew
       121.8 ps on the estimate; the enables of the copies started at -960.3 ps of setup at SS and were repaired
       to 0; 5,515 hold buffers (2.14%)
   * - global route with setup repair
     - 8.3 min
     - before repair: setup -102.2 ps at SS, hold -23.2 ps at FF
   * - first detailed route
     - 58.1 min
     - 0 violations; global-route estimate setup -45.6 ps, hold -36.0 ps at FF
   * - timing ECO, func then shift
     - 9.1 + 3.3 min
     - extracted: setup -63.6 ps on 124 endpoints, hold -45.3 ps at FF on 926; the func session added 7,685
       cells, the shift session 387; the ECO's estimate met setup and hold at SS and FF in both modes
   * - final detailed route inside the kept guides, fill, GDS
     - 63.1 + 0.3 min
     - 129,066 nets routed, 0 violations
   * - views (SS, TT, FF; func and shift)
     - 12.4 min
     - the SPEF of each corner and a Liberty model per mode and corner
   * - ``signoff run --record`` and the own checks, side by side
     - about 45 min
     - below

Sign-off
--------

::

  PASS  size, structure, design, bench, placement, coverage, equiv, lvs, gatesim, power, grid, parasitics,
        corners, ir, drc, mutants, macros, exceptions, constrained, sdc
  FAIL  crossings    5 of 6 items passed
        fail synchroniser/u_rx_a.rd_gray: u_rx_a.rd_bin[5], u_rx_b.rd_bin[5], u_tx_a.rd_bin[5], u_tx_b.rd_bin[5]:
        matches no crossing that an earlier entry has not taken
  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 92 pins over; worst _171568_/A 0.5264 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.14156 ns (at least 0), u_context.halves_q[12]$_DFF_P_/QN to
        u_context.kept_entry_q[53]$_DFF_P_/D; 149 of 52522 endpoints miss, by 5.301 ns in all
  FAIL  rtl          7 of 8 items passed
        fail pending/*: nothing fails under the pending row fcj:rtl: remove the row
  OPEN  clocks       17 of 19 items passed
        fail slew/func/TT: 71.274 ps (at most 60), cfg_rsp_data[146]$_DFFE_PP_/CLK; 21 of 24928 pins over

  PASS  routing, goals (die_area_um2 68577)
  SIGNOFF FAIL fcj (not signed off): 22 passed; failed: rtl, crossings; open: slack, clocks, electrical;
  not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``--record``, runs/signoff.csv): power 166.04 mW, cell area 19,473 um2, wire length 1.176 m, setup
slack -0.14156 ns, hold slack +0.0067 ns.

The rtl check now pairs every register, so its pending row is removed. The crossings entry named each pointer's
top binary bit because synthesis had shared it with the Gray register; with registers kept that register is no
longer a crossing source. ``signoff run --only crossings`` with bdd4a59's configuration on R4's netlist passes,
6 of 6 items. Hold is met in both modes at SS, TT and FF, in sign-off and in the own check.

The worst electrical misses (526 ps) are loads of one net: synthesis maps every constant to one tie-high cell
(``hilomap -singleton``), and R4 drove 377 pins from it over 243 x 200 um, among them the port buffers of the
constant outputs at the north-east corner. Commit bdd4a59 gives every constant load its own tie cell before
global placement (392 tie cells on R4's grid database in a scratch session, against 2).

Correction, from a later reading of sign-off's SS slew report (run E3): only 8 of the 92 pins over the limit
at SS are on the tie-high net. The others, up to 417 ps, are on nets that the ECO's electrical repair
buffered (BUFx2 cells named wire27xxx and load_slew27xxx driving 95 to 129 um) and on the net of a clone that
its setup repair made, because in the ECO session a new net had no parasitics at all. The first version of
this record and the README said that all the misses were on the tie-high net.

Setup: the context engine's loop is worse than in R3 (-141.6 against -66.3 ps) although the ECO's estimate met
it with 40 ps of margin, so the gap between the estimate and the final route grew to 180 ps or more on these
paths. A new group of fab-domain paths from the evt_tready port to u_events.event_beat0 misses by 37.9 ps. Both
are open. Run E3 found the cause of the gap: nets that the ECO made had no wire in its estimate.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - R4
     - R3
   * - check_clock_tree
     - FAIL: core and fab skew 130.4 ps, insertion 432.9 ps at SS (121.3 / 356.3 at TT, 119.5 / 319.3 at
       FF); rxa 14.4, rxb 12.5, tx 24.8 ps of skew, at most 199.7 ps of insertion
     - FAIL: 161 / 499 ps
   * - check_hold, func and shift
     - PASS: met at SS, TT and FF in both modes; 13,210 hold buffers, 4.90% of cell area
     - FAIL: -9.4 ps at FF
   * - check_slvt
     - PASS: 1.63% of 127,198 cells
     - PASS: 1.42%
   * - check_utilization
     - PASS: 51.79%
     - PASS: 52.30%
   * - scan_shift
     - PASS: 16 chains, longest 1,557 flops
     - PASS
   * - xcheck
     - PASS: 824 samples, no unknown control output
     - FAIL (the RTL text did not compile)

Not checked in R4: the root pad of B1, the rule-slot fix, the tie cells and the new bench cases, which came
after it.
