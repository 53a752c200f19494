# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Routed design of run R2 (commits 5cff95d to 5d39819), signal wires only (`make image`). The exchange table's
four macro pairs are flush with the north edge, the counters macro 2.16 um under way 2, the hold pairs at the
west and east edges, the regfile pairs over their ports in the south band, and the keep-out at the south-west
corner. M8 and M9 carry only the grid, which is left out of the picture.*

## Status

The design is **not signed off**. Run R2 ran `make signoff` in one clone of the repository, without
restarting a stage or editing a stamp: synthesis, placement with 16 scan chains, clock trees, repair at global route, a first detailed route,
the timing ECO on that route's extracted parasitics in both modes, a second detailed route of the repaired
netlist with no violation, fill, GDS and views, then `signoff` in both modes at every corner and the own
checks. The clone was brought from commit 5cff95d to 5d39819 between stages; each commit changed only stages
that had not yet begun ([runs/r2_release.rst](runs/r2_release.rst)). Two own checks, the four-state run and
the scan shift, were then run by hand with the commands of `make own-checks`, whose rule stopped at the first
failing check in that run (mended in commit 7a2a55a).

`signoff` on R2: **SIGNOFF FAIL**, 21 checks passed; ir and sdc failed only because their pending rows had
become void (both pass: static drop 1.63%, scan port budgets stated). Those rows are now removed, and every
check that still fails (rtl, slack, clocks, electrical) has its row in [signoff/pending](signoff/pending).
A second `signoff run` on R2's layout with the committed configuration (commit fb31718, without `--record`)
gave **SIGNOFF OPEN**: 24 passed; open: rtl, slack, clocks, electrical.
Figures: runs/signoff.csv (`--record`).

**RTL freeze:** commit 942ee08, then one change with a reason from a report: commit 6ba90a5 gives the
context engine a fifth copy of the slot-2 entry's read fields, because run P9b's worst placed path ran from
way 0's copy through 600 ps of wire to the compare (record [runs/p9_placement_repair.rst](runs/p9_placement_repair.rst)).
The bench passes with it. The outline is 309.744 x 221.400 um (1.4:1), sized with run R2's measured growth
of 1.19 from the floorplan estimate to the routed cells (R2's 301.428 x 215.460 um outline, sized with 1.08,
routed at 56.01%). Later RTL changes need a reason from a report, a review or a failing test.

### What `signoff` has judged

| Check | Run R2, commits 5cff95d to 5d39819 | Run R1, commit 192499f |
|---|---|---|
| design, bench (12 runs), coverage | pass; `FIGURE line_rate_pct 100` | pass |
| mutants | pass: 27 of 30 caught (bar 26), 17 of 20 in control logic (bar 14) | pass |
| size, placement, grid, lvs, equiv, power, parasitics, corners, macros, gatesim | pass; power 165.6 mW | pass |
| structure, crossings | pass (16 chains, 4 lockup latches listed; crossings in signoff/fcj.toml) | pass |
| constrained, exceptions, goals | pass | pass |
| routing, drc | pass, 0 router violations | pass |
| ir | pass: 1.63% (11.4 mV) | fail: 6.17% / 6.26% |
| sdc | pass | fail: scan_in functional budget |
| clocks | open: clock slew 162 ps at TT on 115 of 24,690 pins (limit 60 ps); port-register skew passes (71 ps) | fail: slew 260 ps on 1,729 pins; fab port skew 155 ps |
| electrical | open: 289 pins over 320 ps at SS, worst 640 ps on the scan clock's balance buffers | fail: 620 pins, worst 669 ps |
| slack | open: setup -110.7 ps at SS (624 endpoints; TT +82.5, FF +184.8 ps); hold -3.8 / -16.4 / -27.9 ps at SS / TT / FF in both modes (1 / 5 / 188 endpoints) | fail: setup -617.6 ps; hold func -107.4 / -74.9 / -62.6 ps, shift -82.9 / -71.7 / -76.9 ps |
| rtl | open: 2,911 of 26,326 registers and 8 regfile read enables not paired with the RTL (merged registers kept under another alias; see the pending row) | fail: 2,943 registers |
| early (CI, on the stitched global placement) | pass | pass |

The project's own checks on R2's routed database, with the SPEF that flow/views.tcl extracted at each corner:

| Own check | Result on R2 | R1 |
|---|---|---|
| check_clock_tree | FAIL: core and fab skew 290 ps, insertion 582 ps at SS (255 / 484 at TT, 237 / 435 at FF); rxa 16, rxb 9, tx 27 ps of skew, at most 191 ps of insertion | FAIL: 214 / 600 ps |
| check_hold, func and shift | FAIL: -3.8 / -16.4 / -27.9 ps at SS / TT / FF (1 / 5 / 188 endpoints); 24,489 hold buffers, 8.71% of cell area (limit 10%) | FAIL: func -107.4 ps, shift -42.4 ps |
| check_slvt | PASS: 1.67% of 137,872 cells (limit 28%) | PASS: 1.22% |
| check_utilization | FAIL: 56.01% (53 +/- 2) | PASS: 54.90% |
| scan_shift | PASS: 16 chains of the final netlist, every flop and lockup latch compared | PASS |
| xcheck (Icarus four-state) | PASS: no unknown control output in 824 samples after reset | PASS |

