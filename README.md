# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Routed design of run R3 (commits b8aecb2 to 5ac16bf), signal wires only (`make image`). The exchange table's
four macro pairs are flush with the north edge, the counters macro 2.16 um under way 2, the hold pairs at the
west and east edges, the regfile pairs over their ports in the south band, and the keep-out at the south-west
corner. M8 and M9 carry only the grid, which is left out of the picture.*

## Status

The design is **not signed off**. Run R3 ran `make signoff` in one clone of the repository, without
restarting a stage or editing a stamp: synthesis, placement with 16 scan chains and setup repair on a global
route's parasitics, clock trees, repair at global route, a first detailed route, the timing ECO on that
route's extracted parasitics in both modes inside the first route's global-route guides, a final detailed
route of the repaired netlist inside those guides with no violation, fill, GDS and views, then `signoff` in
both modes at every corner and the own checks. The clone was brought from commit b8aecb2 to 5ac16bf between
stages; each commit changed only stages that had not yet begun ([runs/r3_release.rst](runs/r3_release.rst)).

`signoff` on R3: **SIGNOFF OPEN**, 23 checks passed; open: rtl, slack, clocks, electrical, each with its row
in [signoff/pending](signoff/pending). Figures: runs/signoff.csv (`--record`).

Commits after R3, not yet in a full run: 3da02a9 keeps registers from merging in synthesis (on that
netlist's stitched placement, run V1, every rtl item passed); cfd33dd rewrites the fifth slot-2 copy so that
Icarus compiles it (R3's four-state check failed to compile the RTL text that R3 was synthesized from; the
check passes at cfd33dd, as do design and bench); b43155f buffers the scan outputs at placement (R3's
electrical check found them without port buffers). The figures below are R3's unless a row says otherwise.

**RTL freeze:** commit 942ee08, then one change with a reason from a report: commit 6ba90a5 gives the
context engine a fifth copy of the slot-2 entry's read fields, because run P9b's worst placed path ran from
way 0's copy through 600 ps of wire to the compare (record [runs/p9_placement_repair.rst](runs/p9_placement_repair.rst)).
Commit cfd33dd rewrites that copy, with the same function, so that Icarus compiles it. The bench passes
with both. The outline is 309.744 x 221.400 um (1.4:1), sized with run R2's measured growth
of 1.19 from the floorplan estimate to the routed cells (R2's 301.428 x 215.460 um outline, sized with 1.08,
routed at 56.01%). Later RTL changes need a reason from a report, a review or a failing test.

### What `signoff` has judged

| Check | Run R3, commits b8aecb2 to 5ac16bf | Run R2, commits 5cff95d to 5d39819 |
|---|---|---|
| design, bench (12 runs), coverage | pass; `FIGURE line_rate_pct 100` | pass |
| mutants | pass: 27 of 30 caught (bar 85%), 17 of 20 in control logic (bar 70%) | pass |
| size, placement, grid, lvs, equiv, power, parasitics, corners, macros, gatesim | pass; power 164.7 mW | pass; 165.6 mW |
| structure, crossings | pass (16 chains, 4 lockup latches listed; crossings in signoff/fcj.toml) | pass |
| constrained, exceptions, goals, sdc | pass | pass |
| routing, drc | pass, 0 router violations | pass |
| ir | pass: 2.39% on VDD, 1.72% on VSS | pass: 1.63% |
| clocks | open: clock slew 313 ps at TT on 109 of 24,754 pins (limit 60 ps), worst behind u_config's header capture gate; port-register skew passes | open: 162 ps on 115 pins |
| electrical | open: 71 pins over 320 ps at SS, worst 387 ps; the 16 scan outputs have no port buffer (mended in b43155f for the next run) | open: 289 pins, worst 640 ps |
| slack | open: setup -66.3 ps at SS on 25 endpoints (0.76 ns; 24 in the context engine, one tx_clk skid register), TT and FF met; hold -9.4 ps at FF in both modes on one endpoint, met at SS and TT | open: setup -110.7 ps on 624 endpoints; hold -3.8 / -16.4 / -27.9 ps |
| rtl | open: 2,906 of 26,384 registers unpaired (registers merged in synthesis; cured by 3da02a9 in run V1, not yet in a full run) | open: 2,911 |
| early (CI, on the stitched global placement) | pass | pass |

The project's own checks on R3's routed database, with the SPEF that flow/views.tcl extracted at each corner:

| Own check | Result on R3 | R2 |
|---|---|---|
| check_clock_tree | FAIL: core and fab skew 161 ps, insertion 499 ps at SS (137 / 402 at TT, 123 / 352 at FF); rxa 27, rxb 8, tx 47 ps of skew, at most 213 ps of insertion | FAIL: 290 / 582 ps |
| check_hold, func and shift | FAIL: -9.4 ps at FF on one endpoint (an SI pin in u_config), met at SS and TT; 17,633 hold buffers, 6.43% of cell area (limit 10%) | FAIL: -27.9 ps at FF on 188 |
| check_slvt | PASS: 1.42% of 131,069 cells (limit 28%) | PASS: 1.67% |
| check_utilization | PASS: 52.30% (53 +/- 2) | FAIL: 56.01% |
| scan_shift | PASS: 16 chains of the final netlist, every flop and lockup latch compared | PASS |
| xcheck (Icarus four-state) | FAIL on R3's RTL text: Icarus rejected the fifth slot-2 copy (one variable with continuous and procedural drivers); PASS at commit cfd33dd, which rewrites it with the same function (824 samples, no unknown control output) | PASS |

The shift-mode checks free scan_en (scripts/load_final.tcl, and the flow's tree stage and ECO): with scan_en
held at 1, OpenSTA passes no clock edge through the ICGs and would leave the gated registers untimed.

Closed in R3: placed timing on every clock (P9c, repeated by R3's placement); utilization (52.30%, with the
outline sized for the growth that R2 measured); fab_clk setup (R2 -65.6 ps); most of the setup and hold
misses, by an ECO that keeps the first route's global-route guides, so that the final route lays the wires
where the ECO measured them (run E1 on R2's layout: setup TNS -17.5 to -4.7 ns); the scan clock's slew at its
balance buffers. Closed earlier: static IR drop, the scan ports' functional budget, the fab_clk port-register
skew, the timing ECO as a scripted stage of `make signoff`; the review's findings DR-1 to DR-12 and the second
review's cases SR-1 to SR-6 each have a fix and a bench run, Murphi model or CI check that covers it, and
doc/design_review.rst marks the parts of a row that are still open (SPEC-6, the event stream's capacity, has
no fix yet); the floorplan, keep-out, pin sides, macro orientations, layers and scan swap pass the CI
floorplan check; the bench passes at RULES = 4; the mutant bars are met; no global-route overflow.

Open, each with its figure in signoff/pending: setup at SS on 25 endpoints (-66.3 ps, the context engine's
allocation-way choice into the kept entry and the table macros' inputs) and one hold endpoint at FF (-9.4 ps);
clock slew on 109 clock pins and the core and fab trees' skew and insertion delay (their upper nets); slew on
71 data pins and the scan outputs' missing port buffers; the rtl check's unpaired registers; the size, about
111,000 placed cells against the specification's 48,000 at the smallest accepted RULES.

| Target | Limit | Measured | Run, commit | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | signoff setup WNS -66.3 ps at SS on 25 endpoints, 0.76 ns in all (TT and FF met) | R3, 5ac16bf | no |
| Placed timing, every clock | core_clk WNS no worse than -50 ps; each clock within 5% of its period | met on every clock: worst core_clk endpoint +2.6 ps, tx_clk +9.5, fab_clk +100.7 (global-route parasitics) | P9c and R3, 70d1d18 | yes |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | fab_clk, rxa_clk, rxb_clk met; tx_clk misses on one skid register of u_tx_b | R3, 5ac16bf | no; fab, rxa, rxb yes |
| Hold, both modes, SS, TT, FF | met | signoff: met at SS and TT; -9.4 ps at FF on one endpoint in both modes | R3, 5ac16bf | no |
| Hold buffers | 10% of cell area | 6.43% routed | R3, 5ac16bf | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | R3, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | R3, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes; port-register skew passes | R3, CI | yes |
| Utilization (routed) | 53% | 52.30% (own check) | R3, 5ac16bf | yes |
| Clock skew per domain, core and fab together | 80 ps | core and fab 161 ps at SS; rxa 27, rxb 8, tx 47 (extracted) | R3, 5ac16bf | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 499 ps at SS; rx and tx at most 213 (extracted) | R3, 5ac16bf | no; rx and tx yes |
| SLVT share of cells | 28% | 1.42% | R3, 5ac16bf | yes |
| Static IR drop per rail | 3% | 2.39% (VDD), 1.72% (VSS) | R3, 5ac16bf | yes |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 | 111,197 at RULES = 4, the smallest accepted value | P9c and R3, 70d1d18 | no |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc passes on the windows it draws; router 0 violations | R3, 5ac16bf | yes |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | R3, 5ac16bf | yes |

The figures come from the runs named in the table; each run has a record in [runs/](runs/index.rst).
Open items stand in [signoff/pending](signoff/pending), one row each with its figure.

## Building

The project needs the tools of this machine on PATH: `signoff` (the sign-off command, which is the
project's sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, scan stitching, and `signoff run --early` on the stitched database | about 20 min |
| `make place` | Synthesis, floorplan, power grid and placement, each stage from its own checkpoint in build/fcj | about 20 min |
| `make model` | The Murphi models of the exchange protocol and the context pipeline | about 3 min |
| `make signoff` | Every stage from a clean checkout: placement, clock trees, global route with setup repair, a first detailed route, the timing ECO on its extracted parasitics (func, then shift) inside the first route's guides, a final detailed route inside those guides with fill, GDS and views, then `signoff run --record` and the project's own checks side by side | about 3 h 40 min (run R3) |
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
