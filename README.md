# Thionville-FCJ

Thionville-FCJ is a Fibre Channel exchange-tracking jammer that sits inline on one 64GFC link, between PHY
ports A and B, in ASAP7. It passes traffic both ways, tracks every exchange of both directions in a shared
2,048-entry table, and where one of its header rules matches it rewrites a header, withholds BB_Credit,
reorders frames through a hold buffer or injects an ABTS abort. Configuration arrives and events leave on a
64-bit AXI4-Stream pair at fab_clk. The core runs at 1.0 GHz at the SS corner, with 21 SRAM macros.

![Routed layout](doc/images/route.png)

*Final layout of run R17 (`make image`): the 21 macros (labelled), the keep-out at the south-west corner, and the
clock trunks of all five trees on M6 (horizontal) and M7 (vertical). Signal and supply nets and the other
layers are hidden.*

## Status

Release 1.0 is not cut, and the design is not signed off. The RTL now carries seven mends; each of the first six
has a bench test that fails on the RTL before it and passes after it:

| Unit | Mend | Commit | Bench test |
|---|---|---|---|
| Editor, hold buffer | a row write goes ahead of a read while its 4-pair queue holds 3 pairs or more, so the queue no longer overflows while the buffer drains | a93d363 | hold_drain |
| Editor, decisions | a decision that arrives after its frame's SOF has passed is dropped, so it no longer blocks the decisions of the frames behind it | 36395f0 | late_decision |
| Parser | a pair ends up to two frames, and each raises its own EV_CRC_ERROR | cc097ca | parser_pair_ends |
| Configuration | a table, counter, clear or injection command is answered one fab cycle after the core side looks done, so that a core reset during it gives CORE_RESET | c533bd4 | reads_across_reset |
| Elastic buffers | HOLD also ends after 14 cycles, and a side in RUN whose copy of the other run flag is low zeroes its pointer, so a side reset alone never leaves a buffer dead from a power-up state | 0bcf437, 73657f5 | buffer_power_up (later also buffer_reset_bound, for the reset bound, and transmit_power_up, for the transmit reset alone) |
| Editor, hold buffer | the read-side copy of a block's flags is dropped when the reader leaves that block, so a block's rows are never read with the flags of its previous round | 7b1b3a2 | hold_block_flags (BA hold released at its own EOF, 160 frames of 109 words behind it at line rate with two fill words, rxb_clk 100 ppm slow and tx_clk 100 ppm fast, two rounds) |
| Editor, hold buffer | the write side's flags serve a read only while the rows in the buffer end inside the reader's block, since the block number alone does not give the writer's round | 6285599 | none: the case needs the reader stalled for about 194 row writes, which only a stopped tx_clk outside reset gives (a unit-level simulation of the editor, not committed, showed 23 of 1,036 words wrong before the change and none after) |

The shift-mode Liberty models are now written with scan_en free (d0ae341), and scripts/check_models.tcl
fails a model that lacks an arc on a scan, link or stream port (run [M1](runs/m1_shift_models.rst)).

