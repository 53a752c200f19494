R7: a clean run with the ECO's parasitics net by net
====================================================

``make signoff`` in one clean clone of commit e1f66d6 (build folder of its own, back end on cores 7 to 14 at
eight threads), started 20:39; final database at 23:45, views at 23:59, sign-off at 00:45. Nothing was edited by hand. Two earlier starts of this run, from 36a6774 and
c026be0, were stopped in their first stages when scratch sessions (run E4) found faults in the ECO that
they would have reached: a Python warning that stopped the ECO's ``exec``, then setup and hold left after
the electrical and hold repairs. Commits 4f28b1f and 7bc777f came after R7 had started: they change only
where a hold-mend buffer goes and the closing reports, and a scratch ECO of 7bc777f on R7's own first route
gave the same netlist counts and figures as R7's ECO (below).

Stage times:

::

  1_synth 61 s      4_1_global 373 s   5_1_cts 511 s        6_1_grt 448 s          6_5_route_final 3929 s
  2_floorplan 17 s  4_2_scan 21 s      5_2_cts_func 244 s   6_2_route 3611 s       6_gds 21 s
  3_pdn 91 s        4_place 409 s      5_3_cts_shift 171 s  6_3_eco_func 864 s       7_views (6 sessions) 870 s
  4_report 106 s                                            6_4_eco_shift 274 s

