# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner (0.63 V, 100 C), with 21 SRAM
macros, in one flat block of 309.744 x 221.400 um.

![Routed layout](doc/images/route.png)

*Final layout of run R17 (commit 461fac6, the RTL before the two hold-buffer flag mends; `make image`), the
latest layout completed on this machine: the 21 macros (labelled), the keep-out at the south-west corner, and
the clock trunks of all five trees on M6 (horizontal) and M7 (vertical). Signal and supply nets and the
other layers are hidden.*

## Status

**Not signed off.** No layout of the present RTL has passed sign-off, and release 1.0 is not cut.

- The one completed layout of the present RTL, a `make signoff` of commit 5334d09 from a clean checkout on
  two machines other than this one, gave **SIGNOFF FAIL** with the same figures on both: data-pin slew over
  320 ps on 4 pins in func mode at SS, TT and FF (worst `_111194_/A1`, 332.4 ps at SS, 334.1 ps at FF), three
  more electrical items that were not named, and setup -5.1 ps at SS on 1 of 54,033 endpoints
  (`u_context.write_here[1]` to `u_context.record_unexpected[1]`). Its reports are not in this repository.
- The latest layout completed on this machine is run R17 (commit 461fac6), of the RTL before the two
  hold-buffer flag mends (doc/verification.rst), which still carries that defect: rows of the hold buffer
  read with the flags of the previous round, so that frames merge. R17 gave **SIGNOFF FAIL** on clock slew
  alone (61.2 ps at TT on 3 pins, limit 60); its other figures are in the table below.
- Run R22 ([record](runs/r22_final_repair.rst)) takes R21's build of the present RTL (commit 5334d09, to the
  timing ECO) through the final route and the final-route ECO. Its final route ended with 0 violations. On
  its extraction no signal pin was over 320 ps at SS (worst 297.0 ps), and setup at SS read -64.9 ps, worst at
  `u_context.record_unexpected[1]`. The flavour swaps left -26.9 ps on 2 endpoints, and the repair session
  (flow/final_repair.tcl) took that to +10.2 ps on its own view, with 2 buffers and 11 resized cells. The
  repair's route of the 26 changed nets then stopped with DRT-1231 (a pin without an access point, on a
  net that kept its wire). The repair session stopped four times in all, each time on a fault of its own
  script: EST-0104 with fill in the database (mended in 94dd671), RSZ-0074 on a net whose guides miss its
  pins (ecd544b), and twice a DRT-1231 retry that did not run (2e5fce2, 57c79d6). R22 has no final
  database, GDS or sign-off; its build folder holds the final route, from which `make signoff` of this
  commit goes on while that folder lasts.

Open:
- a signed-off layout of the present RTL, and so release 1.0;
- data-pin slew and setup at SS on the present RTL: the failing figures above are the only ones that
  sign-off has given. Their rows were taken out of signoff/pending ahead of R22's sign-off, since R22's
  final route reads slew met and its repair session reads setup met; that sign-off has not run;
- clock slew at TT (row fcj:clocks): 61.2 ps in R17, and the split of commit 4f6f7ed meant to mend it has not
  been through a sign-off; on R22's final route, an own probe read up to 82.5 ps at TT at the clock pins of
  two table macros (way 2 bank 0, way 1 bank 1) and 62.7 ps on five registers of one leaf net;
- the core and fab trees' skew and insertion delay, against 80 and 350 ps (row check_clock_tree):
  118.5 / 421.9 ps at SS in R17; on the present RTL only estimates exist (100.0 / 439.5 ps after R21's timing
  ECO). The insertion target has missed in three attempts, each recorded (C1, H1, and the leaf balance of
  C1 and L1 to L3). The limit is the core tree's depth: 9 to 10 buffer stages after a mux output that is
  already at 94 ps.

