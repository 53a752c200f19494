R8: a clean run with the ECO's hold estimates of run E5
======================================================

``make signoff`` in one clean clone of commit 2522c7d (build folder of its own, back end on cores 7 to 14 at
eight threads), started 03:28; final database at 07:19, views at 07:35, sign-off at 08:29; ``make handoff`` (cores 0 to 6) and then
``make image`` ran on the final database beside the sign-off. Nothing was
edited by hand. A first start from a clean clone of 55f8deb (02:35) ended in its first detailed route at
03:27, when a command meant to stop a scratch route on cores 0 to 6 matched this run's routing process by name
(run E5). The stages before the ECO are those of R7's commit; the first route's netlist differs from R7's by
one cell after detailed placement (122,541 against 122,542), so the ECO started from a layout of its own.
The project's CI (``.ci/run``, empty HOME, cores 0 to 6) ran on a clean clone of 2522c7d beside this run, from
04:13 to 04:48, and passed.

Stage times:

::

  1_synth 83 s      4_1_global 457 s   5_1_cts 705 s        6_1_grt 643 s          6_5_route_final 4862 s
  2_floorplan 27 s  4_2_scan 25 s      5_2_cts_func 312 s   6_2_route 4328 s       6_gds 23 s
  3_pdn 102 s       4_place 501 s      5_3_cts_shift 235 s  6_3_eco_func 1054 s    7_views (6 sessions) 894 s
  4_report 137 s                                            6_4_eco_shift 446 s    8_hold (6 sessions) 665 s

The back-end stages ran 10 to 35% longer than R7's: the project's CI and a scratch detailed route shared the
machine's memory and caches during the first stages and the first route.

ECO (flow reports at SS and FF on the ECO's parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - R8
     - R7
   * - before: setup at SS / hold at FF on the first route's extraction
     - -74.4 ps on 162 / -24.6 ps on 478 (func)
     - -150.6 ps on 175 / -24.0 ps on 1,143
   * - setup by size and flavour on the extraction alone
     - 430 resized (101 larger, 329 to a faster flavour), +40.1 ps
     - 433 resized, +5.1 ps
   * - clock nets split; cells clocked below them
     - 34; 1,461 below 167 nets
     - 40; not counted
   * - electrical repair; sizing again
     - 454 buffers on 331 nets, 27 resized; 6 resized
     - 508 buffers, 32 resized; 21 resized
   * - hold repair (20 ps margin); buffers in front of endpoints (35 ps below split clock drivers)
     - 9,454 endpoints, 903 buffers; 1,881
     - 9,865 endpoints, 974 buffers; 24
   * - func: cells added; closing report (extraction, 24,093 made or changed nets estimated)
     - 13,185; setup -0.1 ps at SS on 1 endpoint, hold met at SS and FF
     - 12,718; met
   * - shift: endpoints under the margin; hold buffers; buffers in front of endpoints; cells added
     - 128; 22; 8; 286 (closing report met)
     - 175; 41; --; 251

The closing report's one setup endpoint is a table macro's data input, ``u_context.u_way2_bank1`` wd_in[67]
from ``u_context.wdata_zero[5]`` (-0.1 ps): an SDFHx1's QN drives a three-buffer fan-out tree (164 ps at the
flop, 167 ps of slew), then an OA211 and four buffers to the macro, whose clock arrives 120 ps early through
the macro tree. R7's worst sign-off endpoint was the same macro's wd_in[70].

The final route: 0 router violations.