No layout of the present RTL has been completed on this machine. A `make signoff` of commit 5334d09 from a
clean checkout, run on two machines other than this one, gave **SIGNOFF FAIL** with the same figures on both,
on two items that signoff/pending did not then cover (that run's reports are not in runs/):

- electrical: data-pin slew over the 320 ps limit on 4 pins in func mode at SS, TT and FF, worst
  `_111194_/A1` at 332.4 ps at SS and 334.1 ps at FF, `place17132/A` at 331.5 ps at SS, and three more
  electrical items that were not named;
- slack: setup -5.1 ps at SS on 1 of 54,033 endpoints, `u_context.write_here[1]` to
  `u_context.record_unexpected[1]`.

Both stand in signoff/pending as misses with these figures. On this machine's placement of the same commit
(run R21) the four slew pins are the far loads of one net, `_061274_`: an INVx5 at x = 200 um drives loads at
x = 99 to 109 um, 114 um of half perimeter, so the wire sets the slew, which is why it hardly changes from SS
to FF, and the final-route ECO of that commit, which could only give a driver or a path cell a faster flavour,
could not mend it. Commit ad3178e adds a third session to that ECO (flow/final_repair.tcl): when the swaps
leave a pin over the slew limit or an endpoint under zero, it repairs them by buffers and sizes on the swapped
database, with the final route's extraction, and routes only the nets that it changed. No final route has been through it yet. Run E10
([runs/e10_final_repair.rst](runs/e10_final_repair.rst)) ran it on R21's first route with scratch margins:
137 cells added and 36 resized, 393 nets to route again, and the detailed router, with every other wire
kept, ended its first pass with 0 violations (E2, whose database had been extracted and written in one session:
1,975,718 at 30%), in 56 minutes, 1 h 18 min for the whole session.

Run R21 ([runs/r21_repair_base.rst](runs/r21_repair_base.rst)), `make signoff` of commit 5334d09 in a clean
clone with an empty build, ran to the end of its timing ECO and was stopped in its final route to give
E10 the memory; it did not repeat R20 exactly (first route setup -90.4 ps on 616 endpoints against -90.5 ps
on 615), having run on another machine. On this machine a whole run takes nine to ten hours, more than one
working session, so no run here has yet reached a final route of the present RTL. Run R17, of commit 461fac6,
is the latest layout completed here; it is of the RTL before the two hold-buffer flag mends.

Commit a8712b3 mends the late end of the core and fab trees at the tree stage. The tree builder left nets of
its upper levels that reach 100 to 190 um from their driver, and the registers behind the far leaves of
one such net (the clock gates of u_jam_ab, u_jam_ba, u_parser_ab, u_parser_ba and u_editor_ba on the west
side) came out the latest of the core tree. The stage now gives the far sinks of each such net buffers of
their own, with repeaters on the way. On R19's tree stage the core and fab trees read 445.9 ps of insertion
delay and 94.4 ps of skew at SS, against 472.2 and 127.1 ps with the same placement before the change
(R16: 433.6 and 101.2 ps). These are the stage's own placement estimates, not a routed figure.

Run R18 ([runs/r18_flag_rounds.rst](runs/r18_flag_rounds.rst)), `make signoff` of commit 6285599 from an
empty build, was stopped in its final detailed route and has no sign-off. Its timing ECO left the trees at
151.6 ps of skew and 480.5 ps of insertion delay at SS on its estimate.

Run R17 ([runs/r17_estimate_scale.rst](runs/r17_estimate_scale.rst)) is the latest completed layout, of the RTL
before the two hold-buffer flag mends (that of commit 68cfd94): `make signoff` in a clean clone of commit 461fac6 whose build folder was a copy of
R16's, so that it shares R16's netlist, placement, clock trees and first route (their inputs are unchanged
since R16) and redoes the timing ECO and every stage after it (2 h 37 min). Against R16
the ECO's second electrical repair sees the nets that it times by their placement estimate at 2.5 times their
SS wire capacitance, not 1.75. It gave **SIGNOFF FAIL**, on one check and one pending row left with nothing
under it:

- clocks (fail): clock slew 61.2 ps at TT, limit 60, on 3 pins of clknet_leaf_23_clk_fab_regs
  (u_config.commit_q, commit_slot[2] and commit_slot[3]), in both modes; R16 read 52.2 ps and R15 82.2 ps on
  the same pins. The ECO splits that leaf net at its median sink, and the half that the driver keeps holds
  these three at x = 151 um and eight sinks at x = 196 to 205 um; the driver sits 36 um from the three.
  Commit 4f6f7ed cuts the sinks where the larger group reaches least far from its centre, which gives the
  three their own driver; it has been checked on the first route's placement alone, not run through a route;
- electrical: every slew and load item passes (no signal pin over 320 ps; worst 310.7 ps at SS; R16: 13
  pins, 362.2 ps), and the check failed only on R16's pending row, which sign-off asks to remove. The row is
  removed; `signoff run --only clocks,electrical` on R17's results with the present rows then gave electrical
  PASS and clocks OPEN under the row fcj:clocks.

Slack passes: setup +10.3 ps at SS, +193.1 at TT, +286.2 at FF; hold met in both modes at SS, TT and FF,
worst +13.7 ps at FF in shift mode. Every other check that sign-off makes passed on R17 (table below), among
them DRC, LVS, IR drop, equivalence, the gate-level runs and the mutants. The own checks passed but
check_clock_tree: the core and fab trees' skew and insertion delay were 118.5 ps and 421.9 ps at SS (R16:
119.5 / 421.3; R15: 167.4 / 472.5; R13c: 127.0 / 444.3), still over 80 and 350 ps. check_models passed on
the routed hand-off's six models.