### Targets

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | present RTL: -5.1 ps on 1 endpoint (sign-off of 5334d09 on two other machines); R22's final route -64.9 ps on the extraction, +10.2 ps after the repair session on its view, not yet routed; RTL before the mends: +10.3 ps (R17) | 5334d09 elsewhere; R22; R17 | no (present RTL) |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | met (sign-off slack) | R17 | yes (RTL before the mends) |
| Hold, both modes, SS, TT and FF | met | met in both modes at every corner, worst +13.7 ps at FF (sign-off slack; own check_hold) | R17 | yes (RTL before the mends) |
| Hold buffers | 10% of cell area | 8.08% (23,133 buffers) | R17 | yes (RTL before the mends) |
| Data-pin slew | 320 ps | present RTL: 4 pins over, up to 334.1 ps at FF (sign-off of 5334d09 elsewhere); R22's final route: none over at SS, worst 297.0 ps (own extraction, not sign-off); RTL before the mends: at most 310.7 ps (R17) | 5334d09 elsewhere; R22; R17 | no (present RTL) |
| Clock slew | 60 ps at TT | 61.2 ps on 3 pins (sign-off clocks) | R17 | no |
| Clock skew, core and fab together | 80 ps | 118.5 ps at SS (extracted); rxa 20, rxb 10, tx 40 ps | R17 | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 421.9 ps at SS; rx and tx at most 213 ps; missed in three attempts | R17 | no; rx and tx yes |
| Utilization (routed) | 53% | 53.59% | R17 | yes |
| SLVT share of cells | 28% | 1.48% | R17 | yes |
| Static IR drop per rail | 3% | 1.62% (11.4 mV) on VDD, 1.44% on VSS | R17 | yes |
| DRC, LVS | clean | sign-off drc, routing and lvs pass; router 0 violations (R22's final route: 0) | R17 | yes (RTL before the mends) |
| Placed timing, every clock | core_clk no worse than -50 ps; each clock within 5% of its period | core_clk -1.6 ps on 5 endpoints | R4 | yes |
| Port budgets | PHY 470 ps of 1,176; AXI4-Stream 1,000 ps | in func.sdc; sdc passes | R11, CI | yes |
| Line rate, both directions, minimum frames | 100% | 100% | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame | bench | yes |
| Placed cells | about 48,000 in the requirements; about 111,000 in the specification's corrected plan | 113,473 | R21 | yes against the corrected plan |

Figures name their run; each run has a record in [runs/](runs/index.rst), and runs/signoff.csv holds the
figures of R17. Open items stand in [signoff/pending](signoff/pending), one row each with its figure.
The RTL changes after the freeze, the limits of the bench and the mutant survivors are listed in
[doc/verification.rst](doc/verification.rst).

## Building

The project needs the tools of this machine on PATH: `signoff` (the sign-off command, which is the
project's sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants,faults`, the flow through global placement with its constraint and floorplan checks, scan stitching, the test of the ECO's parasitics helper (tests/spef_merge/run.sh) and `signoff run --early` on the stitched database | about 35 min on 7 cores (commit 51d9534: 2,088 s) |
| `make place` | Synthesis, floorplan, power grid and placement, each stage from its own checkpoint in build/fcj | about 40 min |
| `make model` | The Murphi models of the exchange protocol and the context pipeline | about 3 min |
| `make signoff` | Every stage from a clean checkout: placement, clock trees, global route with setup repair, a first detailed route, the timing ECO on its extracted parasitics (func, then shift), a final detailed route with fill, the final-route ECO (flow/final_eco.tcl: faster flavours of the same footprint for drivers of pins above 90% of the slew limit and for cells on paths under +10 ps at SS; then flow/final_repair.tcl, which repairs what the swaps leave by buffers and sizes and routes only the nets that it changes), GDS and views, then `signoff run --record` and the project's own checks side by side | about 9 to 10 h on this machine (R21: 4 h 40 min of stages to the end of the timing ECO; R22: 2 h 24 min of final route, 8 min of flavour-swap choice); no whole run has completed on this machine |
| `make handoff` | What chip integration receives, in build/fcj/handoff: GDS, abstract LEF, a Liberty model per mode at SS, TT and FF, the netlist without fill and decap, each mode's SDC, SPEF per corner, a hold report per corner and mode (scripts/hold_report.tcl) and manifest.txt; fails when a model lacks an arc on a scan, link or stream port (scripts/check_models.tcl) | about 10 min after views |
| `make image` | The layout picture above, from the final database | not timed |

A stage is rebuilt only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `fcj.sv` is the top |
| tb/ | Top-level testbench, reference model and link partner; `tb/models/` has the macro models |
| model/ | Murphi models and their Makefile |
| constraints/ | `func.sdc` and `shift.sdc` with the shared `fcj_common.sdc` |
| flow/ | One Yosys or OpenROAD script per stage, settings by stage, and the make rules |
| scripts/ | The project's own checks: floorplan targets, four-state simulation, scan shift, clock tree, hold share, SLVT share, utilization, Liberty model arcs |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| doc/ | Specification, interface, integration guide, design review, verification limits |
| runs/ | Table of runs and a record of each run that decided something |
| tests/ | Test inputs written by the project (`cases/`) and taken from elsewhere (`fixtures/`) |
