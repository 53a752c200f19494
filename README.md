# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Routed design of run R1 (commit 192499f, from a clean checkout). The exchange table's four macro pairs are
flush with the north edge, the counters macro 2.16 um under way 2, the hold pairs at the west and east edges,
the regfile pairs over their ports in the south band, and the keep-out at the south-west corner. M8 and M9
carry only the grid.*

## Status

The design is **not signed off**. Run R1 took it from a clean checkout of commit 192499f through synthesis,
placement with 16 scan chains, clock trees, repair, routing with no violation, fill and GDS, and `signoff`
judged it in both modes at every corner: **SIGNOFF FAIL**, 21 checks passed (DRC, routing, LVS, equivalence,
crossings and structure among them) and rtl, ir, slack, clocks, electrical and sdc failed. `make signoff` was
run in that checkout; the sign-off run (`--record`, figures in runs/signoff.csv) was started by hand on its
GDS once the SS views were written.

**RTL freeze:** commit 942ee08. The RTL has not changed since. The outline is 301.428 x 215.460 um (1.4:1),
sized for 53% utilization on the routed design (doc/specification.rst, Floorplan); R1 measured 54.90%.
Later RTL changes need a reason from a report, a review or a failing test.

### What `signoff` has judged

| Check | Run R1, commit 192499f | Run B2 trial, RTL of cc8be75 |
|---|---|---|
| design, bench (12 runs), coverage | pass; `FIGURE line_rate_pct 100` | pass |
| mutants | pass in CI: 27 of 30 caught (bar 26), 17 of 20 in control logic (bar 14) | -- |
| size, placement, grid, lvs, equiv, power | pass | pass |
| structure | pass (16 chains, 4 lockup latches listed) | fail: no chains |
| crossings | pass (entries in signoff/fcj.toml) | fail: no entries |
| parasitics, corners, macros, gatesim | pass | pass |
| slack | fail: setup -617.6 ps at SS (scan_lockup_14_0 to u_rx_a.inject_sync[0]/SI), 498 endpoints; hold func -107.4 / -74.9 / -62.6 ps and shift -82.9 / -71.7 / -76.9 ps at SS / TT / FF | fail: setup -125 ps SS; hold -22 ps FF func, -53 ps SS shift |
| electrical | fail: 620 pins over the 320 ps slew limit at SS, worst 669 ps at u_fab_clock_mux's scan-clock input and 630 ps on scan_en pins | fail: scan_mode unbuffered, 1.33 ns |
| constrained, exceptions, goals | pass | pass |
| clocks | fail: clock slew 260 ps at TT on 1,729 of 24,690 pins (limit 60 ps); fab_clk port-register skew 155 ps (limit 100) | fail: slew 399 ps at TT |
| ir | fail: 6.17% on VDD, 6.26% on VSS at the south regfiles (limit 3%) | fail: 6.3% |
| sdc | fail: scan_in ports have no stated functional budget (input delay 0 against core_clk) | pass |
| routing, drc | pass (drc on the windows that the check draws) | routing fail (1 spacing, now mended); drc pass |
| rtl | fail: 2,943 of 26,326 registers and 8 regfile read enables differ from the RTL over random cycles | fail: 3,315 registers |
| early (CI, on the stitched global placement) | pass | -- |

The project's own checks on R1's routed database, with the SPEF that flow/views.tcl extracted at each corner:

| Own check | Result on R1 |
|---|---|
| check_clock_tree | FAIL: core and fab skew 214 ps, insertion 600 ps at SS (201 / 500 at TT, 197 / 450 at FF); rxa 22, rxb 13, tx 39 ps of skew, at most 201 ps of insertion |
| check_hold, func | FAIL: -107.4 ps at SS (42 endpoints), -74.9 at TT (238), -62.6 at FF (1,386) |
| check_hold, shift | FAIL: -29.0 ps at SS (20), -7.0 at TT (4), -42.4 at FF (142); 17,463 hold buffers, 6.44% of cell area (limit 10%) |
| check_slvt | PASS: 1.22% of 130,123 cells (limit 28%) |
| check_utilization | PASS: 54.90% (53 +/- 2) |
| scan_shift | PASS: 16 chains of the final netlist, 1,542 shifts, every flop and lockup latch compared |
| xcheck (Icarus four-state) | PASS on the frozen RTL |

Most of R1's functional hold and setup misses lie on scan paths into SI pins across clock domains, which
R1's func.sdc still timed as functional paths; commit 3792294 bounds them to 1.0 ns with no hold check, as
for every other crossing, and has passed CI's early sign-off but not a full run.

Closed: the review's findings DR-1 to DR-12 and the second review's cases SR-1 to SR-6 each have a fix and a
bench run, Murphi model or CI check that covers it, and doc/design_review.rst marks the parts of a row that are
still open (SPEC-6, the event stream's capacity, has no fix yet); the floorplan, keep-out, pin sides, macro
orientations, layers and scan swap pass the CI floorplan check; the bench passes at RULES = 4; the mutant bars
are met; the routed design has no global-route overflow.

Open, each with its figure in signoff/pending: setup at SS and hold in both modes after routing (the timing
ECO stage, flow/eco.tcl, has not been run on a routed database); slew on the scan_en and scan-clock nets;
clock skew, insertion delay and clock slew of core_clk and fab_clk; static IR drop; the size, about 111,000
placed cells against the specification's 48,000 at the smallest accepted RULES; the functional budget of
the scan_in ports; and the rtl check's register mismatches, whose cause is not yet traced.

| Target | Limit | Measured | Run, commit | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | B2: signoff setup WNS -125 ps at SS (routed, extracted); R1: -664 ps at global route, all on scan SI paths | B2, R1 | no |
| Placed timing, core_clk | WNS no worse than -50 ps | -136.9 ps, TNS -14.7 ns, 494 endpoints | P7, 192499f | no |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | met at placement but for scan paths now cut in func.sdc | P7, 192499f | open |
| Hold, both modes, SS, TT, FF | met | R1 own check: func -107.4 / -74.9 / -62.6 ps, shift -29.0 / -7.0 / -42.4 ps at SS / TT / FF | R1, 192499f | no |
| Hold buffers | 10% of cell area | 6.44% routed | R1, 192499f | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | B2, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | B2, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes | B2, CI | yes |
| Utilization (routed) | 53% | 54.90% | R1, 192499f | yes, within 2 points |
| Clock skew per domain, core and fab together | 80 ps | core and fab 214 ps at SS; rxa 22, rxb 13, tx 39 (extracted) | R1, 192499f | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 600 ps at SS; rxa 147, rxb 142, tx 201 (extracted) | R1, 192499f | no; rx and tx yes |
| SLVT share of cells | 28% | 1.22% | R1, 192499f | yes |
| Static IR drop per rail | 3% | 6.17% VDD, 6.26% VSS | R1, 192499f | no |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 | 110,923 at RULES = 4 | P7, 192499f | no |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc passes on the windows it draws; router 0 violations | R1, 192499f | yes |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | R1, 192499f | yes |

The figures come from the runs named in the table; each run has a record in [runs/](runs/index.rst).
Open items stand in [signoff/pending](signoff/pending), one row each with its figure. The timing ECO
(`make eco`) exists as a script but has not been run on a routed database, and `make signoff` does not
include it.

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