Sign-off:

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst _117239_/B 0.3222 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst _117239_/B 0.3222 ns (at most 0.32)
  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row fcj:slack: remove the row
  PASS  clocks       19 of 19 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF FAIL fcj (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

Figures (``--record``, runs/signoff.csv, and the report's figures): setup slack +0.007087 ns, hold slack
+0.009454 ns, power 167.01 mW, cell area 20,431 um2, wire length 1.207 m, IR drop 1.70% (11.9 mV), clock slew
at most 51.6 ps; mutants catch 29 of 30 (the same two survivors as R7). Every timing item of the slack check
passes; it failed only on its pending row, which had nothing left under it (removed). The lock check is not
applicable in the clone (it has no lock folder beside it). ``make signoff`` exited 2 (the sign-off verdict
and check_clock_tree).

Own checks on the final database with the SPEF of flow/views.tcl at each corner (``make signoff``; check_hold
counts the ECO's hold-mend buffers from commit 2522c7d on):

::

  core_clk+fab_clk   ss      23533     319.8     432.3    112.5  FAIL
  core_clk+fab_clk   tt      23533     251.9     347.3     95.4  FAIL
  core_clk+fab_clk   ff      23533     213.0     304.8     91.8  FAIL
  rxa_clk / rxb_clk / tx_clk at SS: skew 15.8 / 8.0 / 26.5 ps, last sink 147.2 / 141.3 / 204.3 ps   ok
  check: ss/tt/ff  func   worst hold slack 0.0 ps, 0 failing endpoints
  check: ss/tt/ff  shift  worst hold slack 0.0 ps, 0 failing endpoints
  check: 20685 hold buffers, 1507.9 of 20612.4 um2 (7.32%)
  check_hold: PASS (func), PASS (shift)
  check_slvt: PASS (SLVT 1.63% of 136695 cells, limit 28%)
  check_utilization: PASS (utilization 53.20%, target 53% within 2 points)
  scan_shift: PASS (16 chains, longest 1597 flops, 6396 shift cycles)
  XCHECK PASS: no unknown control output in 824 samples after reset

(check_hold prints 0.0 as the worst slack when nothing fails; the hand-off's hold reports give the figures.)

Setup in an OpenSTA session on the final database with the views' SS SPEF (func constraints): worst +7.1 ps,
``u_context.u_way2_bank1`` wd_in[67], the endpoint of the ECO's closing report (-0.1 ps there); then wd_in[69]
+8.6 ps and the same inputs of bank 0 at +13.0 and +14.5 ps; fab_clk's worst +45.0 ps.

Hand-off (``make handoff``, manifest excerpt): commit 2522c7d, tree clean, 24 files, written 07:49. Hold
reports (worst slack; endpoints under 10 ps; the hold-buffer share is 7.32% in each):

::

  ss func  +32.5 ps, 0     tt func  +27.0 ps, 0     ff func  +9.5 ps, 1
  ss shift +23.5 ps, 0     tt shift +19.4 ps, 0     ff shift +9.5 ps, 2

  hold_ff_shift.rpt:
  u_editor_ba.write_queue[187]$_DFFE_PP_/SI        9.5
  cfg_rsp_data[185]$_DFFE_PP_/D                    9.9

R7's miss, ``scan_in[8]`` to ``u_jam_ba.abts_queue[2][51]`` SI, is not among the endpoints under 10 ps, and
the FF endpoints that R7 left at 3.5 to 8 ps (u_config's header registers, the editor's write queue) are at
9.5 ps or more.

Clock tree. Skew 112.5 ps and insertion 432.3 ps at SS (R7: 132.9 / 445.6 ps): still over 80 and 350 ps; no
change to the tree in this run. The insertion target stays missed after three attempts (C1, H1, L1 to L3).

Electrical. One pin over 320 ps at SS: ``_117239_/B`` (OA21x2), 322.2 ps, on the net ``_073151_`` from
``_117238_`` (AO21x1, L flavour) at (175.3, 130.7 um) to the one load at (147.3, 119.9 um), in u_context's way
logic (``compare_bank[4]`` to ``way_q[2][7]``, setup +384 ps). Its wire is 23.4 fF in the final route's
extraction and 19.5 fF in the first route's, on which the ECO's electrical repair ran with its 20% margin.
The final route lays every wire anew inside the first route's guides, and this net came out 20% heavier.
The slew limit is 2.2 ps short; a stronger flavour of the same footprint for ``_117238_``, or a larger margin
for weak drivers on nets over some length, are the candidates; neither is run.

What follows: the one slew pin (above); the clock tree's skew and insertion delay; the victim load's
long net (setup +7.1 ps at the table macro's wd_in, behind an SDFHx1's fan-out tree).
