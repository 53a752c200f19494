# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Final layout of run R7 (`make image`): the 21 macros (labelled), the keep-out at the south-west corner, and the
clock trunks of all five trees on M6 (horizontal) and M7 (vertical). Signal and supply nets and the other
layers are hidden.*

## Status

The design is **not signed off**. Run R7 ran `make signoff` from one clean clone of commit e1f66d6, then
`make handoff` and `make image` on its final database ([runs/r7_eco_parasitics.rst](runs/r7_eco_parasitics.rst)).

`signoff` on R7: **SIGNOFF FAIL**, 25 checks passed; failed: electrical; open: slack. Setup is met at SS, TT and FF, and hold in the func mode at every corner; one
hold endpoint misses in the shift mode at FF (-13.6 ps, the port scan_in[8] to a scan flop's SI), with its
row in [signoff/pending](signoff/pending). The electrical check passed every item and failed only because its
pending row had nothing left under it: the row is removed. Figures: runs/signoff.csv (`--record`).
Commits 4f28b1f and 7bc777f came after R7 started; they change where a hold-mend buffer goes and the ECO's
closing reports, and a scratch ECO session of 7bc777f on R7's first route gave R7's netlist counts and figures
(run E4, R7 record). Commits dc9b006, 55f8deb and 2522c7d (run E5) change the ECO's hold estimates and the
hold-buffer count; no completed full run carries them yet.

Release 1.0 is not cut. The release bars need a run with SIGNOFF PASS and nothing open; the hand-off views of
`make handoff` exist for R7 (manifest in the run record).

**RTL freeze:** commit 942ee08, then changes with a reason from a report or a review: 6ba90a5 (a fifth copy of
the slot-2 entry's read fields, run P9b), cfd33dd (the same copy rewritten so that Icarus compiles it) and
037eb1d (SPEC-8). The outline is fixed at 309.744 x 221.400 um (1.4:1) in flow/settings.tcl, the size that run
R2's measured growth of 1.19 gave; the specification's floorplan section derives it.

### What `signoff` has judged

| Check | Run R7, commit e1f66d6 | Run R6, commit e6df85f |
|---|---|---|
| design, bench, coverage, mutants | pass; `FIGURE line_rate_pct 100`; mutants catch 29 of 30 | pass; mutants catch 29 of 30 |
| size, placement, grid, lvs, equiv, power, parasitics, corners, macros, gatesim, structure, drc, ir | pass; power 167.1 mW; IR drop 1.70% (11.9 mV) | pass; 166.8 mW; IR drop 1.70% |
| routing, goals | pass; 1.206 m of wire, 0 router violations | pass; 1.203 m of wire, 0 router violations; clock slew at most 51.7 ps |
| crossings, rtl | pass | pass |
| constrained, exceptions, sdc | pass | pass |
| clocks | pass, 19 of 19: clock slew at most 54.1 ps, port-register skew passes | every item passes; failed only on its void pending row, then removed |
| electrical | every item passes (13 of 14; the 14th is the void pending row fcj:electrical, removed) | open: 5 pins over 320 ps on one ECO-buffered net |
| slack | open: hold -13.6 ps at FF in the shift mode on 1 of 53,895 endpoints (scan_in[8] to u_jam_ba.abts_queue[2][51] SI); setup met at SS, TT and FF; func hold met at every corner; 35 of 36 items pass | open: setup -105.4 ps at SS on 67 endpoints; hold -8.8 ps at FF on 4 in both modes |
| early (CI, on the stitched global placement) | pass | pass |

The project's own checks on R7's routed database, with the SPEF that flow/views.tcl extracted at each corner:

| Own check | Result on R7 | R6 |
|---|---|---|
| check_clock_tree | FAIL: core and fab skew 132.9 ps, insertion 445.6 ps at SS (118.3 / 362.9 at TT, 112.9 / 321.0 at FF); rxa 17, rxb 8, tx 26 ps of skew, at most 204 ps of insertion | FAIL: 118.9 / 445.0 ps |
| check_hold, func and shift | FAIL: shift -11.9 ps at FF on 1 endpoint; func met at SS, TT and FF; 20,099 hold buffers, 7.12% of cell area (limit 10%) | FAIL: -8.8 ps at FF on 4; 5.50% |
| check_slvt | PASS: 1.63% of 136,200 cells (limit 28%) | PASS: 1.53% |
| check_utilization | PASS: 53.16% (53 +/- 2) | PASS: 52.61% |
| scan_shift | PASS: 16 chains of the final netlist, 1,596 to 1,597 flops, every flop and lockup latch compared | PASS |
| xcheck (Icarus four-state) | PASS: 824 samples, no unknown control output | PASS |

The shift-mode checks free scan_en (scripts/load_final.tcl, and the flow's tree stage and ECO): with scan_en
held at 1, OpenSTA passes no clock edge through the ICGs and would leave the gated registers untimed.

Closed in R7: setup at every corner (R6: -105.4 ps at SS), func-mode hold at every corner, and every data-pin
slew (R6: 5 pins), by timing each net in the ECO with the best figure that it has (run E4): setup repaired by
size and flavour first on the extraction alone (the ECO's estimate had been 128 ps too kind), the split clock
nets and every net that the ECO makes timed by their placement estimate merged into the extraction
(flow/spef_merge.py), new nets estimated with M2's wire, sizing again after the electrical repair, and a
buffer in front of each hold endpoint that the hold repair leaves. Closed in R6: clock slew on every clock pin.
Closed earlier: placed timing on every clock, utilization, static IR drop, port budgets, no global-route
overflow, DRC and LVS as sign-off judges them, the rtl pairing of every register, the four-state check, the
review's findings DR-1 to DR-12 and SR-1 to SR-6 (doc/design_review.rst marks what is still open there, among
them SPEC-6 and the clock-tree rows CT-1 and CT-2).

Open, each with its figure in signoff/pending: hold at FF in the shift mode on one port path, scan_in[8] to
u_jam_ba.abts_queue[2][51] SI (-13.6 ps in signoff, -11.9 ps in check_hold). Run E5 found the cause on R7's
databases: the ECO estimated the port path's new nets with M2's wire, the most resistive signal layer, which
read the path 35 ps slower at FF than the final route laid it (+22.7 ps on the estimate, -12.3 ps extracted;
+1.9 ps with the platform's signal wire); and 20 endpoints behind clock nets that the ECO split read 14 to
23.5 ps of hold slack more on the M5 clock estimate than on the extraction. The port's input delay is not a
cause: the 299.0 and 304.1 ps of R7's record came from sessions that read the constraints before the
parasitics. Commits dc9b006 and 55f8deb estimate signal nets at FF with the platform's wire (M2 stays at SS)
and keep 35 ps of hold margin at endpoints below a split clock driver; 2522c7d counts the ECO's hold-mend
buffers in the hold-buffer share. They are not yet in a completed full run. The core and fab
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
| Core clock at SS | 1.0 GHz, setup met | signoff setup met at SS, TT and FF (worst +6.2 ps at SS, signoff's setup slack figure) | R7, e1f66d6 | yes |
| Placed timing, every clock | core_clk WNS no worse than -50 ps; each clock within 5% of its period | core_clk -1.6 ps on 5 endpoints, every other clock met (global-route parasitics) | R4, ae7372a | yes |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | met (signoff slack; fab_clk's worst +57.0 ps in an OpenSTA session with the views' SS SPEF) | R7, e1f66d6 | yes |
| Hold, both modes, SS, TT, FF | met | func met at SS, TT and FF; shift met at SS and TT, -13.6 ps at FF on 1 endpoint (scan_in[8] to a scan flop's SI) | R7, e1f66d6 | no |
| Hold buffers | 10% of cell area | 7.12% routed (20,099 buffers) | R7, e1f66d6 | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | R7, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | R7, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes; port-register skew passes | R7, CI | yes |
| Utilization (routed) | 53% | 53.16% (own check) | R7, e1f66d6 | yes |
| Clock skew per domain, core and fab together | 80 ps | core and fab 132.9 ps at SS; rxa 17, rxb 8, tx 26 (extracted) | R7, e1f66d6 | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 445.6 ps at SS; rx and tx at most 204 (extracted); missed by three attempts | R7, e1f66d6 | no; rx and tx yes |
| Clock slew | 60 ps at TT | met on every clock pin, at most 54.1 ps (signoff clocks) | R7, e1f66d6 | yes |
| SLVT share of cells | 28% | 1.63% | R7, e1f66d6 | yes |
| Static IR drop per rail | 3% | 1.70% (11.9 mV), worst rail | R7, e1f66d6 | yes |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 in the requirements; the specification's corrected plan is about 111,000 at RULES = 4 | 112,726 | R7, e1f66d6 | yes against the corrected plan |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc passes on the windows it draws; router 0 violations | R7, e1f66d6 | yes |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | R7, e1f66d6 | yes |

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
| `make signoff` | Every stage from a clean checkout: placement, clock trees, global route with setup repair, a first detailed route, the timing ECO on its extracted parasitics (func, then shift) inside the first route's guides, a final detailed route inside those guides with fill, GDS and views, then `signoff run --record` and the project's own checks side by side | about 4 h 10 min (run R7: 3 h 06 min to the final database, views 15 min, then sign-off 46 min) |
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