Flow figures at SS (flow reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - 112,726 placed cells, utilization 49.83%; core_clk -1.4 ps on one endpoint on the global-route
       estimate
   * - clock trees (estimate)
     - core_clk and fab_clk skew 106.7 ps, last sink 445.8 ps at SS; after the tree stage's repairs setup
       -11.9 ps, hold -26.8 ps at FF; 7,323 hold buffers (2.77% of cell area)
   * - global route
     - before repair: setup -124.0 ps, hold -23.5 ps at FF; the repair met setup on its estimate
   * - first route
     - global route of the repaired design -72.7 ps; 0 router violations; extracted: setup -150.6 ps on 175
       endpoints, hold -24.0 ps at FF on 1,143
   * - ECO, func
     - setup by size and flavour on the extraction alone: 433 cells resized (126 larger, 307 to a faster
       flavour), worst u_context.victim_busy[1] at +5.1 ps; 40 clock nets split; electrical repair; 21 more
       resizes; 974 hold buffers, then 24 in front of hold endpoints; 12,718 cells added. Closing report
       (extraction, 23,964 made or changed nets estimated): setup and hold met at SS and FF
   * - ECO, shift
     - hold -31.6 ps at FF on 19 before; 41 hold buffers; met on its estimate. Its closing report reads -62.4 ps
       at FF because e1f66d6's shift session reads its own new nets bare (fixed in 7bc777f; the scratch shift
       session of 7bc777f on R7's func result: the same 41 buffers and 251 cells, closing report met)
   * - final route
     - 0 router violations after 65 minutes

Sign-off:

::

  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row fcj:electrical: remove the row
  OPEN  slack        35 of 36 items passed
        fail hold/shift/FF: -0.013592 ns (at least 0), scan_in[8] to u_jam_ba.abts_queue[2][51]$_DFFE_PP_/SI;
             1 of 53895 endpoints miss, by 0.01359 ns in all
  PASS  clocks       19 of 19 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF FAIL fcj (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock,
  frozen, antenna, rebuilt, levels, faults, record

Figures (``--record``, runs/signoff.csv, and the report's figures): setup slack +0.006158 ns, hold slack
-0.013592 ns, power 167.09 mW, cell area 20,407 um2, wire length 1.206 m, IR drop 1.70% (11.9 mV), clock slew
at most 54.1 ps; mutants catch 29 of 30. The slack row quoted in the verdict is R6's, the text of the pending
row that this run read; signoff/pending now carries R7's. The lock check is not applicable in the clone (it
has no lock folder beside it).

Own checks on the final database with the SPEF of flow/views.tcl at each corner (``make signoff``):

::

  core_clk+fab_clk   ss      23533     312.7     445.6    132.9  FAIL
  core_clk+fab_clk   tt      23533     244.6     362.9    118.3  FAIL
  core_clk+fab_clk   ff      23533     208.0     321.0    112.9  FAIL
  rxa_clk / rxb_clk / tx_clk at SS: skew 17.1 / 8.2 / 26.4 ps, last sink 148.3 / 141.2 / 204.4 ps   ok
  check: ss/tt/ff  func  worst hold slack 0.0 ps, 0 failing endpoints
  check: ff  shift worst hold slack    -11.9 ps, 1 failing endpoints (ss and tt met)
  check: 20099 hold buffers, 1465.2 of 20588.2 um2 (7.12%)
  check_slvt: PASS (SLVT 1.63% of 136200 cells, limit 28%)
  check_utilization: PASS (utilization 53.16%, target 53% within 2 points)
  scan_shift: PASS (16 chains, longest 1597 flops, 6396 shift cycles)
  XCHECK PASS: no unknown control output in 824 samples after reset

Hand-off (``make handoff``, manifest excerpt): commit e1f66d6, marked "tree dirty" because ``make image`` had
rewritten doc/images/route.png in the clone before ``make handoff`` ran; 24 files. From
``hold_ff_shift.rpt``:

::

  worst hold slack: -12.3 ps
  endpoints under 10 ps of hold margin: 10
  u_jam_ba.abts_queue[2][51]$_DFFE_PP_/SI                         -12.3
  u_editor_ba.write_queue[187]$_DFFE_PP_/SI                         3.5
  u_config.header_q[60]$_DFF_P_/SI                                  4.2

Diagnosis
---------

Setup. An OpenSTA session on the final database with the views' SS SPEF (func constraints) gives +6.2 ps
worst, at a table macro's ``wd_in[70]``; the context engine's victim load, R6's worst (-105.4 ps), is no
longer among the worst five. After the ECO's sizing on the extraction alone the victim load stood at +5.1 ps
(``u_context.victim_busy[1]``), and one stage there still takes 223 ps: ``place14294`` (now a BUFx12_SL)
drives 47.9 fF over about 130 um to six loads, and the OA211x2 at the far end sees the slow edge. Sizing cannot
shorten that wire; a repeater on it can.

Hold, shift mode. The one miss is an input-port path, ``scan_in[8]`` through two hold buffers and the port's
buffer to ``u_jam_ba.abts_queue[2][51]`` SI. Read in an OpenROAD session with the flow's shift constraints at
FF alone, on the final database with the views' FF SPEF and on the ECO's database with the shift session's
closing parasitics (a scratch run of 7bc777f whose netlist matches R7's):

::

                                               ECO's parasitics   final route
  port input delay (arrival at ev_data[171])    304.1 ps           299.0 ps
  data arrival at the SI pin                    429.2 ps           392.6 ps
  capture clock at abts_queue[2][51]            366.3 ps           364.0 ps
  slack                                         +59.0 ps           +21.3 ps

The final route made the data path 31.5 ps faster than the ECO's estimate, mostly the net from hold42530 to
the SI pin (66.6 -> 53.9 ps and a slew of 96.2 -> 60.0 ps), a net that the ECO estimated with M2's wire. The
project's check_hold and sign-off set the port's input delay at 265.9 ps on the same database, not at 299.0
ps, and give -11.9 and -13.6 ps; why the sessions read ``at_mean_arrival`` differently is not yet found.
(Found in run E5: the two sessions of the table read the constraints before any parasitics, so that
``at_mean_arrival`` chose its register on clock arrivals without wire; read after the parasitics, as the ECO,
check_hold and sign-off read them, the arrival is 264 to 268 ps on both databases.)

Clock tree. Skew 132.9 ps at SS against R6's 118.9 ps, with the same insertion delay (445.6 ps); not analysed
in this run.

Electrical. Every item of the check passes; R6's five pins on one electrical-repair net are gone. The check
failed only on its pending row, which had nothing left under it and is removed.

What follows: the port paths' input delay in the ECO's shift session as sign-off reads it, and a hold margin
for new nets that the M2 estimate does not flatter; a repeater on the victim load's long net, which leaves
setup with 5 ps after sizing.
