R17: the ECO's electrical repair at 2.5 times the estimated capacitance, from R16's first route to sign-off
===========================================================================================================

R17 is ``make signoff`` in a clean clone of commit 461fac6 whose build folder was a copy of R16's, with the
back end at 8 threads on cores 7 to 14. The stages up to the first route were not redone: their inputs are
those of R16 (the commits since eaa332c change flow/eco.tcl and documents alone), so R17 shares R16's netlist,
placement, clock trees and first route, and redoes the timing ECO and every stage after it. The RTL is that of
R15 and R16 (68cfd94). Against R16 the ECO's second electrical repair sees the nets that it times by their
placement estimate at 2.5 times their SS wire capacitance, not 1.75 (commit 59c1529; the figures behind the
scale are in flow/eco.tcl).

A first try at 59c1529 also repaired those nets a third time after legalization, on the same scale, and
legalized again. That pass found 92 violators among 27,257 estimated nets and put 189 repeaters on them;
legalization moved 25 of those 19 to 76 um off the macros that their nets cross, and the func session's
closing view read -156.8 ps of setup at SS on 3 endpoints (R16: -29.1 ps on 2), the worst on the path from
``u_context.slot[1]`` to ``u_context.u_way0_bank1``'s addr_in[7] through eight of the new repeaters, with
363.2 ps of slew at wire45347/A, the repeater moved 76 um. The try was stopped before the shift ECO, and
commit 461fac6 removed the third pass.

Stages
------

::

  6_3_eco_func      1247 s   15,031 cells added, 27,772 nets touched; 3,560 buffers in front of hold endpoints
  6_4_eco_shift      320 s   253 cells added, 471 nets touched
  6_5_route_final   3833 s   0 violations, 0 antenna violations; peak 25.0 GB
  6_6_final_eco      267 s   1 flavour swap
  6_7_final_apply     15 s
  6_gds               17 s

The views took 77 to 169 s a corner and mode; sign-off and the own checks ran side by side for about 50
minutes.

The func ECO (build/fcj/logs/6_3_eco_func.log): the first electrical repair, on the extraction, found 403
slew violations and inserted 463 buffers in 384 nets, as in R16; the second, on the 1,206 nets timed by their
placement estimate at 2.5 times their SS capacitance, found 88 violations and inserted 129 buffers in 86 nets
(R16 at 1.75 times: 41 violations, 54 buffers). Legalization moved 75 cells more than 10 um (R16: 68), worst
wire30817, a repeater of the first repair, 79.5 um. The clock balance was R16's to the picosecond (predicted
skew 117.9 ps at SS). The closing view (the extraction, with 27,257 nets on their placement estimate) read
setup -39.8 ps on 3 endpoints at SS (R16: -29.1 ps on 2) and hold met at SS and FF; the shift session closed
with setup and hold met.

The final-route ECO (reports/final_eco/slew_swaps.txt) found no endpoint under its 10 ps setup margin at SS
and 23 signal pins above 90% of the slew limit, none above the limit (worst ``_150807_/A2``, 310.7 ps after
its driver place12458 took its SL flavour, the one swap).

Sign-off
--------

``signoff run signoff/fcj.toml --record -j 8`` (from ``make signoff``, build/signoff.log), with R16's two
pending rows, check_clock_tree and fcj:electrical, in signoff/pending:

::

  PASS  lock, size, structure, design, equiv, bench (20 of 20), coverage, grid, crossings, placement, lvs,
        gatesim (24 of 24), power (166.75 mW), parasitics, macros, drc, mutants (survivors 5; control 100,
        105), rtl, constrained, exceptions, sdc, ir (VDD 1.62%, 11.4 mV; VSS 1.44%),
        routing (0 of 141,518 nets open, 0 violations), goals
  PASS  slack        36 of 36: setup/func SS +10.3 ps (u_context.way_q[0][127] to
        u_context.kept_entry_q[55]), TT +193.1, FF +286.2; hold/func SS +32.4, TT +25.2, FF +16.0 ps;
        hold/shift SS +32.4, TT +25.2, FF +13.7 ps (u_tx_a.event_toggle[1] to u_tx_a.u_event_sync.stage1[1])
  FAIL  electrical   13 of 14: every slew and load item passes; the pending row fcj:electrical has nothing
        under it ("remove the row")
  FAIL  clocks       17 of 19: slew/func/TT and slew/shift/TT 61.235 ps (at most 60) at
        u_config.commit_q/CLK, 3 of 25,666 pins over
  N/A   rebuilt, frozen, antenna, levels, faults; record: 15 figures written to runs/signoff.csv
  SIGNOFF FAIL fcj (not signed off): 26 passed; failed: clocks, electrical

Figures written to runs/signoff.csv: setup slack +0.010346 ns, hold slack +0.013689 ns, power 166.75 mW,
wire 1.2059e+06 um, cell area 20,699 um2, 108,477 timed endpoints.

