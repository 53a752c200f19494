# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Final layout of run R4 (`make image`): the 21 macros (labelled), the keep-out at the south-west corner, and the
clock trunks of all five trees on M6 (horizontal) and M7 (vertical). Signal and supply nets and the other
layers are hidden.*

## Status

The design is **not signed off**. Run R4 ran `make signoff` in one clone of the repository: synthesis to
placement at commit ae7372a, then the clock trees and every later stage at commit 704b56f, rerun by make when
the clone was brought forward ([runs/r4_gate_split.rst](runs/r4_gate_split.rst)). No stamp was edited.

`signoff` on R4: **SIGNOFF FAIL**, 22 checks passed. Open: slack, clocks, electrical, each with its row in
[signoff/pending](signoff/pending); failed: rtl (only because the pending row fcj:rtl had nothing left under
it, so the row is removed) and crossings (a crossing entry still named registers that synthesis no longer
merges; with commit bdd4a59's entry the crossings check passes on R4's netlist, 6 of 6 items). Figures:
runs/signoff.csv (`--record`).

Commits after R4, not yet in a full run: 6a43c47 pads the earlier of core_clk and fab_clk while their common
spread falls (run B1: tree skew 121.8 -> 99.1 ps on the estimate); 037eb1d registers each rule slot's control
and rewrite words with its match, so that a RULE_WRITE on the compare edge is seen whole (design review SPEC-8,
shown by the new slot-swap case of `test=rules`, which failed on the previous RTL and passes now); bdd4a59 gives
every constant load its own tie cell before placement (R4's electrical misses) and mends the crossing entry;
dc69d23 adds bench cases for four surviving mutants (29 of 30 caught in the mutants check; the two left are
argued equivalent below).

**RTL freeze:** commit 942ee08, then changes with a reason from a report or a review: 6ba90a5 (a fifth copy of
the slot-2 entry's read fields, run P9b), cfd33dd (the same copy rewritten so that Icarus compiles it) and
037eb1d (SPEC-8). The outline is fixed at 309.744 x 221.400 um (1.4:1) in flow/settings.tcl, the size that run
R2's measured growth of 1.19 gave; the specification's floorplan section derives it.

### What `signoff` has judged

| Check | Run R4, commits ae7372a and 704b56f | Run R3, commits b8aecb2 to 5ac16bf |
|---|---|---|
| design, bench, coverage | pass; `FIGURE line_rate_pct 100` | pass |
| mutants | pass: 27 of 30 caught (17 of 20 in control logic) with R4's bench; with the cases of dc69d23 the mutants check catches 29 of 30 (19 of 20) | pass: 27 of 30 |
| size, placement, grid, lvs, equiv, power, parasitics, corners, macros, gatesim, structure, routing, goals (die area 68,577 um2) | pass; power 166.0 mW | pass; 164.7 mW |
| constrained, exceptions, sdc | pass | pass |
| drc | pass | pass |
| ir | pass: 1.78% on VDD, 1.47% on VSS | pass: 2.39% on VDD |
| crossings | fail: an entry names the pointers' top binary bits, which are no longer shared registers; passes with bdd4a59's entry | pass |
| rtl | every item passes; the check fails only because the pending row fcj:rtl was left with nothing under it (removed) | open: 2,906 registers unpaired |
| clocks | open: clock slew 71.3 ps at TT on 21 of 24,928 clock pins (limit 60 ps), worst cfg_rsp_data[146]; port-register skew passes | open: 313 ps on 109 pins |
| electrical | open: 92 pins over 320 ps at SS, worst 526 ps on the one tie-high net (8 pins, mended in bdd4a59), up to 417 ps on nets that the ECO's repair buffered without a wire estimate (mended in e6df85f); the scan outputs' port buffers pass | open: 71 pins, worst 387 ps; no scan-out port buffers |
| slack | open: setup -141.6 ps at SS on 149 endpoints (5.30 ns), the context engine's allocation-way choice into kept_entry_q and fab paths from evt_tready; TT and FF met; hold met in both modes at SS, TT and FF | open: setup -66.3 ps on 25; hold -9.4 ps at FF |
| early (CI, on the stitched global placement) | pass | pass |

The project's own checks on R4's routed database, with the SPEF that flow/views.tcl extracted at each corner:

| Own check | Result on R4 | R3 |
|---|---|---|
| check_clock_tree | FAIL: core and fab skew 130.4 ps, insertion 432.9 ps at SS (121.3 / 356.3 at TT, 119.5 / 319.3 at FF); rxa 14, rxb 13, tx 25 ps of skew, at most 200 ps of insertion | FAIL: 161 / 499 ps |
| check_hold, func and shift | PASS: met at SS, TT and FF in both modes; 13,210 hold buffers, 4.90% of cell area (limit 10%) | FAIL: -9.4 ps at FF |
| check_slvt | PASS: 1.63% of 127,198 cells (limit 28%) | PASS: 1.42% |
| check_utilization | PASS: 51.79% (53 +/- 2) | PASS: 52.30% |
| scan_shift | PASS: 16 chains of the final netlist, longest 1,557 flops, every flop and lockup latch compared | PASS |
| xcheck (Icarus four-state) | PASS: 824 samples, no unknown control output | FAIL: did not compile |

The shift-mode checks free scan_en (scripts/load_final.tcl, and the flow's tree stage and ECO): with scan_en
held at 1, OpenSTA passes no clock edge through the ICGs and would leave the gated registers untimed.

Closed in R4: hold in both modes at every corner (sign-off and own check); the rtl pairing of every register;
the four-state check; the scan outputs' port buffers; most of the clock slew (313 -> 71 ps), by splitting each
clock gate by the location of its registers. Closed earlier: placed timing on every clock, utilization, static
IR drop, port budgets, no global-route overflow, DRC and LVS as sign-off judges them, the review's findings
DR-1 to DR-12 and SR-1 to SR-6 (doc/design_review.rst marks what is still open there, among them SPEC-6 and the
clock-tree rows CT-1 and CT-2).

Open, each with its figure in signoff/pending: setup at SS (-141.6 ps, the context engine's loop, where the
final route lost 180 ps or more against the ECO's estimate, and the evt_tready paths); the core and fab trees'
skew (130 ps) and insertion delay (433 ps at SS); clock slew on 21 pins; data-pin slew on the tie-high net and on nets that the ECO buffered.
The insertion-delay target has now missed in three different attempts, each recorded: the tree builder with
the clock gates split and its clusters and spacing set from the stage walk (C1, best 427 ps on the estimate),
a designed H-tree for core_clk and fab_clk (H1, later than the builder's tree), and a balance of every leaf
driver to its domain's mean (C1, L1 to L3, ran away). What limits it is the core tree's depth, 9 to 10 buffer
stages after a mux output already at 94 ps (75 um of port wire from the clock channel). A timing ECO on the
final route with the other wires kept is not an option with this router (run E2: two million violations).

The two mutants that the bench does not catch are argued equivalent: `u_counters.push` with `!clearing` stuck
at 1 only differs when a counter update arrives during the counters' clear after a core reset, and the context
engine accepts no lookup until its own clear, which ends on the same edge; `u_context.event_count[2]` is set
only with four events queued, and the accepted lookups of both directions raise at most three in any window.

| Target | Limit | Measured | Run, commit | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | signoff setup WNS -141.6 ps at SS on 149 endpoints, 5.30 ns in all (TT and FF met) | R4, 704b56f | no |
| Placed timing, every clock | core_clk WNS no worse than -50 ps; each clock within 5% of its period | core_clk -1.6 ps on 5 endpoints, every other clock met (global-route parasitics) | R4, ae7372a | yes |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | rxa_clk, rxb_clk, tx_clk met; fab_clk misses on the evt_tready paths (-37.9 ps) | R4, 704b56f | no; rx and tx yes |
| Hold, both modes, SS, TT, FF | met | met in sign-off and in the own check | R4, 704b56f | yes |
| Hold buffers | 10% of cell area | 4.90% routed | R4, 704b56f | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | R4, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | R4, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes; port-register skew passes | R4, CI | yes |
| Utilization (routed) | 53% | 51.79% (own check) | R4, 704b56f | yes |
| Clock skew per domain, core and fab together | 80 ps | core and fab 130.4 ps at SS; rxa 14, rxb 13, tx 25 (extracted) | R4, 704b56f | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 432.9 ps at SS; rx and tx at most 200 (extracted); missed by three attempts | R4, 704b56f | no; rx and tx yes |
| SLVT share of cells | 28% | 1.63% | R4, 704b56f | yes |
| Static IR drop per rail | 3% | 1.78% (VDD), 1.47% (VSS) | R4, 704b56f | yes |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 in the requirements; the specification's corrected plan is about 111,000 at RULES = 4 | 111,112 | R4, ae7372a | yes against the corrected plan |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc passes on the windows it draws; router 0 violations | R4, 704b56f | yes |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | R4, 704b56f | yes |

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
| `make signoff` | Every stage from a clean checkout: placement, clock trees, global route with setup repair, a first detailed route, the timing ECO on its extracted parasitics (func, then shift) inside the first route's guides, a final detailed route inside those guides with fill, GDS and views, then `signoff run --record` and the project's own checks side by side | about 3 h 40 min (run R3; R4 ran its back end twice) |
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
