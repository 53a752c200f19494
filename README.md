# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Final layout of run R8 (`make image`): the 21 macros (labelled), the keep-out at the south-west corner, and the
clock trunks of all five trees on M6 (horizontal) and M7 (vertical). Signal and supply nets and the other
layers are hidden.*

## Status

The design is **not signed off**. Run R8 ran `make signoff` from one clean clone of commit 2522c7d, then
`make handoff` and `make image` on its final database ([runs/r8_hold_estimates.rst](runs/r8_hold_estimates.rst)).

`signoff` on R8: **SIGNOFF FAIL**, 25 checks passed; failed: slack, electrical. Setup is met at SS, TT and FF, and hold in
both modes at every corner (worst +9.5 ps at FF, hand-off hold reports); R7's shift-mode miss is gone (run
E5 found its cause in the ECO's wire estimate at FF). One pin misses the slew limit by 2.2 ps: `_117239_/B`,
322.2 ps at SS against 320 ps, behind an AO21x1 whose net the final route laid 20% heavier than the first
route on which the ECO's electrical repair ran (row fcj:electrical in [signoff/pending](signoff/pending)).
The slack check passed every item and failed only because its pending row had nothing left under it: the
row is removed. Figures: runs/signoff.csv (`--record`).

Release 1.0 is not cut. The release bars need a run with SIGNOFF PASS and nothing open; the hand-off views of
`make handoff` exist for R8 (manifest in the run record, commit 2522c7d, tree clean).