The shift-mode hold check now frees scan_en (scripts/load_final.tcl): with scan_en held at 1, OpenSTA passes
no clock edge through the ICGs, and R1's own check missed the gated registers that `signoff` failed.

Closed since R1: static IR drop (M8 and M9 at a 10.8 um pitch and a regfile macro grid up to M8), the scan
ports' functional budget, the fab_clk port-register skew, the timing ECO as a scripted stage of `make signoff`
(flow/eco.tcl), and R1's hand restarts. Closed earlier: the review's findings DR-1 to DR-12 and the second
review's cases SR-1 to SR-6 each have a fix and a bench run, Murphi model or CI check that covers it, and
doc/design_review.rst marks the parts of a row that are still open (SPEC-6, the event stream's capacity, has
no fix yet); the floorplan, keep-out, pin sides, macro orientations, layers and scan swap pass the CI
floorplan check; the bench passes at RULES = 4; the mutant bars are met; the routed design has no
global-route overflow.

Open, each with its figure in signoff/pending: setup at SS (core_clk -110.7 ps from the context engine's way
and stage-2 entry registers, fab_clk -65.6 ps from the core reset synchronizer into the event output
registers, tx_clk -26.4 ps) and the last hold misses (-27.9 ps at FF), which the second
route brought back after the ECO had closed them on the first route's parasitics; clock slew at 115 clock pins
and the core and fab trees' skew and insertion delay; slew on the scan clock's balance buffers, the fab tree's
upper nets and some context-engine nets; utilization 56.01% after the ECO; the size, about 111,000 placed cells
against the specification's 48,000 at the smallest accepted RULES; placed WNS on core_clk (-107.6 ps against
-50); and the rtl check's unpaired registers.

| Target | Limit | Measured | Run, commit | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | signoff setup WNS -110.7 ps at SS, 624 endpoints (TT +82.5, FF +184.8 ps) | R2, 5d39819 | no |
| Placed timing, every clock | core_clk WNS no worse than -50 ps; each clock within 5% of its period | met on every clock: worst core_clk endpoint +2.6 ps, tx_clk +9.5, fab_clk +100.7 (global-route parasitics) | P9c, 70d1d18 (R3's placement repeats it) | yes |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | fab_clk -65.6 ps (u_core_reset.stage2 to u_events.out_q), tx_clk -26.4 ps (u_tx_b.rd_bin[5] to the skid registers); rxa and rxb met | R2, 5d39819 | no; rxa and rxb yes |
| Hold, both modes, SS, TT, FF | met | signoff: -3.8 / -16.4 / -27.9 ps at SS / TT / FF in both modes | R2, 5d39819 | no |
| Hold buffers | 10% of cell area | 8.71% routed | R2, 5d39819 | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | R2, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | R2, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes; port-register skew 71 ps | R2, CI | yes |
| Utilization (routed) | 53% | 56.01% (own check; signoff 55.52%) | R2, 5d39819 | no |
| Clock skew per domain, core and fab together | 80 ps | core and fab 290 ps at SS; rxa 16, rxb 9, tx 27 (extracted) | R2, 5d39819 | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 582 ps at SS; rx and tx at most 191 (extracted) | R2, 5d39819 | no; rx and tx yes |
| SLVT share of cells | 28% | 1.67% | R2, 5d39819 | yes |
| Static IR drop per rail | 3% | 1.63% | R2, 5d39819 | yes |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 | 111,197 at RULES = 4, the smallest accepted value | P9c, 70d1d18 | no |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc passes on the windows it draws; router 0 violations | R2, 5d39819 | yes |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | R2, 5d39819 | yes |

The figures come from the runs named in the table; each run has a record in [runs/](runs/index.rst).
Open items stand in [signoff/pending](signoff/pending), one row each with its figure.

## Building

The project needs the tools of this machine on PATH: `signoff` (the sign-off command, which is the
project's sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, scan stitching, and `signoff run --early` on the stitched database | about 35 min |
| `make place` | Synthesis, floorplan, power grid and placement, each stage from its own checkpoint in build/fcj | about 20 min |
| `make model` | The Murphi models of the exchange protocol and the context pipeline | about 3 min |
| `make signoff` | Every stage from a clean checkout: placement, clock trees, global route with repair, a first detailed route, the timing ECO on its extracted parasitics (func, then shift), a second detailed route of the repaired netlist with fill, GDS and views, then `signoff run --record` and the project's own checks side by side | about 4 hours (run R2) |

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
