R16: the ECO's clock balance and scaled electrical repair, from an empty build to sign-off
=========================================================================================

R16 is ``make signoff`` in a clean clone of commit e4d9e8d with an empty build folder and the back end at 8
threads on cores 7 to 14, from 14:22 to 19:31. The func ECO stopped at its legalization (DPL-0036, below);
commit eaa332c widened the legalization's reach, and ``make signoff`` in the same clone then redid the func
ECO and every stage after it, reusing the stages up to the first route, whose inputs eaa332c does not change.
The RTL is that of R15 (68cfd94). The flow differs from R15's in the ECO alone: the split clock leaf's driver
moves to the centre of the sinks that it keeps (commit 3a0e810, run E9), the core and fab trees are balanced
again on the first route's extraction (2679424, 1ded5bb, e4d9e8d), the second electrical repair sees the
estimated nets' SS wire at 1.75 times its capacitance (2679424), and the legalization reaches 100 um (eaa332c).

Stages
------

::

  1_synth             75 s   104,479 cells
  2_floorplan         23 s
  3_pdn              102 s
  4_1_global         403 s
  4_2_scan            22 s
  4_place            420 s
  4_report           127 s
  5_1_cts            582 s
  5_2_cts_func       255 s
  5_3_cts_shift      177 s
  6_1_grt            657 s
  6_2_route         3522 s   0 violations, 0 antenna violations; peak 25.1 GB
  6_3_eco_func      1401 s   14,954 cells added, 27,695 nets touched; 3,558 buffers in front of hold endpoints
  6_4_eco_shift      350 s   253 cells added, 471 nets touched
  6_5_route_final   4401 s   0 violations
  6_6_final_eco      276 s   38 flavour swaps
  6_7_final_apply     12 s
  6_gds               16 s

The stages up to the first route gave R15's figures (placement: core_clk -25.4 ps on 11 endpoints; tree stage:
core and fab 101.2 ps of skew, last sink 433.6 ps at SS; first route: setup -24.2 ps at SS, hold -18.2 ps at
FF on its global-route parasitics).

The func ECO of e4d9e8d stopped after 23 minutes: after 3,558 hold-mend buffers, legalization placed 15,324 of
15,325 movable cells and failed on wire30857, a BUFx16f that the electrical repair had set on its net's route
27.2 um from the nearest free site, beyond the legalizer's default reach of 500 sites (27 um). At eaa332c the
reach is 100 um; a cell takes its nearest free site first, so only cells that found none within 27 um go
further. The rerun listed 68 cells moved more than 10 um, 64 of them repeaters of the electrical repair
(worst wire30812, 73.6 um).

Clock balance (reports/eco/clock_balance.txt)
---------------------------------------------

::

  extraction: 23623 sinks, first 297.4, last 471.0, skew 173.6 ps at SS
  fab_clk: 3 root balance buffers, delays 27.5 25.5 30.7 ps; 2 removed
  clkbuf_leaf_22_clk_fab_regs: BUFx16f SL to L, +8.5 ps
  clkbuf_macro_2: 1 pad; clkbuf_macro_3: 1 pad
  clkbuf_macro_4: BUFx16f SL to L, +9.9 ps; clkbuf_macro_5: BUFx16f SL to R, +28.8 ps
  after the balance: first 302.7, last 420.6, skew 117.9 ps at SS

The ECO's closing view (the extraction, with the 27,162 nets that it made or changed on their placement
estimate): setup -29.1 ps on 2 endpoints at SS (R15: -91.6 ps on 5), hold met at SS and FF; the shift session
closed with setup and hold met.

The final-route ECO (reports/final_eco/slew_swaps.txt) found 10 endpoints under its 10 ps setup margin, worst
-9.4 ps at ``u_context.kept_entry_q[73]/D``, and left none after its swaps; 38 signal pins stayed above 90% of
the slew limit at SS, 13 of them above the limit (below).

Sign-off
--------

``signoff run signoff/fcj.toml --record -j 8`` (from ``make signoff``, build/signoff.log), with the pending rows of
R15 in signoff/pending:

::

  PASS  lock, size, structure, design, bench (20 of 20), equiv, grid, coverage, crossings, placement, lvs,
        gatesim (24 of 24), power (166.8 mW at TT on test=workload), parasitics, drc, corners, macros,
        ir (VDD 1.62%, 11.4 mV; VSS 1.44%), mutants (survivors 5; control 100, 105), rtl, exceptions,
        constrained, sdc, routing (0 of 141,441 nets open, 0 violations), goals
  OPEN  electrical   slew over 320 ps on 13 pins at every corner in both modes; worst _166323_/A1 0.3622 ns
        at SS, _166343_/A1 0.3621 ns; capacitance and port buffers pass
  FAIL  slack        36 of 37 items passed: every timing item passes, and the pending row of R15's setup
        miss has nothing under it ("remove the row")
        setup/func: SS +0.021385 ns (u_context.halves_q[2] to u_context.kept_entry_q[9]), TT +0.17981,
        FF +0.2618; hold/func: SS +0.033811, TT +0.026845, FF +0.013535; hold/shift FF +0.009896 ns
  FAIL  clocks       19 of 20 items passed: every clock item passes (clock slew 52.2 ps at TT, limit 60;
        port skew within its limit on every clock), and the pending row of R15's clock slew has nothing
        under it ("remove the row")
  N/A   frozen, antenna, rebuilt, levels, faults; record: 15 figures written to runs/signoff.csv
  SIGNOFF FAIL fcj (not signed off): 25 passed; failed: slack, clocks; open: electrical

