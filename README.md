# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Final layout of run R9 (`make image`): the 21 macros (labelled), the keep-out at the south-west corner, and the
clock trunks of all five trees on M6 (horizontal) and M7 (vertical). Signal and supply nets and the other
layers are hidden.*

## Status

The design is **not signed off**, and release 1.0 is not cut. The latest run, R9
([runs/r9_slew_eco_split.rst](runs/r9_slew_eco_split.rst)), ran `make signoff` in one clean clone of commit
e39dfc6. Its sign-off failed routing, DRC and LVS because the new slew ECO stage wrote its database after
extract_parasitics, which reorders the wires; commit 4938a0f splits that stage into two sessions, and the
clone, brought to 4938a0f, redid the slew ECO, GDS, views, own checks and sign-off in the same build folder
(make's content stamps kept every stage up to the final route). R9's figures are therefore from stages 1 to
6_5 of e39dfc6 and the rest of 4938a0f, not from one clean run of one commit.

`signoff` on R9 after the split: **SIGNOFF FAIL**, 26 checks passed; failed: slack, electrical.

- electrical: 9 pins at 326.9 ps against the 320 ps slew limit, in both modes, all on one net: the scan_en
  net of u_config's slot clock gates, one BUFx16f driving 38 ICGx4 SE pins and a BUFx24 over 28.9 fF of wire.
  The slew is set by the wire's resistance; the slew ECO's flavour swap of the driver moved it by 2 ps. The
  cure is more buffering of that net before the route, which needs a new run.
- slack: hold in the shift mode at FF, -6.0 ps on 1 of 53,894 endpoints (`scan_in[8]` to
  `u_jam_ba.abts_queue[2][51]` SI, R7's endpoint), whose clock arrives 94 ps after the core register that
  the port's input delay counts from: the core register tree's spread. Setup is met at SS, TT and FF
  (+17.6 ps) and func-mode hold at every corner.

Every other check passed, among them routing, DRC and LVS, lock, rtl, equiv, mutants, power and IR drop.
Figures: runs/signoff.csv (`--record`). The best run remains R8 (commit 2522c7d: electrical one pin at
322.2 ps, every other sign-off check met, [runs/r8_hold_estimates.rst](runs/r8_hold_estimates.rst)); its databases were
lost with the machine it ran on. The hand-off views of `make handoff` exist for R9 (manifest in the run
record, commit 4938a0f, tree clean).

**RTL freeze:** commit 942ee08, then changes with a reason from a report or a review: 6ba90a5 (a fifth copy of
the slot-2 entry's read fields, run P9b), cfd33dd (the same copy rewritten so that Icarus compiles it) and
037eb1d (SPEC-8). The outline is fixed at 309.744 x 221.400 um (1.4:1) in flow/settings.tcl, the size that run
R2's measured growth of 1.19 gave; the specification's floorplan section derives it.

### What `signoff` has judged

| Check | Run R9, commits e39dfc6 and 4938a0f | Run R8, commit 2522c7d |
|---|---|---|
| lock | pass | not applicable in that clone |
| design, bench, coverage, mutants | pass; `FIGURE line_rate_pct 100`; mutants catch 29 of 30 | pass; mutants catch 29 of 30 |
| size, placement, grid, lvs, equiv, power, parasitics, corners, macros, gatesim, structure, drc, ir | pass; power 167.1 mW; IR drop 1.73% (12.1 mV) | pass; power 167.0 mW; IR drop 1.70% (11.9 mV) |
| routing, goals | pass; 1.214 m of wire, 0 router violations | pass; 1.207 m of wire |
| crossings, rtl | pass | pass |
| constrained, exceptions, sdc | pass | pass |
| clocks | pass, 19 of 19: clock slew at most 50.0 ps | pass; at most 51.6 ps |
| electrical | fail: 9 pins at 326.9 ps in both modes, one net (above); 11 of 13 | fail: 1 pin at 322.2 ps |
| slack | fail: hold -6.0 ps at FF in the shift mode on 1 endpoint; setup met at SS, TT and FF (+17.6 ps) | every timing item met (+7.1 / +9.5 ps) |
| early (CI, on the stitched global placement) | pass | pass |

The project's own checks on R9's routed database, with the SPEF that flow/views.tcl extracted at each corner:

| Own check | Result on R9 | R8 |
|---|---|---|
| check_clock_tree | FAIL: core and fab skew 131.9 ps, insertion 452.3 ps at SS (116.6 / 366.5 at TT, 110.7 / 323.7 at FF); rxa 16, rxb 8, tx 28 ps of skew, at most 205 ps of insertion | FAIL: 112.5 / 432.3 ps |
| check_hold, func and shift | func PASS at SS, TT and FF; shift FAIL: -1.7 ps at FF on 1 endpoint (the sign-off miss above); 23,207 hold buffers, 8.13% of cell area (limit 10%) | PASS; 7.32% |
| check_slvt | PASS: 1.52% of 139,246 cells (limit 28%) | PASS: 1.63% |
| check_utilization | PASS: 53.48% (53 +/- 2) | PASS: 53.20% |
| scan_shift | PASS: 16 chains of the final netlist | PASS |
| xcheck (Icarus four-state) | PASS: 824 samples, no unknown control output | PASS |

The shift-mode checks free scan_en (scripts/load_final.tcl, and the flow's tree stage and ECO): with scan_en
held at 1, OpenSTA passes no clock edge through the ICGs and would leave the gated registers untimed.

Closed in R8 and met again in R9: setup at every corner, func-mode hold at every corner, clock slew on every
clock pin, DRC, LVS and routing as sign-off judges them, static IR drop, utilization and the SLVT share.
Closed earlier: placed timing on every clock, port budgets, no global-route overflow, the rtl pairing of every
register, the four-state check, the review's findings DR-1 to DR-12 and SR-1 to SR-6 (doc/design_review.rst
marks what is still open there, among them SPEC-6 and the clock-tree rows CT-1 and CT-2).

Open, each with its figure in [signoff/pending](signoff/pending): the slew of the slot clock gates' SE net
(R9, above; R8 had one other pin 2.2 ps over, which the slew ECO now cures by a flavour swap, run E6); the
shift-mode hold of the `scan_in[8]` port path at FF, which follows the core tree's spread (R8 held it at
+9.5 ps; R7 missed it by 13.6 ps); and the core and fab trees' skew (131.9 ps in R9, best 112.5 ps in R8) and
insertion delay (452.3 ps in R9, best 432.3 ps in R8, at SS). The insertion-delay target has missed in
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
| Core clock at SS | 1.0 GHz, setup met | signoff setup met at SS, TT and FF (worst +17.6 ps, signoff's setup slack figure) | R9, e39dfc6 and 4938a0f | yes |
| Placed timing, every clock | core_clk WNS no worse than -50 ps; each clock within 5% of its period | core_clk -1.6 ps on 5 endpoints, every other clock met (global-route parasitics) | R4, ae7372a | yes |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | met (signoff slack) | R9, e39dfc6 and 4938a0f | yes |
| Hold, both modes, SS, TT, FF | met | func met at SS, TT and FF; shift -6.0 ps at FF on 1 endpoint (signoff), met at SS and TT; R8 met both modes at every corner (+9.5 ps) | R9, e39dfc6 and 4938a0f | no |
| Hold buffers | 10% of cell area | 8.13% routed (23,207 buffers, the ECO's hold-mend buffers included) | R9, e39dfc6 and 4938a0f | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | R7, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | R9, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes; port-register skew passes | R9, CI | yes |
| Utilization (routed) | 53% | 53.48% (own check) | R9, e39dfc6 and 4938a0f | yes |
| Clock skew per domain, core and fab together | 80 ps | core and fab 131.9 ps at SS (best 112.5 ps, R8); rxa 16, rxb 8, tx 28 (extracted) | R9, e39dfc6 and 4938a0f | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 452.3 ps at SS (best 432.3 ps, R8); rx and tx at most 205 (extracted); missed by three attempts | R9, e39dfc6 and 4938a0f | no; rx and tx yes |
| Clock slew | 60 ps at TT | met on every clock pin, at most 50.0 ps (signoff clocks) | R9, e39dfc6 and 4938a0f | yes |
| Data-pin slew | 320 ps (the cell libraries' max_transition) | 9 pins at 326.9 ps on one net, the scan_en net of u_config's slot clock gates (signoff electrical); R8: 1 pin at 322.2 ps, which the slew ECO cures (run E6) | R9, e39dfc6 and 4938a0f | no |
| SLVT share of cells | 28% | 1.52% | R9, e39dfc6 and 4938a0f | yes |
| Static IR drop per rail | 3% | 1.73% (12.1 mV), worst rail | R9, e39dfc6 and 4938a0f | yes |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 in the requirements; the specification's corrected plan is about 111,000 at RULES = 4 | 112,725 | R9, e39dfc6 (R8 the same) | yes against the corrected plan |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc and routing pass (drc on the windows it draws); router 0 violations | R9, 4938a0f's slew ECO | yes |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | R9, 4938a0f's slew ECO | yes |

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
| `make signoff` | Every stage from a clean checkout: placement, clock trees, global route with setup repair, a first detailed route, the timing ECO on its extracted parasitics (func, then shift) inside the first route's guides, a final detailed route inside those guides with fill, the slew ECO (flow/final_eco.tcl: one session chooses, on the final route's extraction, a faster flavour of the same footprint for the drivers of pins above 90% of the slew limit at SS, kept only where hold at FF stays above 20 ps; a second session makes the swaps on the routed database read afresh), GDS and views, then `signoff run --record` and the project's own checks side by side | about 4 h 10 min to 5 h (run R9: 3 h 04 min to the final database, views 10 min, then sign-off 43 min; run R8, sharing the machine with CI and a scratch route: 3 h 51 min, 16 min and 54 min) |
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
