# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Placement](doc/images/place.png)

*Placed design, run P5 (commit f1e3997). The exchange table's four macro pairs are flush with the north edge, the
hold pairs at the west and east edges, the regfile pairs over their ports in the south band, and the keep-out
at the south-west corner.*

## Status

The design is **not signed off**. The RTL of every unit, the testbench, the Murphi models, the constraints of
both modes and the flow through placement are in place, and scripts for the clock trees, routing, views and
the ECO exist but have not yet carried the full design to GDS. What `signoff` has judged so far:

| Check | Verdict | Where |
|---|---|---|
| lock, design | pass | `make test` |
| bench (12 runs, RTL) | pass, `FIGURE line_rate_pct 100` | `make test` |
| coverage | pass, 95.5% of lines and 95.1% of branches | `make test` |
| early (lock, placement taps, sdc, constrained, exceptions) | pass, on the globally placed database | `make early` |
| mutants | fail: 22 of 30 caught (bar 26), 13 of 20 in control logic (bar 14), listed in signoff/pending | `make test` on cc8be75 |
| every other check (timing, layout, decks, power, IR) | not run: no routed database | open |

Closed: the review's findings DR-1 to DR-12 and the second review's cases SR-1 to SR-6 each have a fix and a
bench run, Murphi model or CI check that covers it, and doc/design_review.rst marks the parts of a row that are
still open (SPEC-6, the event stream's capacity, has no fix yet); the floorplan, keep-out, pin sides, macro orientations, layers and
scan swap pass the CI floorplan check; the bench passes at RULES = 4.

Open, each with its figure in signoff/pending: placed timing on core_clk (-166 ps, run P5, against -50 ps for
the trial netlist); the size, 105,579 placed cells against the specification's 48,000 at the smallest
accepted RULES; the clock trees (core and fab skew 276 ps and insertion 649 ps in run B1, against 80 and 350);
global-route overflow over the exchange table (run B1); the mutant bars; and everything after the clock
trees.

| Target | Limit | Measured | Run, commit | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | placed WNS -166 ps, TNS -20 ns, 517 endpoints (ideal clocks) | P5, f1e3997 | no |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | placed WNS 0 | P5, f1e3997 | at placement |
| Hold, both modes, SS, TT, FF | met | not measured on the full design | -- | open |
| Hold buffers | 10% of cell area | 3.45% on an earlier 77,279-cell netlist only | B1 | open |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; `signoff --early` sdc passes | CI early | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | CI early | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes | CI early | yes |
| Utilization | 53% | 53.99% placed (band 53 +/- 2) | P5, f1e3997 | at placement |
| Clock skew per domain, core and fab together | 80 ps | core and fab 276 ps; rxa 8, rxb 16, tx 47 | B1 | no |
| Insertion delay per domain | 350 ps | core and fab 649 ps; rxa 191, rxb 193, tx 279 | B1 | no |
| SLVT share of cells | 28% | 0.30% placed | P5, f1e3997 | at placement |
| Static IR drop per rail | 3% | not measured | -- | open |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 | 105,579 at RULES = 4 | P5, f1e3997 | no |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC, LVS | clean | not run: no GDS | -- | open |

The figures come from the runs named in the table; each run has a record in [runs/](runs/index.rst).
Open items stand in [signoff/pending](signoff/pending), one row each with its figure.

## Building

The project needs the tools of this machine on PATH: `signoff` (the sign-off command, which is the
project's sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database | about 35 min |
| `make place` | Synthesis, floorplan, power grid and placement, each stage from its own checkpoint in build/fcj | about 20 min |
| `make model` | The Murphi models of the exchange protocol and the context pipeline | about 3 min |
| `make signoff` | Every stage from a clean checkout to GDS, ECO and views, then `signoff run` and the project's own checks | hours |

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
