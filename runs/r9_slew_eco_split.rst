R9: a full run with the slew ECO, and the ECO split into two sessions
=====================================================================

``make signoff`` in one clean clone of commit e39dfc6 (build folder of its own, back end on cores 7 to 14 at
eight threads), started 10:16 on a machine whose build caches were empty; final database at about 13:20 (3 h 04 min of
stages), views at about 13:30, sign-off at 14:13. The sign-off failed routing, DRC and LVS on a database that the slew ECO stage had
written after extract_parasitics (below). Commit 4938a0f splits that stage into two sessions; the clone was
brought to 4938a0f with ``git pull`` and ``make signoff`` was started again at 14:24 in the same build folder.
Make's content stamps left every stage up to the final route as it was, and redid the slew ECO (6_6 and
6_7), the GDS, the views, the own checks and the sign-off. This is therefore not one clean run of one commit:
stages 1 to 6_5 come from e39dfc6 and the rest from 4938a0f, whose changes touch only flow/final_eco.tcl and
flow/backend.mk. ``make handoff`` (cores 0 to 6) and ``make image`` ran on the final database beside the
second sign-off. The project's CI (``.ci/run``, empty HOME, cores 0 to 6) passed on clean clones of e39dfc6
(10:17 to 10:37) and of 4938a0f (14:29 to 14:49).

Stage times:

::

  1_synth 75 s      4_1_global 426 s   5_1_cts 561 s        6_1_grt 524 s          6_5_route_final 3886 s
  2_floorplan 17 s  4_2_scan 23 s      5_2_cts_func 209 s   6_2_route 3298 s       6_6_final_eco 210 s / 206 s
  3_pdn 109 s       4_place 474 s      5_3_cts_shift 156 s  6_3_eco_func 698 s     6_7_final_apply 10 s
  4_report 116 s                                            6_4_eco_shift 263 s    6_gds 14 s, 7_views 578 s

The first route is not R8's: with the same stages before it, it gave -64.0 ps on 149 endpoints at SS and
-26.8 ps on 1,057 endpoints at FF (R8: -74.4 on 162, -24.6 on 478). R8 ran on the machine that this one
replaced; the two runs' detailed routes differ from their first iterations on.