Of R16's two slew nets, net18420 was buffered otherwise by the second pass (its repeater now 48 um from the
driver; 24.5 fF extracted against 46.8 fF). net18719 is unchanged, and its slew is met because the final
route laid it with 21.6 fF (R16: 31.5 fF); at 2.5 times its 14.0 fF estimate the repair left it unbuffered,
and why has not been traced (R17 record). A third repair pass after legalization was tried on the same
first route and dropped: its repeaters, pushed 19 to 76 um off the macros that their nets cross, took the
ECO's closing setup to -156.8 ps at SS.

Earlier runs: R16 ([runs/r16_clock_balance.rst](runs/r16_clock_balance.rst)), commits e4d9e8d and eaa332c
from an empty build, the same RTL, failed on data-pin slew alone (13 pins, 362.2 ps; two pending rows left
empty aside). R15 ([runs/r15_mended_signoff.rst](runs/r15_mended_signoff.rst)), commit 68cfd94, the same RTL,
failed on data-pin slew (3 pins, 489.5 ps), setup at SS (-16.2 ps) and clock slew (82.2 ps). Of the RTL before
the mends, R11 ([runs/r11_release.rst](runs/r11_release.rst)) is the last whose hand-off was made (`make
handoff` has not run on R15, R16 or R17); R12 ([runs/r12_release.rst](runs/r12_release.rst)), commit 739b782,
failed on data-pin slew alone (9 pins, 466.8 ps); R13c ([runs/r13c_refooted_eco.rst](runs/r13c_refooted_eco.rst)),
on R12's first route, met timing and failed on two pins at 359 ps. Run E8 tried a third time to route only
the nets that the ECO changed: the router counted 4.6 million violations in its first pass and crashed, so
the final route lays every wire anew.

