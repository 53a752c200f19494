# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Final layout of run R6 (`make image`): the 21 macros (labelled), the keep-out at the south-west corner, and the
clock trunks of all five trees on M6 (horizontal) and M7 (vertical). Signal and supply nets and the other
layers are hidden.*

## Status

The design is **not signed off**. Run R6 ran `make signoff` from one clean clone of commit e6df85f, then
`make handoff` and `make image` on its final database ([runs/r6_eco_sizing.rst](runs/r6_eco_sizing.rst)).

`signoff` on R6: **SIGNOFF FAIL**, 24 checks passed; failed: clocks; open: slack, electrical, each with its
row in [signoff/pending](signoff/pending). The clocks check failed only because its pending row had nothing
left under it: clock slew is met at every corner, so the row is removed. Figures: runs/signoff.csv
(`--record`). The README and records after commit e6df85f change documents only.

Release 1.0 is not cut. The release bars need a run with SIGNOFF PASS and nothing open, and R6 has setup, hold
at FF and five slew pins open; the hand-off views of `make handoff` exist for R6 (manifest in the run record).

**RTL freeze:** commit 942ee08, then changes with a reason from a report or a review: 6ba90a5 (a fifth copy of
the slot-2 entry's read fields, run P9b), cfd33dd (the same copy rewritten so that Icarus compiles it) and
037eb1d (SPEC-8). The outline is fixed at 309.744 x 221.400 um (1.4:1) in flow/settings.tcl, the size that run
R2's measured growth of 1.19 gave; the specification's floorplan section derives it.

### What `signoff` has judged

| Check | Run R6, commit e6df85f | Run R4, commits ae7372a and 704b56f |
|---|---|---|
| design, bench, coverage, mutants | pass; `FIGURE line_rate_pct 100`; mutants catch 29 of 30 | pass; 27 of 30 |
| size, placement, grid, lvs, equiv, power, parasitics, corners, macros, gatesim, structure, drc, ir | pass; power 166.8 mW; IR drop 1.70% (11.9 mV) | pass; 166.0 mW; 1.78% on VDD |
| routing, goals (die area 68,577 um2) | pass; 1.203 m of wire, 0 router violations; clock slew at most 51.7 ps | pass |
| crossings, rtl | pass | fail (a stale crossing entry; a void pending row) |
| constrained, exceptions, sdc | pass | pass |
| clocks | every item passes: clock slew met at TT on every clock pin (the ECO split 36 nets over 60 ps at SS); port-register skew passes. The check fails only on its void pending row, now removed | open: 71.3 ps at TT on 21 pins |
| electrical | open: 5 pins over 320 ps, 375 ps at worst, on one net that the ECO buffered | open: 92 pins, worst 526 ps |
| slack | open: setup -105.4 ps at SS on 67 endpoints (2.60 ns), the context engine's victim load and fab_clk's event_beat paths (-13.8 ps); hold -8.8 ps at FF on 4 endpoints in both modes; TT and FF setup met | open: setup -141.6 ps on 149; hold met |
| early (CI, on the stitched global placement) | pass | pass |

The project's own checks on R6's routed database, with the SPEF that flow/views.tcl extracted at each corner:

| Own check | Result on R6 | R4 |
|---|---|---|
| check_clock_tree | FAIL: core and fab skew 118.9 ps, insertion 445.0 ps at SS (104.6 / 358.7 at TT, 99.9 / 315.7 at FF); rxa 17, rxb 9, tx 26 ps of skew, at most 205 ps of insertion | FAIL: 130.4 / 432.9 ps |
| check_hold, func and shift | FAIL: -8.8 ps at FF on 4 endpoints; SS and TT met; 15,235 hold buffers, 5.50% of cell area (limit 10%) | PASS; 4.90% |
| check_slvt | PASS: 1.53% of 131,186 cells (limit 28%) | PASS: 1.63% |
| check_utilization | PASS: 52.61% (53 +/- 2) | PASS: 51.79% |
| scan_shift | PASS: 16 chains of the final netlist, 1,596 to 1,597 flops, every flop and lockup latch compared | PASS |
| xcheck (Icarus four-state) | PASS: 824 samples, no unknown control output | PASS |

The shift-mode checks free scan_en (scripts/load_final.tcl, and the flow's tree stage and ECO): with scan_en
held at 1, OpenSTA passes no clock edge through the ICGs and would leave the gated registers untimed.

Closed in R6: clock slew on every clock pin, by splitting each clock net over 60 ps at SS in the ECO (commit
7249824); most of the data-pin slew (92 -> 5 pins), by a tie cell per constant load (bdd4a59) and a placement
estimate for the nets that the ECO makes (e6df85f). Closed earlier: placed timing on every clock, utilization,
static IR drop, port budgets, no global-route overflow, DRC and LVS as sign-off judges them, the rtl pairing of
every register, the four-state check, the review's findings DR-1 to DR-12 and SR-1 to SR-6 (doc/design_review.rst
marks what is still open there, among them SPEC-6 and the clock-tree rows CT-1 and CT-2).

Open, each with its figure in signoff/pending: setup at SS (-105.4 ps) and hold at FF (-8.8 ps on 4
endpoints), both in the context engine's victim load, where the ECO's estimate met setup with 40 ps but was
128 ps too kind, because the repair estimates the nets of every resized cell again from placement (run R6; the
next step is to repair in short rounds and read the extraction again after each); 5 pins of slew on one
ECO-buffered net; the core and fab trees' skew (119 ps) and insertion delay (445 ps at SS). The insertion-delay
target has missed in three different attempts, each recorded: the tree builder with the clock gates split and
its clusters and spacing set from the stage walk (C1, best 427 ps on the estimate), a designed H-tree for
core_clk and fab_clk (H1, later than the builder's tree), and a balance of every leaf driver to its domain's
mean (C1, L1 to L3, ran away). What limits it is the core tree's depth, 9 to 10 buffer stages after a mux
output already at 94 ps (75 um of port wire from the clock channel); on R6's trees the core register tree
alone spans 105 ps of skew (C2). A timing ECO on the final route with the other wires kept is not an option
with this router (run E2: two million violations).

The two mutants that the bench does not catch are argued equivalent: `u_counters.push` with `!clearing` stuck
at 1 only differs when a counter update arrives during the counters' clear after a core reset, and the context
engine accepts no lookup until its own clear, which ends on the same edge; `u_context.event_count[2]` is set
only with four events queued, and the accepted lookups of both directions raise at most three in any window.

| Target | Limit | Measured | Run, commit | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | signoff setup WNS -105.4 ps at SS on 67 endpoints, 2.60 ns in all (TT and FF met) | R6, e6df85f | no |
| Placed timing, every clock | core_clk WNS no worse than -50 ps; each clock within 5% of its period | core_clk -1.6 ps on 5 endpoints, every other clock met (global-route parasitics) | R4, ae7372a | yes |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | rxa_clk, rxb_clk, tx_clk met; fab_clk misses on the event_beat paths (-13.8 ps) | R6, e6df85f | no; rx and tx yes |
| Hold, both modes, SS, TT, FF | met | SS and TT met; -8.8 ps at FF on 4 endpoints in both modes | R6, e6df85f | no |
| Hold buffers | 10% of cell area | 5.50% routed | R6, e6df85f | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | R6, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | R6, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes; port-register skew passes | R6, CI | yes |
| Utilization (routed) | 53% | 52.61% (own check) | R6, e6df85f | yes |
| Clock skew per domain, core and fab together | 80 ps | core and fab 118.9 ps at SS; rxa 17, rxb 9, tx 26 (extracted) | R6, e6df85f | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 445.0 ps at SS; rx and tx at most 205 (extracted); missed by three attempts | R6, e6df85f | no; rx and tx yes |
| Clock slew | 60 ps at TT | met on every clock pin (signoff clocks) | R6, e6df85f | yes |
| SLVT share of cells | 28% | 1.53% | R6, e6df85f | yes |
| Static IR drop per rail | 3% | 1.70% (11.9 mV), worst rail | R6, e6df85f | yes |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 in the requirements; the specification's corrected plan is about 111,000 at RULES = 4 | 112,725 | R6, e6df85f | yes against the corrected plan |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc passes on the windows it draws; router 0 violations | R6, e6df85f | yes |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | R6, e6df85f | yes |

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
| `make signoff` | Every stage from a clean checkout: placement, clock trees, global route with setup repair, a first detailed route, the timing ECO on its extracted parasitics (func, then shift) inside the first route's guides, a final detailed route inside those guides with fill, GDS and views, then `signoff run --record` and the project's own checks side by side | about 4 h 20 min (run R6: 3 h 05 min to the final database, views 12 min, then sign-off) |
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