The row fcj:electrical is removed and a row fcj:clocks added in the commit that adds this record (signoff/pending;
its cause is below). With those rows, ``signoff run signoff/fcj.toml --only clocks,electrical -j 6`` on R17's
results (build/signoff/pending_rows, cores 0 to 6) gave:

::

  PASS  electrical   13 of 13 items passed
  OPEN  clocks       17 of 19: slew/func/TT and slew/shift/TT 61.235 ps (at most 60) at
        u_config.commit_q/CLK, 3 of 25,666 pins over, under the row fcj:clocks
  SIGNOFF PARTIAL fcj (not signed off): 1 passed; open: clocks

So R17's full sign-off, with the present rows, would end with clocks open and every other check passing;
that full run has not been made.

Own checks
----------

::

  check_clock_tree   FAIL  core_clk+fab_clk skew 118.5 ps, insertion 421.9 ps at SS (98.8 / 339.5 at TT,
                           89.1 / 297.5 at FF); rxa 20.2, rxb 10.4, tx 40.4 ps of skew, at most 213.1 ps
  check_hold         PASS  func and shift, SS, TT and FF; 23,133 hold buffers, 8.08% of cell area
  check_slvt         PASS  1.48% of 139,638 cells
  check_utilization  PASS  53.59%
  xcheck             PASS  no unknown control output in 824 samples after reset
  scan_shift         PASS  16 chains of the final netlist, every flop and lockup latch
  check_models       PASS  6 models; shift: 16 of 16 scan_in pins with setup and hold arcs, 16 of 16
                           scan_out pins with clock-to-output arcs on scan_clk, at SS, TT and FF

What changed, and what failed
-----------------------------

Data-pin slew is met: no signal pin is over 320 ps at any corner in either mode (R16: 13 pins, 362.2 ps).
The slowest signal pin at SS reads 310.7 ps (``_150807_/A2``, behind place12458, a BUFx24). Of R16's two nets
(their capacitance read from the final-route ECO's extraction and the ECO's closing estimate):

- net18420: the second pass buffered it otherwise. place18422 (BUFx5) now drives wire30928, a BUFx16f 48 um
  away at x = 204 um (R16: wire30690 at x = 146 um, 106 um away before legalization moved it 26.1 um); the
  net reads 12.9 fF on the estimate and 24.5 fF extracted (R16: 46.8 fF).
- net18719: unchanged. place18721 (BUFx5) still drives the same 18 loads, 12 of them 50 to 55 um away; at
  2.5 times its estimate of 14.0 fF the second pass left it as it was. The final route laid it with 21.6 fF,
  on M4 to M6 in part (R16: 31.5 fF, mostly on M2 and M3), and its far pins are below the 288 ps share at
  which the final-route ECO lists a pin. Its slew is met because of how this route laid it, not because the
  ECO saw it at R16's laid capacitance: 2.5 times 14.0 fF is 35 fF, above R16's 31.5 fF, yet the repair did
  not buffer it. Why the repair, with a 20% slew margin, passed the net at 35 fF has not been traced.

Setup at SS fell from +21.4 to +10.3 ps, and hold stays met in both modes at every corner.

Clock slew is missed at TT by 1.2 ps on the three pins that R15 missed by 22.2 ps:
clknet_leaf_23_clk_fab_regs, one of the 49 clock nets that the ECO splits because they read over 60 ps at SS
on the first route. The split sorts the sinks along the net's longer axis and cuts at the median; the half
that clkbuf_leaf_23_clk_fab_regs keeps holds u_config.commit_q, commit_slot[2] and commit_slot[3] at x = 151 um
and eight sinks at x = 196 to 205 um (link_control[36] to [41], packet_length_bad_q and the load inverter
clkload60). The driver moves to the centre of its half, x = 187 um, 36 um from the three; the final route
laid the net with 22.2 fF of wire, and the three read 61.0 to 61.2 ps at TT where the other eight read 22.8
to 24.6 ps (scratch session on the final database with the TT SPEF of flow/views.tcl). R16, from the same
first route and the same split, read 52.2 ps on the same pins: the net's route differs between the two final
routes, and the split leaves it within 8 ps of the limit in both.

Commit 4f6f7ed, after this run, cuts the sorted sinks where the larger of the two groups reaches least far
from its centre, where its driver goes, and of equal cuts takes the one nearest the median. A scratch session
that ran the procedures of flow/eco.tcl on the 49 split nets of this first route's placement gave
clknet_leaf_23_clk_fab_regs a cut after the three westmost sinks (their own driver), with the farthest sink
30.7 um from its group's centre against 37.1 um at the median, and no net a longer reach than at the median.
That is geometry alone: the change has not been through a route or sign-off.

The core and fab trees read 118.5 ps of skew and 421.9 ps of insertion delay at SS, within 1 ps of R16 and of
the ECO's prediction; the causes that R16's record gives stand.