runs/signoff.csv holds R17's figures. Still open: a signed-off layout of the present RTL, and so release 1.0;
data-pin slew (4 pins at up to 334.1 ps) and setup at SS (-5.1 ps) of commit 5334d09's run on two other
machines (rows fcj:electrical:slew/* and fcj:slack:setup/func/SS of signoff/pending);
clock slew on R17 (row fcj:clocks of signoff/pending); the core and fab clock trees' skew and insertion delay (own check, row check_clock_tree). The
picture above is R17's.

**RTL freeze:** commit 942ee08, then changes with a reason from a report or a review: 6ba90a5 (a fifth copy of
the slot-2 entry's read fields, run P9b), cfd33dd (the same copy rewritten so that Icarus compiles it),
037eb1d (SPEC-8) and the seven mends in the table above. The outline is fixed at 309.744 x 221.400 um (1.4:1) in flow/settings.tcl, the size that run
R2's measured growth of 1.19 gave; the specification's floorplan section derives it.

### What `signoff` has judged

| Check | Run R17, commit 461fac6 (present RTL; R16's stages to the first route) | Run R16, commits e4d9e8d and eaa332c (present RTL, one clean build) |
|---|---|---|
| lock | pass | pass |
| design, bench, coverage, mutants | pass; mutants: survivor 5 in the draw over all modules, 100 and 105 in the control draw | pass; the same survivors |
| size, placement, grid, lvs, equiv, power, parasitics, corners, macros, gatesim, structure, drc, ir | pass; power 166.75 mW; IR drop 1.62% (11.4 mV) | pass; power 166.8 mW; IR drop 1.62% (11.4 mV) |
| routing, goals | pass; 1.206 m of wire, 0 router violations | pass; 1.208 m of wire, 0 router violations |
| crossings, rtl | pass | pass |
| constrained, exceptions, sdc | pass | pass |
| clocks | **fail**, 17 of 19: clock slew 61.2 ps at TT on 3 pins of clknet_leaf_23_clk_fab_regs, both modes | every item passes (clock slew at most 52.2 ps at TT); **fail** only on R15's pending row, since removed |
| electrical | every slew and load item passes (worst signal pin 310.7 ps at SS); **fail** only on R16's pending row, now removed | **open**: 13 pins over 320 ps, worst `_166323_/A1` 362.2 ps at SS, on net18719 and net18420 |
| slack | pass: setup +10.3 ps at SS, +193.1 at TT, +286.2 at FF; hold met in both modes at SS, TT and FF, worst +13.7 ps at FF | every item passes: setup +21.4 ps at SS; hold worst +9.9 ps at FF; **fail** only on R15's pending row, since removed |
| early (CI, on the stitched global placement) | pass (local CI of 461fac6) | pass (local CI of e4d9e8d) |

The gate-level runs (gatesim, 24 of 24 items) passed within R17's sign-off run.

The project's own checks on R17's routed database, with the SPEF that flow/views.tcl extracted at each corner:

| Own check | Result on R17 | R16 |
|---|---|---|
| check_clock_tree | FAIL: core and fab skew 118.5 ps, insertion 421.9 ps at SS (98.8 / 339.5 at TT, 89.1 / 297.5 at FF); rxa 20, rxb 10, tx 40 ps of skew, at most 213 ps of insertion | FAIL: 119.5 / 421.3 ps |
| check_hold, func and shift | PASS at SS, TT and FF; 23,133 hold buffers, 8.08% of cell area (limit 10%) | PASS; 8.08% |
| check_slvt | PASS: 1.48% of 139,638 cells (limit 28%) | PASS: 1.51% |
| check_utilization | PASS: 53.59% (53 +/- 2) | PASS: 53.57% |
| scan_shift | PASS: 16 chains of the final netlist | PASS |
| xcheck (Icarus four-state) | PASS: no unknown control output after reset | PASS |
| check_models (Liberty arcs) | PASS: 6 models; each shift model has setup and hold arcs on 16 of 16 scan_in pins and clock-to-output arcs on 16 of 16 scan_out pins | PASS |

The shift-mode checks and the shift-mode Liberty models free scan_en (scripts/load_final.tcl, flow/views.tcl,
and the flow's tree stage and ECO): with scan_en held at 1, OpenSTA passes no clock edge through the ICGs and
would leave the gated registers untimed. R11's hand-off wrote its shift models with scan_en held, so they can
lack arcs on the scan pins of chains that start or end on a gated register (run
[M1](runs/m1_shift_models.rst) found 13 such pins on a placed database). R15's, R16's and R17's models have them (check_models).

Closed in R17, on the RTL before the hold-buffer flag mends, with R16's stages to the first route: every sign-off check but clocks
(above; electrical failed only on an emptied pending row). Met there: setup at SS, TT and FF, data-pin slew,
hold in both modes at every corner, DRC, LVS and routing as sign-off judges them, static IR drop,
equivalence, the gate-level runs, utilization and the SLVT share; placed timing on every clock, port budgets,
no global-route overflow, the rtl pairing of every register, the four-state check, and the review's findings
DR-1 to DR-12 and SR-1 to SR-6 (doc/design_review.rst marks what is still open there, among them SPEC-6 and
the clock-tree rows CT-1 and CT-2). R16, one clean build, met clock slew (52.2 ps) and missed data-pin slew;
no one layout has met both, and no layout of the present RTL has been completed.

Open: a completed and signed-off layout of the present RTL (R19, R20 and R21 have not finished here; R18 was stopped
in its final route; commit 5334d09's run on two other machines failed on data-pin slew and setup at SS, above),
and so release 1.0; clock slew on R17, 3 pins of one split clock leaf net 1.2 ps over the limit at TT
(the R17 record gives the cause; commit 4f6f7ed, in the flow of R18 to R20, splits that net otherwise, and has
not yet been through a sign-off). Open, with its figure in [signoff/pending](signoff/pending): the core and
fab trees' skew (118.5 ps in R17, 119.5 ps in R16, 167.4 ps in R15, best 112.5 ps in R8) and insertion delay
(421.9 ps in R17, 421.3 ps in R16, 472.5 ps in R15, at SS), against 80 and 350 ps; R18's timing ECO left them
at 151.6 and 480.5 ps at SS on its estimate, its late end behind clock gates on the west side of the core.
R19's tree stage, with the far-sink buffers of commit a8712b3, read 94.4 and 445.9 ps there on its
placement estimate (R18's: 127.1 and 472.2 ps), its first route's extraction 136.0 and 466.0 ps, and after
its timing ECO's balance 99.5 and 439.0 ps on the ECO's own estimate (R18: 151.6 and 480.5 ps), and R20
read the same; no figure of a final route of it exists yet. In R16 and R17 the
extraction after the final route read the trees within 1.6 ps of the timing ECO's balance; what is left comes
from the tree stage, which estimates clock wires on M5 while the router lays the trunks on M6 and M7 (the R16
record traces it).
The insertion-delay target has missed in three different attempts, each recorded: the tree builder with the
clock gates split and its clusters and spacing set from the stage walk (C1, best 427 ps on the estimate), a
designed H-tree for core_clk and fab_clk (H1, later than the builder's tree), and a balance of every leaf
driver to its domain's mean (C1, L1 to L3, ran away). What limits it is the core tree's depth, 9 to 10 buffer
stages after a mux output already at 94 ps (75 um of port wire from the clock channel); on R6's trees the core
register tree alone spans 105 ps of skew (C2). Timing was met with this tree at every corner in R10, R13c, R16 and R17; the setup misses of R11 and R15 lay on
data paths. Every earlier attempt to route a changed netlist with the other wires kept (R1, E1, E2, E8) started from a
database written after extract_parasitics in the same session, which drops the router's patches; the
final-route ECO's repair session (flow/final_repair.tcl) works on a database that no extraction has touched,
and run E10 routed 393 changed nets among the kept wires with 0 violations. Weaknesses stay listed: the scan-tree split leaves a net whose loads stand apart to
the ECO's electrical repair, which sizes by the estimate (R10: 317.2 ps on the first route, 247.0 ps after the
ECO); and two runs of commit d9714a3 at eight threads on two machines parted at the global route (53 against
52 split scan nets) and the first route (setup -111.3 against -123.5 ps), so a run's figures repeat only on
one machine, if at all (not traced). The specification's reset section says that while one side's clock is stopped the other
side stays in reset. By a reading of the RTL that is not so when tx_clk stops after both sides of a transmit
buffer have reached RUN: the core side stays in RUN and the editor's hold buffer fills (no bench test; tx_clk
must run throughout by the interface).

Limits of the new bench tests, listed as weaknesses: buffer_power_up reaches its dead start state through
Verilator's seeded power-up values (seed 304, chosen from a scan of seeds 1 to 600 on this RTL and bench, in
which 9 seeds left a buffer dead before the mends), so a change to the RTL or the bench can move that state
and the test would still pass without reaching it. transmit_power_up (commit b8750a1) resets the transmit side
alone from a seeded power-up state (seed 304) and checks that both directions pass frames within the
port-to-port bound; on the RTL before the mends (e7f450e) it fails at seed 304, but the same way with the
transmit reset left out, and in seeds 1 to 400 no start state was left dead by the transmit reset alone, so
the transmit-reset-alone case of the handshake defect is not reached by any bench test (by reasoning the
seeded start cannot reach it: the core reset that must come first puts the core side in HOLD or ZERO). From
some power-up states the assertion on `event_lost` in fcj_jam.sv fires in the two core cycles before the core
reset reaches the jam engine (seed 2262 in the coverage build; 117 of seeds 1 to 400 in transmit_power_up),
and seed 257 trips an assertion in fcj_context.sv at 2 ns. late_decision checks that rewrites are kept; a
lost hold on a lone frame is not told apart by the reference model. hold_block_flags reached its failing case
in the first round from each of 20 seeds on the editor of 4f207a1, but it depends on the order of row turns, so
a change to the editor can move the case out of reach while the test still passes; after a merged frame the
stream check stays one frame out of step, so every later frame of that direction counts as an error.
parser_pair_ends sends an SOF and an EOF in one pair, not an SOF in both lanes. The reference model fails a
parser event whose data sets a bit outside the fields that the interface names for its code, and
parser_pair_ends checks the whole data of its second frame's EV_CRC_ERROR; the fault that sets bit 12 of that
data (tests/cases/faults/parser_event_detail.patch) is planted by sign-off's faults check, which `make test`
runs, and the bench fails on it (`signoff run --only faults`: pass, commit 630ddc7). The bench checks the
unnamed data bits of the parsers' events only; those of the other sources are not checked. check_models has run on a
placed database only (run M1), not yet on a routed hand-off.

Mutants: `signoff run --only mutants` on commit b8750a1 caught 29 of 30 in the draw over all modules and 18 of
20 in the control draw (both bars met). Survivor 91 of the mends (`fcj_elastic_reset.sv:72`, the ZERO load of
a side in reset stuck at 0) is now caught by buffer_reset_bound (commit 508c347), which sends a frame on the
fifth write-clock edge after a receive reset and requires it whole within the bound. Survivor 105
(`fcj_config.sv:431`, `core_running` stuck at 1 in the counter-read wait state) stays a survivor with no
test: in the mutated netlist it changes only the next value of the response's second word in that state,
while the state, the beat count and the CORE_RESET header keep the unmutated condition, so the response is
the one-beat CORE_RESET that the interface asks for; the changed word reaches `evt_tdata` only while
`evt_tvalid` is 0, which the interface leaves undefined. That argument comes from reading the mutated
netlist, not from a proof or a simulation. The other
two are argued equivalent: `u_counters.push` with `!clearing` stuck
at 1 only differs when a counter update arrives during the counters' clear after a core reset, and the context
engine accepts no lookup until its own clear, which ends on the same edge; `u_context.event_count[2]` is set
only with four events queued, and the accepted lookups of both directions raise at most three in any window.

| Target | Limit | Measured | Run, commit | Met |
|---|---|---|---|---|
| Core clock at SS | 1.0 GHz, setup met | present RTL: -5.1 ps at SS on 1 endpoint (signoff slack, commit 5334d09 on two other machines); RTL before the flag mends: +10.3 ps at SS, +193.1 at TT, +286.2 at FF (R17; R16: +21.4 ps at SS) | 5334d09 elsewhere; R17, 461fac6 | no (present RTL) |
| Placed timing, every clock | core_clk WNS no worse than -50 ps; each clock within 5% of its period | core_clk -1.6 ps on 5 endpoints, every other clock met (global-route parasitics) | R4, ae7372a | yes |
| fab_clk, rxa_clk, rxb_clk, tx_clk at SS | setup met | met (signoff slack) | R17, 461fac6 | yes |
| Hold, both modes, SS, TT, FF | met | met in both modes at SS, TT and FF, worst +13.7 ps at FF (signoff slack; own check_hold) | R17, 461fac6 | yes |
| Hold buffers | 10% of cell area | 8.08% routed (23,133 buffers, the ECO's hold-mend buffers included) | R17, 461fac6 | yes |
| Setup uncertainty, hold uncertainty | 3% of each period, 8 ps | in both SDCs; sdc passes | R7, CI | yes |
| PHY port budgets | 470 ps of 1,176 | in func.sdc from the mean clock arrival; sdc passes | R11, CI | yes |
| AXI4-Stream port budgets | 1,000 ps | in func.sdc; sdc passes; port-register skew passes | R11, CI | yes |
| Utilization (routed) | 53% | 53.59% (own check) | R17, 461fac6 | yes |
| Clock skew per domain, core and fab together | 80 ps | core and fab 118.5 ps at SS (R16 119.5 ps; best 112.5 ps, R8); rxa 20, rxb 10, tx 40 (extracted) | R17, 461fac6 | no; rx and tx yes |
| Insertion delay per domain | 350 ps | core and fab 421.9 ps at SS (R16 421.3 ps); rx and tx at most 213 (extracted); missed by three attempts | R17, 461fac6 | no; rx and tx yes |
| Clock slew | 60 ps at TT | 61.2 ps at TT on 3 pins of clknet_leaf_23_clk_fab_regs (signoff clocks); R16: at most 52.2 ps | R17, 461fac6 | no |
| Data-pin slew | 320 ps (the cell libraries' max_transition) | present RTL: 4 pins over, 332.4 ps at SS, 334.1 ps at FF (signoff electrical, commit 5334d09 on two other machines); RTL before the flag mends: at most 310.7 ps at SS (R17; R16: 13 pins over, 362.2 ps) | 5334d09 elsewhere; R17, 461fac6 | no (present RTL) |
| SLVT share of cells | 28% | 1.48% | R17, 461fac6 | yes |
| Static IR drop per rail | 3% | 1.62% (11.4 mV) on VDD, 1.44% on VSS | R17, 461fac6 | yes |
| Line rate, both directions, minimum frames | 100% | 100% (`FIGURE line_rate_pct 100`) | bench `test=workload` | yes |
| Frame latency through the core | 24 cycles | 21 cycles, checked on every frame by the bench | bench | yes |
| Placed cells | about 48,000 in the requirements; the specification's corrected plan is about 111,000 at RULES = 4 | 113,099 | R17, 461fac6 (placement of R16) | yes against the corrected plan |
| Keep-out, pin sides, macro orientation, layers M1 to M7 | as specified | floorplan check passes | CI | yes |
| DRC | clean | signoff drc and routing pass (drc on the windows it draws); router 0 violations | R17, 461fac6 | yes |
| LVS | clean | signoff lvs passes (metal and vias traced to pins; the kit has no LVS deck) | R17, 461fac6 | yes |

The figures come from the runs named in the table; each run has a record in [runs/](runs/index.rst).
Open items stand in [signoff/pending](signoff/pending), one row each with its figure.

## Building

The project needs the tools of this machine on PATH: `signoff` (the sign-off command, which is the
project's sign-off), Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout, and
the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants,faults`, the flow through global placement with its constraint and floorplan checks, scan stitching, the test of the ECO's parasitics helper (tests/spef_merge/run.sh) and `signoff run --early` on the stitched database | about 20 min (24 min on 7 cores, commit 3457645) |
| `make place` | Synthesis, floorplan, power grid and placement, each stage from its own checkpoint in build/fcj | about 20 min |
| `make model` | The Murphi models of the exchange protocol and the context pipeline | about 3 min |
| `make signoff` | Every stage from a clean checkout: placement, clock trees, global route with setup repair, a first detailed route, the timing ECO on its extracted parasitics (func, then shift) inside the first route's guides, a final detailed route inside those guides with fill, the slew and setup ECO (flow/final_eco.tcl: one session chooses, on the final route's extraction, a faster flavour of the same footprint for the drivers of pins above 90% of the slew limit at SS and for the cells on the data paths of endpoints under +10 ps of setup at SS, each kept only where hold at FF stays above 20 ps; a second session makes the swaps on the routed database read afresh; a third, flow/final_repair.tcl, repairs what the swaps leave by buffers and sizes and routes only the nets that it changes, or passes the swapped database on when nothing is left), GDS and views, then `signoff run --record` and the project's own checks side by side | about 9 to 10 h on this machine, on which no run has yet completed (R20: 4 h 46 min of stages to the end of the timing ECO; the rest estimated from R17's times at R20's ratio of 1.8 to 2.5 to R16's and R17's); about 4 h 10 min to 5 h 15 min on the machine of R15 to R18 (run R15: 4 h 05 min of stages to the final database and GDS, views 15 min, sign-off 48 min beside the own checks; run R11, on a slower machine: 3 h 56 min of stages to the final database, GDS and views 15 min, then sign-off 60 min beside `--release`; run R10: 2 h 55 min, 10 min and 39 min; run R9: 3 h 04 min, 10 min and 43 min; run R8, sharing the machine with CI and a scratch route: 3 h 51 min, 16 min and 54 min) |
| `make handoff` | What chip integration receives, from the final database, in build/fcj/handoff: GDS, abstract LEF, a Liberty model per mode at SS, TT and FF, the netlist without fill and decap, each mode's SDC, SPEF per corner, a hold report per corner and mode (scripts/hold_report.tcl) and manifest.txt, and fails when a model lacks an arc on a scan, link or stream port (scripts/check_models.tcl); builds `views` and `gds` first | about 10 min after views |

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
| doc/ | Specification, interface, design review |
| runs/ | Table of runs and a record of each run that decided something |
| tests/ | Test inputs written by the project (`cases/`) and taken from elsewhere (`fixtures/`) |