**RTL freeze:** commit 942ee08, then changes with a reason from a report or a review: 6ba90a5 (a fifth copy of
the slot-2 entry's read fields, run P9b), cfd33dd (the same copy rewritten so that Icarus compiles it) and
037eb1d (SPEC-8). The outline is fixed at 309.744 x 221.400 um (1.4:1) in flow/settings.tcl, the size that run
R2's measured growth of 1.19 gave; the specification's floorplan section derives it.

### What `signoff` has judged

| Check | Run R8, commit 2522c7d | Run R7, commit e1f66d6 |
|---|---|---|
| design, bench, coverage, mutants | pass; `FIGURE line_rate_pct 100`; mutants catch 29 of 30 | pass; mutants catch 29 of 30 |
| size, placement, grid, lvs, equiv, power, parasitics, corners, macros, gatesim, structure, drc, ir | pass; power 167.0 mW; IR drop 1.70% (11.9 mV) | pass; 167.1 mW; IR drop 1.70% |
| routing, goals | pass; 1.207 m of wire, 0 router violations | pass; 1.206 m of wire |
| crossings, rtl | pass | pass |
| constrained, exceptions, sdc | pass | pass |
| clocks | pass, 19 of 19: clock slew at most 51.6 ps | pass; at most 54.1 ps |
| electrical | fail: 1 pin over 320 ps at SS in both modes (`_117239_/B`, 322.2 ps); 11 of 13 | every item passed; failed on its void pending row, removed |
| slack | every timing item passes: setup met at SS, TT and FF (+7.1 ps), hold met in both modes at SS, TT and FF (+9.5 ps); failed only on its void pending row fcj:slack, removed | open: hold -13.6 ps at FF in the shift mode on 1 endpoint |
| early (CI, on the stitched global placement) | pass | pass |

The project's own checks on R8's routed database, with the SPEF that flow/views.tcl extracted at each corner:

| Own check | Result on R8 | R7 |
|---|---|---|
| check_clock_tree | FAIL: core and fab skew 112.5 ps, insertion 432.3 ps at SS (95.4 / 347.3 at TT, 91.8 / 304.8 at FF); rxa 16, rxb 8, tx 27 ps of skew, at most 204 ps of insertion | FAIL: 132.9 / 445.6 ps |
| check_hold, func and shift | PASS: met at SS, TT and FF in both modes; 20,685 hold buffers, 7.32% of cell area (limit 10%), the ECO's hold-mend buffers counted | FAIL: shift -11.9 ps at FF on 1 endpoint; 7.12% (mend buffers not counted) |
| check_slvt | PASS: 1.63% of 136,695 cells (limit 28%) | PASS: 1.63% |
| check_utilization | PASS: 53.20% (53 +/- 2) | PASS: 53.16% |
| scan_shift | PASS: 16 chains of the final netlist, 1,596 to 1,597 flops, every flop and lockup latch compared | PASS |
| xcheck (Icarus four-state) | PASS: 824 samples, no unknown control output | PASS |

The shift-mode checks free scan_en (scripts/load_final.tcl, and the flow's tree stage and ECO): with scan_en
held at 1, OpenSTA passes no clock edge through the ICGs and would leave the gated registers untimed.

Closed in R7: setup at every corner (R6: -105.4 ps at SS), func-mode hold at every corner, and every data-pin
slew (R6: 5 pins; R8 has one pin 2.2 ps over, above), by timing each net in the ECO with the best figure that it has (run E4): setup repaired by
size and flavour first on the extraction alone (the ECO's estimate had been 128 ps too kind), the split clock
nets and every net that the ECO makes timed by their placement estimate merged into the extraction
(flow/spef_merge.py), new nets estimated with M2's wire, sizing again after the electrical repair, and a
buffer in front of each hold endpoint that the hold repair leaves. Closed in R6: clock slew on every clock pin.
Closed earlier: placed timing on every clock, utilization, static IR drop, port budgets, no global-route
overflow, DRC and LVS as sign-off judges them, the rtl pairing of every register, the four-state check, the
review's findings DR-1 to DR-12 and SR-1 to SR-6 (doc/design_review.rst marks what is still open there, among
them SPEC-6 and the clock-tree rows CT-1 and CT-2).

Open, each with its figure in signoff/pending: the slew of one pin at SS, `_117239_/B` (322.2 ps against
320 ps, run R8); the ECO's electrical repair read the first route's extraction (19.5 fF on that net) with a
20% margin, and the final route, which lays every wire anew, gave it 23.4 fF. Closed in R8: hold in both
modes at SS, TT and FF. Run E5 traced R7's shift-mode miss to the ECO's estimate: its new signal nets were
estimated with M2's wire at every corner, which read the port path 35 ps slower at FF than the final route
laid it, and the M5 estimate of the clock nets that the ECO splits flattered 20 endpoints by 14 to 23.5 ps.
Commits dc9b006 and 55f8deb estimate signal nets at FF with the platform's wire (M2 stays at SS) and keep 35
ps of hold margin at endpoints clocked below a split clock driver; 2522c7d counts the ECO's hold-mend buffers
in the hold-buffer share. The core and fab
trees' skew (133 ps) and insertion delay (446 ps at SS) stay open. The insertion-delay target has missed in
three different attempts, each recorded: the tree builder with the clock gates split and its clusters and
spacing set from the stage walk (C1, best 427 ps on the estimate), a designed H-tree for core_clk and fab_clk
(H1, later than the builder's tree), and a balance of every leaf driver to its domain's mean (C1, L1 to L3,
ran away). What limits it is the core tree's depth, 9 to 10 buffer stages after a mux output already at 94 ps
(75 um of port wire from the clock channel); on R6's trees the core register tree alone spans 105 ps of skew
(C2). A timing ECO on the final route with the other wires kept is not an option with this router (run E2:
two million violations).

The two mutants that the bench does not catch are argued equivalent: `u_counters.push` with `!clearing` stuck
at 1 only differs when a counter update arrives during the counters' clear after a core reset, and the context
engine accepts no lookup until its own clear, which ends on the same edge; `u_context.event_count[2]` is set
only with four events queued, and the accepted lookups of both directions raise at most three in any window.

| Target | Limit | Measured | Run, commit | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | signoff setup met at SS, TT and FF (worst +7.1 ps, signoff's setup slack figure) | R8, 2522c7d | yes |
| Placed timing, every clock | core_clk WNS no worse than -50 ps; each clock within 5% of its period | core_clk -1.6 ps on 5 endpoints, every other clock met (global-route parasitics) | R4, ae7372a | yes |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | met (signoff slack; fab_clk's worst +45.0 ps in an OpenSTA session with the views' SS SPEF) | R8, 2522c7d | yes |
| Hold, both modes, SS, TT, FF | met | met in both modes at SS, TT and FF (worst +9.5 ps at FF, signoff's hold slack figure) | R8, 2522c7d | yes |
| Hold buffers | 10% of cell area | 7.32% routed (20,685 buffers, the ECO's hold-mend buffers included) | R8, 2522c7d | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | R7, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | R8, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes; port-register skew passes | R8, CI | yes |
| Utilization (routed) | 53% | 53.20% (own check) | R8, 2522c7d | yes |
| Clock skew per domain, core and fab together | 80 ps | core and fab 112.5 ps at SS; rxa 16, rxb 8, tx 27 (extracted) | R8, 2522c7d | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 432.3 ps at SS; rx and tx at most 204 (extracted); missed by three attempts | R8, 2522c7d | no; rx and tx yes |
| Clock slew | 60 ps at TT | met on every clock pin, at most 51.6 ps (signoff clocks) | R8, 2522c7d | yes |
| SLVT share of cells | 28% | 1.63% | R8, 2522c7d | yes |
| Static IR drop per rail | 3% | 1.70% (11.9 mV), worst rail | R8, 2522c7d | yes |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 in the requirements; the specification's corrected plan is about 111,000 at RULES = 4 | 112,725 | R8, 2522c7d | yes against the corrected plan |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc passes on the windows it draws; router 0 violations | R8, 2522c7d | yes |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | R8, 2522c7d | yes |

The figures come from the runs named in the table; each run has a record in [runs/](runs/index.rst).
Open items stand in [signoff/pending](signoff/pending), one row each with its figure.

## Building

The project needs the tools of this machine on PATH: `signoff` (the sign-off command, which is the
project's sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, scan stitching, the test of the ECO's parasitics helper (tests/spef_merge/run.sh) and `signoff run --early` on the stitched database | about 20 min (24 min on 7 cores, commit 3457645) |
| `make place` | Synthesis, floorplan, power grid and placement, each stage from its own checkpoint in build/fcj | about 20 min |
| `make model` | The Murphi models of the exchange protocol and the context pipeline | about 3 min |
| `make signoff` | Every stage from a clean checkout: placement, clock trees, global route with setup repair, a first detailed route, the timing ECO on its extracted parasitics (func, then shift) inside the first route's guides, a final detailed route inside those guides with fill, GDS and views, then `signoff run --record` and the project's own checks side by side | about 4 h 10 min to 5 h (run R7: 3 h 06 min to the final database, views 15 min, then sign-off 46 min; run R8, sharing the machine with CI and a scratch route: 3 h 51 min, 16 min and 54 min) |
| `make handoff` | What chip integration receives, from the final database, in build/fcj/handoff: GDS, abstract LEF, a Liberty model per mode at SS, TT and FF, the netlist without fill and decap, each mode's SDC, SPEF per corner, a hold report per corner and mode (scripts/hold_report.tcl) and manifest.txt; builds `views` and `gds` first | about 10 min after views |

A stage is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `fcj.sv` is the top |
| tb/ | Top-level testbench, reference model and link partner; `tb/models/` has the macro models |
| model/ | Murphi models and their Makefile |
| constraints/ | `func.sdc` and `shift.sdc` with the shared `fcj_common.sdc` |
| flow/ | One Yosys or OpenROAD script per stage, settings by stage, and the make rules |
| scripts/ | The project's own checks: floorplan targets, four-state simulation, scan shift, clock tree, hold share, SLVT share, utilization |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| doc/ | Specification, interface, design review |
| runs/ | Table of runs and a record of each run that decided something |
| tests/ | Test inputs written by the project (`cases/`) and taken from elsewhere (`fixtures/`) |
