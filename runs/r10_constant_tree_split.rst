R10: the scan_en and scan_mode trees split by location, and a hold margin of its own for the chain heads
========================================================================================================

``make signoff`` in one clean clone of commit a55f649 (build folder of its own, back end on cores 7 to 14 at
eight threads), started 16:28. The func session of the timing ECO (6_3_eco_func) stopped with signal 11 at
18:18 in a procedure of a55f649 (below). Commit 43334cf mends it; the clone was brought to 43334cf with ``git
pull`` and ``make signoff`` was started again at 18:23 in the same build folder. Make's content stamps kept
stages 1 to 6_2, whose inputs 43334cf does not change, and redid the ECO, the final route, the slew ECO, the
GDS, the views, the own checks and the sign-off. Final database at 19:39, sign-off at 20:25. This is therefore
not one clean run of one commit: stages 1 to 6_2 come from a55f649 and the rest from 43334cf, whose change
touches only flow/eco.tcl. An earlier clone of 2419cf4 (chain heads at 35 ps), started 16:23, was stopped
in its global placement four minutes in, when R9's path showed a drift of 24 ps (below), and removed.

That sign-off failed only on two pending rows with nothing left under them. Commit 19bb9e2 removes them (and
the own check_hold row), and ``signoff run signoff/fcj.toml --record`` ran again on the same build folder
with the clone at 19bb9e2 (its own --out). ``make handoff`` (cores 0 to 6) and ``make image`` ran beside it.
The project's CI (``.ci/run``, empty HOME, cores 0 to 6) passed on a clean clone of 2419cf4 (16:23 to 16:41),
whose flow differs from a55f649 only in the ECO's chain-head margin, and on clean clones of e255b1c and
703c2d6, the commits that record R10 (21:07 to 21:27, one on cores 0 to 6 and one on 7 to 14).

Stage times:

::

  1_synth 75 s      4_1_global 405 s   5_1_cts 508 s        6_1_grt 739 s          6_5_route_final 3284 s
  2_floorplan 16 s  4_2_scan 16 s      5_2_cts_func 218 s   6_2_route 3247 s       6_6_final_eco 185 s
  3_pdn 94 s        4_place 455 s      5_3_cts_shift 163 s  6_3_eco_func 707 s     6_7_final_apply 9 s
  4_report 93 s                                             6_4_eco_shift 261 s    6_gds 16 s, 7_views 578 s

4_place.odb is not R9's, although 4_1_global.odb is the same file: the runs differ from placement on.

What changed
------------

Two causes from run R9, each fixed where it arises:

- Electrical (R9: 9 pins at 326.9 ps at FF, all on ``net29690``, a BUFx16f to 38 slot-gate SE pins of
  u_config). scan_en and scan_mode are constants in every mode, so no timing repair looks at their trees, and
  electrical repair buffers them by the wire estimate, which read that net at 140 ps at SS (placement
  estimate on R9's 6_1_grt.odb) against 283 ps on the first route's extraction. From 2419cf4 the global-route
  stage cuts every net of those trees whose loads span more than 40 um into groups of at most 16 loads within
  25 um, each group of three or more behind a BUFx4f at its centre (flow/global_route.tcl,
  split_constant_nets). R10: ``GRT: 512 nets in the trees of scan_en scan_mode, 53 of them split by
  location, 257 buffers``.
- Shift-mode hold (R9: -6.0 ps at FF, ``scan_in[8]`` to ``u_jam_ba.abts_queue[2][51]`` SI). On R9's databases
  that path read +23.7 ps at FF on the ECO shift session's closing parasitics and -1.4 ps on the final
  extraction: the data came 24.1 ps earlier, mostly on two long nets that the ECO times by placement
  estimates. From a55f649 the SI pins of the 16 chain heads (the registers that the scan_in ports reach
  through buffers) are mended to 50 ps in the ECO, the other endpoints keeping 20 ps (35 ps below a split
  clock driver).

The ECO crash
-------------

a55f649 queried the chain heads' SI pins with a second find_timing_paths and read the first query's path ends
after it; the second query frees them, and get_property crashed (``sta::Properties::getProperty(sta::PathEnd*``
in the stack, 6_3_eco_func.log). 43334cf reads each query's path ends before the next one and gives the
chain heads' margin to their SI pins alone; tried first on R9's final database at FF in the shift mode.

ECO (flow reports at SS and FF on the ECO's parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - R10
     - R9
   * - first route
     - setup -173.3 ps on 148 endpoints at SS; hold -25.1 ps on 420 at FF
     - -64.0 on 149; -26.8 on 1,057
   * - setup by size and flavour on the extraction alone
     - 356 resized (103 larger, 253 to a faster flavour); setup met
     - 212 resized
   * - clock nets split; cells clocked below them
     - 39; 2,610 below 299 nets
     - 40; 2,561 below 298 nets
   * - electrical repair; sizing again
     - 445 buffers on 342 nets, 32 resized; 11 resized
     - 457 buffers on 344 nets, 33 resized; 11 resized
   * - hold repair (20 ps margin); buffers in front of endpoints
     - 9,764 endpoints, 978 buffers; 3,451
     - 9,778 endpoints, 1,510 buffers; 3,193
   * - func: cells added; closing report
     - 15,086; setup and hold met at SS and FF
     - 15,782; met
   * - shift: endpoints under the margin; hold buffers; buffers in front of endpoints; cells added
     - 190; 32; 43; 301 (closing report met)
     - 129; 23; --; 220

The final route: 0 router violations.

The scan trees on the way. Scratch sessions (cores 0 to 6) read the slew of every pin of the two trees at SS
with the limit set to 200 ps: on the first route's extraction (6_2_route.odb, the ECO's routed.spef) 32 of the
trees' nets had a pin over 200 ps, and four over the ECO's 256 ps (the 20% margin), the worst 317.2 ps at
``u_jam_ba.u_request_gate.u_cell_40/SE`` on a net of 10 loads that stand apart over 146 um, where the split
makes no group of three. After the ECO (6_4_eco.odb on the shift session's closing parasitics) the worst tree
pin read 247.0 ps. The slew ECO on the final route found 7 pins above 288 ps at SS, none of them on the trees,
and swapped three drivers; ``_117043_/A1`` stayed at 303.1 ps behind an SL BUFx6f.

Sign-off
--------

First sign-off (clone at 43334cf, after the views; ended 20:25):

::

  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row fcj:electrical: remove the row
  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row fcj:slack: remove the row
  SIGNOFF FAIL fcj (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Every electrical and slack item passed:

::

  slew/func/SS     0 pins over; worst _117043_/A1 0.3031 ns (at most 0.32)
  slew/func/FF     0 pins over; worst place14269/A 0.2926 ns (at most 0.32)
  setup/func/SS    0.009848 ns, u_core_reset.stage2$_DFF_P_/QN to u_events.event_beat1[32]$_DFFE_PP_/D
  hold/func/FF     0.006891 ns, u_jam_ba.abts_new[43]$_DFFE_PP_/QN to u_jam_ba.abts_queue[0][43]$_DFFE_PP_/D
  hold/shift/SS    0.024222 ns;  hold/shift/TT 0.015574 ns;  hold/shift/FF 0.006891 ns (the func path above)

Second sign-off (clone at 19bb9e2, same build folder, ``--out build/signoff/fcj_b``, 20:25 to 21:06):

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  SIGNOFF PASS fcj: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The database, parasitics and figures are the first sign-off's; only the pending file differs. This is a
sign-off of R10's database, not of one clean run of one commit, so ``--release`` is not run on it.

Figures (``--record``, runs/signoff.csv): setup slack +0.009848 ns, hold slack +0.006891 ns, power 167.07 mW,
cell area 20,599 um2, wire length 1.211 m, 138,852 placed cells at sign-off, 103,806 synthesized cells, IR drop
1.77% (12.4 mV), clock slew 51.4 ps at TT; mutants catch 29 of 30.

Own checks on the final database with the SPEF of flow/views.tcl at each corner:

::

  core_clk+fab_clk   ss      23533     318.1     450.2    132.1  FAIL
  core_clk+fab_clk   tt      23533     248.1     365.2    117.1  FAIL
  core_clk+fab_clk   ff      23533     209.7     322.4    112.7  FAIL
  rxa_clk / rxb_clk / tx_clk at SS: skew 15.6 / 8.1 / 27.5 ps, last sink 147.2 / 141.1 / 204.2 ps   ok
  check: ss/tt/ff  func   worst hold slack 0.0 ps, 0 failing endpoints
  check: ss/tt/ff  shift  worst hold slack 0.0 ps, 0 failing endpoints
  check: 22605 hold buffers, 1647.9 of 20780.3 um2 (7.93%)
  check_hold: PASS (func and shift)
  check_slvt: PASS (SLVT 1.54% of 138852 cells, limit 28%)
  check_utilization: PASS (utilization 53.45%, target 53% within 2 points)
  scan_shift: PASS;  XCHECK PASS: no unknown control output in 824 samples after reset

Hand-off (``make handoff``, manifest excerpt): commit 19bb9e2, "tree dirty" (the sign-off's ``--record`` had
rewritten runs/signoff.csv in the clone), 24 files, written 20:33. Hold reports (worst slack; endpoints under
10 ps; the hold-buffer share is 7.93% in each):

::

  ss func  +36.9 ps, 0     tt func  +27.3 ps, 0     ff func  +6.9 ps, 48
  ss shift +24.2 ps, 0     tt shift +16.1 ps, 0     ff shift +6.9 ps, 48 (the same endpoints as func at FF,
                                                    u_jam_ba.abts_queue[0][43] D the worst)

Clock tree. Skew 132.1 ps and insertion 450.2 ps at SS (R9: 131.9 / 452.3 ps); the target stays missed after
three attempts (C1, H1, L1 to L3), and row check_clock_tree of signoff/pending carries it.

What follows: one clean ``make signoff`` of one commit, which R10 is not, and then ``--release``. A weakness
stays: the split leaves a tree net whose loads stand apart (no group of three) to the ECO's electrical repair,
which met it on R10 (317.2 ps on the first route, under 256 ps after the ECO) but sizes by the estimate.
