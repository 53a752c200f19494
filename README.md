# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Routed design of run B2 (RTL of commit cc8be75). The exchange table's four macro pairs are flush with the
north edge, the counters macro under way 2, the hold pairs at the west and east edges, the regfile pairs over
their ports in the south band, and the keep-out at the south-west corner. M8 and M9 carry only the grid.*

## Status

The design is **not signed off**. It has been taken through the whole flow to GDS and judged by `signoff`
in both modes at every corner (run B2), with misses in timing, clock slew, IR drop and one routing
spacing violation. The RTL is frozen; the run of record from a clean checkout (run R1) is described in
[runs/](runs/index.rst).

**RTL freeze:** commit 942ee08. The RTL has not changed since. The outline is 301.428 x 215.460 um (1.4:1),
sized for 53% utilization on the routed design (doc/specification.rst, Floorplan). Later RTL changes need a
reason from a report, a review or a failing test.

### What `signoff` has judged

| Check | Verdict | Run, commit |
|---|---|---|
| lock, design, bench (12 runs), coverage | pass; `FIGURE line_rate_pct 100` | CI, this commit |
| mutants | pass: 27 of 30 caught (bar 26), 17 of 20 in control logic (bar 14) | `make test`, 942ee08 |
| early (placement taps, sdc, constrained, exceptions) | pass on the stitched global placement | CI, this commit |
| size, placement, grid, macros, lvs, equiv, gatesim, power, parasitics, corners, sdc, constrained, exceptions | pass | B2, full run |
| crossings | failed in B2 for want of entries; passes with the entries now in signoff/fcj.toml | B2 database, `--only crossings` |
| structure | failed in B2: no scan chains (scan_in unread, scan_out constant); the flow now stitches them | B2 |
| routing | fail: 1 M4 spacing violation between the counters macro and way 2's rdata[0]; the floorplan now leaves a gap | B2 |
| slack | fail: setup -125 ps at SS; hold -22 ps at FF (func), -53, -32, -42 ps at SS, TT, FF (shift) | B2 |
| electrical | fail: unbuffered scan_mode net, 1.33 ns slew on 523 pins; placement repair now buffers it | B2 |
| clocks | fail: clock slew 399 ps at TT on 688 of 24,140 clock pins (limit 60 ps) | B2 |
| ir | fail: 6.3% static drop on VDD and VSS at the regfile macros of the south band (limit 3%) | B2 |
| drc | pass on the 126 of 630 windows that the check draws; 55,496 markers of 15 rules that stock blocks break too are not judged | B2 |

Closed: the review's findings DR-1 to DR-12 and the second review's cases SR-1 to SR-6 each have a fix and a
bench run, Murphi model or CI check that covers it, and doc/design_review.rst marks the parts of a row that are
still open (SPEC-6, the event stream's capacity, has no fix yet); the floorplan, keep-out, pin sides, macro
orientations, layers and scan swap pass the CI floorplan check; the bench passes at RULES = 4; the mutant bars
are met; the routed design has no global-route overflow.

Open, each with its figure in signoff/pending: timing at SS on core_clk; hold in both modes after routing
(the timing ECO stage, flow/eco.tcl, has not been run on a routed database); clock skew, insertion delay and
clock slew of core_clk and fab_clk; static IR drop; the size, about 110,000 placed cells against the
specification's 48,000 at the smallest accepted RULES.

| Target | Limit | Measured | Run, commit | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | signoff setup WNS -125 ps at SS (routed, extracted) | B2, f1f133d | no |
| Placed timing, core_clk | WNS no worse than -50 ps | -136.9 ps, TNS -14.7 ns, 494 endpoints | P7, 192499f | no |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | met at placement but for scan paths now cut in func.sdc | P7, 192499f | open |
| Hold, both modes, SS, TT, FF | met | func: -5.6 ps TT, -22.4 ps FF; shift: -52.9, -32.1, -42.3 ps | B2, f1f133d | no |
| Hold buffers | 10% of cell area | 2.18% after the trees | B2 | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | B2, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | B2, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes | B2, CI | yes |
| Utilization (routed) | 53% | 55.1% routed in B2 on the earlier outline; the frozen outline is sized for 53.0% | B2 | open |
| Clock skew per domain, core and fab together | 80 ps | core and fab 165 ps at SS; rxa 14, rxb 18, tx 37 | B2 | no |
| Insertion delay per domain | 350 ps | core and fab 510 ps at SS; rxa 167, rxb 169, tx 234 | B2 | no |
| SLVT share of cells | 28% | under 1% | P7 | yes |
| Static IR drop per rail | 3% | 6.3% VDD, 6.4% VSS | B2 | no |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 | 110,923 at RULES = 4 | P7, 192499f | no |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc passes (126 of 630 windows drawn) | B2 | yes, on the windows drawn |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | B2 | yes |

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
| `make signoff` | Every stage from a clean checkout to GDS and views, then `signoff run --record` and the project's own checks | about 3 hours |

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