The two rows that had nothing under them are removed from signoff/pending in the commit that adds this
record; with them gone, slack and clocks pass on R16's results and the verdict is set by electrical alone.
That follows from the items above; sign-off has not been run again on R16 without the rows.

Figures written to runs/signoff.csv: setup slack +0.021385 ns, hold slack +0.009896 ns, power 166.76 mW,
wire 1.2075e+06 um, cell area 20,682 um2, 108,477 timed endpoints.

Own checks
----------

::

  check_clock_tree   FAIL  core_clk+fab_clk skew 119.5 ps, insertion 421.3 ps at SS (100.1 / 338.5 at TT,
                           90.2 / 296.4 at FF); rxa 20.3, rxb 10.2, tx 40.2 ps of skew, at most 212.9 ps
  check_hold         PASS  func and shift, SS, TT and FF; 23,131 hold buffers, 8.08% of cell area
  check_slvt         PASS  1.51% of 139,561 cells
  check_utilization  PASS  53.57%
  xcheck             PASS  no unknown control output in 824 samples after reset
  scan_shift         PASS  16 chains of the final netlist, every flop and lockup latch
  check_models       PASS  6 models; shift: 16 of 16 scan_in pins with setup and hold arcs, 16 of 16
                           scan_out pins with clock-to-output arcs on scan_clk, at SS, TT and FF

Against R15, the core and fab skew at SS fell from 167.4 to 119.5 ps and the last sink from 472.5 to 421.3 ps,
below R13c's 127.0 / 444.3 ps; the extraction read the balanced trees within 1.6 ps of the ECO's prediction
(117.9 ps). The targets of 80 and 350 ps are still missed.

What failed, and why
--------------------

The 13 pins lie on two nets that the timing ECO timed by their placement estimate.

- net18719, driven by place18721 (BUFx5 SL after the final-route ECO's swap, a buffer of the placement
  repair) at x = 140 um, with 18 loads, 12 of them (``_166319_`` to ``_166371_``, pin A1) at x = 189 to 195 um; the
  ECO's electrical repair added one of the near loads, wire30680, 11 um south of the driver. The ECO's closing view gave
  the net 14.0 fF; the final extraction 31.5 fF (2.25 times), and the 12 far pins read 354 to 362 ps at SS.
- net18420, from place18422 (BUFx5 SL) at x = 253 um to wire30690 (BUFx16f), a repeater of the ECO's
  electrical repair. Legalization moved wire30690 26.1 um, after the repair, to x = 146 um; the ECO's closing
  view gave the net 23.7 fF, the final extraction 46.8 fF (1.98 times), and wire30690/A read 356.4 ps.

Both drivers took their fastest flavour in the final-route ECO, which has no other remedy. The second
electrical repair of the ECO sees estimated nets at 1.75 times their SS capacitance (R15's net19783 is gone),
but it runs before the hold mend and legalization, and legalization then moved 68 cells more than 10 um, 64
of them repeaters of the repairs. The next change is to repair again, on the scaled estimate, the nets of
the cells that legalization moves; it has not been written or run.

Clock trees. Against R15 the ECO's balance took the core and fab skew at SS from 167.4 to 119.5 ps: the
extraction after the final route read 301.7 to 421.3 ps, within 1.6 ps of the ECO's prediction (302.7 to
420.6 ps). What remains comes before the ECO: the tree stage estimates clock wires on M5 (332.4 to 433.6 ps,
101.2 ps of skew), while the router lays the trunks and the macro clock nets on M6 and M7, so that the first
route's extraction put the table macros' clocks 40 to 60 ps earlier and the fab leaves behind net28534 (119 um,
32.7 fF routed against 20.4 fF estimated, its global-route guide detouring about 40 um) 47 ps later (scratch
per-sink comparison of the tree stage's estimate with the first route's extraction on R15, whose stages to
the first route R16 repeats). In the same comparison the spread between the 1st and 99th percentile sink
stayed near 86 ps at every stage. The ECO removes 2 of the fab domain's 3 root balance buffers and slows 6 early nets; it cannot
take delay from the late branches.