ECO (flow reports at SS and FF on the ECO's parasitics):

.. list-table::
   :header-rows: 1

   * - Step
     - R9
     - R8
   * - setup by size and flavour on the extraction alone
     - 212 resized (44 larger, 168 to a faster flavour)
     - 430 resized
   * - clock nets split; cells clocked below them
     - 40; 2,561 below 298 nets
     - 34; 1,461 below 167 nets
   * - electrical repair; sizing again
     - 457 buffers on 344 nets, 33 resized; 11 resized
     - 454 buffers on 331 nets, 27 resized; 6 resized
   * - hold repair (20 ps margin); buffers in front of endpoints
     - 9,778 endpoints, 1,510 buffers; 3,193
     - 9,454 endpoints, 903 buffers; 1,881
   * - func: cells added; closing report
     - 15,782; setup and hold met at SS and FF
     - 13,185; setup -0.1 ps at SS on 1 endpoint
   * - shift: endpoints under the margin; hold buffers; cells added
     - 129; 23; 220 (closing report met)
     - 128; 22; 286

The final route: 0 router violations.

The slew ECO wrote a broken database
------------------------------------

Sign-off on the database of commit e39dfc6's slew ECO stage (14:13):

::

  FAIL  lvs          6 of 7 items passed
        fail gds/wires: 40 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 8.757 um, ...
  FAIL  drc          2 of 8 items passed
        fail rule/V1.M2.EN.2: 37064 of 'enclosure of V1 by M2 on one side : 5nm' ...
  FAIL  routing      5 of 25 items passed
        fail rules/Corner_Spacing/M3: 11237 in .../routing/violations.txt ...
  SIGNOFF FAIL fcj (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical

The final route had ended with 0 violations. ``drt::check_drc`` on three 6 um windows at the first markers
(scratch sessions, cores 0 to 6) gave 0, 9 and 0 markers on 6_5_route.odb and 3,716, 4,575 and 4,799 on
6_final.odb. Reading 6_5_route.odb and writing it again gave 0, 9 and 0; with the stage's four swaps, 0, 9 and
0; with extract_parasitics before write_db, 3,716, 4,575 and 4,799. The stage had run the extraction in the
session that wrote the database. From 4938a0f one session extracts and chooses the swaps
(reports/final_eco/swaps.txt) and a second reads the routed database afresh and makes them. Run E6 had judged
only electrical and slack on its database, so it did not see this.

Sign-off after the split
------------------------

Second sign-off (commit 4938a0f's slew ECO on the same final route, 14:43 to 15:20):

::

  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   11 of 13 items passed
        fail slew/func/FF: 9 pins over; worst load_slew29692/A 0.3269 ns (at most 0.32),
             u_config.g_direction[0].g_slot[3].u_slot_gate.u_cell_36/SE 0.3269 ns (at most 0.32)
        fail slew/shift/FF: 9 pins over; worst load_slew29692/A 0.3269 ns (at most 0.32), ...
  FAIL  slack        35 of 36 items passed
        fail hold/shift/FF: -0.005959 ns (at least 0), scan_in[8] to u_jam_ba.abts_queue[2][51]$_DFFE_PP_/SI;
             1 of 53894 endpoints miss, by 0.005959 ns in all
  SIGNOFF FAIL fcj (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

Figures (``--record``, runs/signoff.csv): setup slack +0.017591 ns, hold slack -0.005959 ns, power 167.11 mW,
cell area 20,619 um2, wire length 1.214 m, 103,806 synthesized cells; mutants catch 29 of 30 (the same two
survivors as R8). The lock check passed (2 of 2). The first sign-off gave the same electrical and slack
lines and figures.

Own checks on the final database with the SPEF of flow/views.tcl at each corner:

::

  core_clk+fab_clk   ss      23533     320.4     452.3    131.9  FAIL
  core_clk+fab_clk   tt      23533     249.9     366.5    116.6  FAIL
  core_clk+fab_clk   ff      23533     213.0     323.7    110.7  FAIL
  rxa_clk / rxb_clk / tx_clk at SS: skew 15.9 / 8.3 / 27.5 ps, last sink 147.6 / 141.3 / 204.6 ps   ok
  check: ss/tt/ff  func   worst hold slack 0.0 ps, 0 failing endpoints
  check: ff  shift worst hold slack     -1.7 ps, 1 failing endpoints
  check: 23207 hold buffers, 1691.8 of 20800.3 um2 (8.13%)
  check_hold: PASS (func), FAIL (shift: hold misses at 1 corners)
  check_slvt: PASS (SLVT 1.52% of 139246 cells, limit 28%)
  check_utilization: PASS (utilization 53.48%, target 53% within 2 points)
  scan_shift: PASS;  XCHECK PASS: no unknown control output in 824 samples after reset

Hand-off (``make handoff``, manifest excerpt): commit 4938a0f, tree clean, 24 files, written 15:18. Hold
reports (worst slack; endpoints under 10 ps; the hold-buffer share is 8.13% in each):

::

  ss func  +31.5 ps, 0     tt func  +26.3 ps, 0     ff func  +12.5 ps, 0
  ss shift +23.2 ps, 0     tt shift +20.1 ps, 0     ff shift -1.4 ps, 1 (u_jam_ba.abts_queue[2][51]$_DFFE_PP_/SI)

Slew ECO on the final route (reports/final_eco/slew_swaps.txt): 26 pins above 288 ps at SS; four drivers
swapped (``_117238_`` and ``_117244_``, AO21x1 L to SL, took ``_117239_/B`` and ``_117245_/B`` from 290 to 256
ps; ``place13924`` BUFx2 L to SL; ``wire29693`` BUFx16f R to L to SL). 22 pins stay above 288 ps: the SE pins
of u_config's slot clock gates and ``load_slew29692/A``, all on the net ``net29690``.

Electrical. ``net29690`` runs from ``wire29693`` (BUFx16f, at 126, 109 um) to 38 ICGx4 SE pins and one BUFx24
over x 66 to 126 um, y 99 to 119 um: 28.9 fF of wire and 15 to 18 fF of pins. Its input slew is 70 ps; at the far
loads the slew is 326.9 ps in the stage's SS session (sign-off names its item FF and gives the same 326.9 ps), set by the wire's resistance: the SL flavour of the driver moved it from 329.0
to 326.9 ps. It is the scan_en distribution to the slot clock gates. On R8 the same gates' SE pins sat at 272
to 279 ps (run E6), under the 20% margin of the ECO's electrical repair; on R9's first route they were under
it too, and the final route laid the net heavier. No swap of the same footprint reaches it. The cure is more
buffering of this net before the route (a split of the 38 gates between two drivers, or a tighter margin for
nets of this fan-out), which needs a new run; none is run.

Hold. The shift-mode miss is R7's endpoint again: ``scan_in[8]`` through three hold buffers and its input
buffer to ``u_jam_ba.abts_queue[2][51]`` SI at FF. The port's input delay is counted from the clock arrival of
a register of the core tree (0.262 ns at FF), and this flop's clock arrives 94 ps later (0.356 ns), at a late
leaf of the core register tree. The core tree's spread (131.9 ps at SS, 110.7 ps at FF here) is the cause; R8
held the same endpoint at +9.5 ps with a tree spread of 91.8 ps at FF.

Clock tree. Skew 131.9 ps and insertion 452.3 ps at SS, against R8's 112.5 / 432.3 ps from the same clock-tree
stages: the ECO split 40 clock nets (R8: 34) with 2,561 cells below them, and the final route laid the tree
anew. The insertion target stays missed after three attempts (C1, H1, L1 to L3).

What follows: the SE net of the slot clock gates (buffering before the route); the port path of scan_in[8],
which follows the core tree's spread; the clock tree.
