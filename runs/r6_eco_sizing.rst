R6: a clean run with the ECO by size and flavour
================================================

``make signoff`` in one clean clone of commit e6df85f (build folder of its own, back end on cores 7 to 14 at
eight threads), then ``make handoff`` and ``make image`` on its final database. Started 14:29, final database
at 17:34, sign-off finished at 18:30. Nothing was edited by hand.

Stage times:

::

  1_synth 69 s      4_1_global 400 s   5_1_cts 602 s        6_1_grt 502 s          6_5_route_final 4014 s
  2_floorplan 19 s  4_2_scan 22 s      5_2_cts_func 279 s   6_2_route 3433 s       7_views (6 sessions) 708 s
  3_pdn 92 s        4_place 427 s      5_3_cts_shift 188 s  6_3_eco_func 523 s     8_hold (6 sessions, handoff)
  4_report 155 s                                            6_4_eco_shift 185 s

Flow figures at SS (flow reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - 112,725 placed cells, utilization 49.83%, 376 tie-high and 16 tie-low cells (one per constant load)
   * - clock trees (estimate)
     - core_clk and fab_clk skew 106.8 ps, last sink 446.8 ps at SS
   * - global route
     - before repair: setup -118.4 ps, hold -40.5 ps at FF; the repair met setup on its estimate
   * - first route
     - global route of the repaired design -86.9 ps; 0 router violations after 57 minutes; extracted: setup
       -122.8 ps on 162 endpoints, hold -42.0 ps at FF on 990
   * - ECO, func
     - 36 clock nets over 60 ps of slew split; 399 buffers on 334 nets for slew and load; 139 cells resized
       (26 larger, 113 to a faster flavour); the ECO's estimate: setup +40.0 ps, hold +15.0 ps; 7,784 cells
       added in all
   * - ECO, shift
     - hold met on its estimate
   * - final route
     - 0 router violations after 67 minutes

Sign-off:

::

  OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 5 pins over; worst _164004_/A2 0.3754 ns (at most 0.32)
  OPEN  slack        33 of 36 items passed
        fail setup/func/SS: -0.10537 ns (at least 0), u_context.write_here[1]$_DFF_P_/QN to
             u_context.record_data[1][40]$_DFFE_PP_/D; 67 of 53900 endpoints miss, by 2.599 ns in all
        fail hold/func/FF: -0.008823 ns (at least 0), u_jam_ba.request_next[24]$_DFF_P_/QN to
             u_context.s2_way_entry[74]$_DFFE_PP_/SI; 4 of 53793 endpoints miss
        fail hold/shift/FF: -0.008823 ns, the same path; 4 of 53891 endpoints miss
  FAIL  clocks       19 of 20 items passed
        fail pending/*: nothing fails under the pending row fcj:clocks: remove the row
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  SIGNOFF FAIL fcj (not signed off): 24 passed; failed: clocks; open: slack, electrical; not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``--record``, runs/signoff.csv): power 166.84 mW, cell area 20,026 um2, wire length 1.203 m, IR drop
1.70% (11.9 mV), clock slew at most 51.7 ps, setup slack -0.10537 ns, hold slack -0.008823 ns. The lock check
is not applicable in the clone (it has no lock folder beside it); ``signoff run --only lock`` in the
repository passes, 2 of 2 items.

Own checks on the final database with the SPEF of flow/views.tcl at each corner:

::

  core_clk+fab_clk   ss      23533     326.2     445.0    118.9  FAIL
  core_clk+fab_clk   tt      23533     254.2     358.7    104.6  FAIL
  core_clk+fab_clk   ff      23533     215.8     315.7     99.9  FAIL
  rxa_clk / rxb_clk / tx_clk at SS: skew 16.8 / 9.2 / 26.3 ps, last sink 148.2 / 142.3 / 204.5 ps   ok
  check: ff  func  worst hold slack     -8.8 ps, 4 failing endpoints
  check: 15235 hold buffers, 1110.6 of 20208.0 um2 (5.50%)
  check_slvt: PASS (SLVT 1.53% of 131186 cells, limit 28%)
  check_utilization: PASS (utilization 52.61%, target 53% within 2 points)
  scan_shift: PASS
  XCHECK PASS: no unknown control output in 824 samples after reset

Hand-off (``make handoff``, manifest excerpt): commit e6df85f, tree clean; fcj.gds, fcj.lef, fcj.v, the SDC of
each mode, fcj_ss/tt/ff.spef, a Liberty model per mode at SS, TT and FF, and six hold reports, 24 files. From
``hold_ff_func.rpt``:

::

  worst hold slack: -8.8 ps
  endpoints under 10 ps of hold margin: 60
  u_context.s2_way_entry[74]$_DFFE_PP_/SI                          -8.8
  u_context.s2_way_entry[332]$_DFFE_PP_/SI                         -7.5
  u_context.s2_way_entry[332]$_DFFE_PP_/D                          -4.6
  u_context.way_q[0][81]$_DFF_P_/SI                                -2.8
  hold buffers: 15235
  hold buffer share: 5.50% (limit 10%, within)

SS and TT hold reports: worst 25.4 ps (SS, func), no endpoint under 10 ps. Figures that touch the SRAMs rest on
their typical-only models and are estimates.

Diagnosis
---------

Electrical: 92 pins in R4, 5 now, all loads of one net that the ECO's electrical repair buffered
(``wire30108``, BUFx16f_ASAP7_75t_R, six loads over 111 um, 375 ps at SS). The tie cells and the placement
estimate of the ECO's new nets (commits bdd4a59 and e6df85f) removed the rest.

Clock slew: met on every clock pin at every corner (at most 51.7 ps), after the ECO split 36 nets; the clocks
check failed only on its pending row, which had nothing left under it and is removed.

Setup: -105.4 ps at SS on 67 endpoints, all but the fab group in the context engine's victim load
(u_context.write_here[1] to record_data[1][40], victim_restore, victim_busy); fab_clk's event_beat paths miss
by 13.8 ps. The ECO's estimate met setup with 40 ps, yet the final route is only 17 ps better than the first
route. Reading the ECO's netlist (6_4_eco.odb) with the first route's extraction alone, as a scratch session
did, gives -88.8 ps worst and -87.5 ps on record_data[1][40], where the final route gives -105.4 ps. So the
sizing gained about 34 ps, and the ECO's estimate was 128 ps too kind: once a cell is resized, the repair
estimates the nets on its pins again from their placement (commit e6df85f made that estimate the repair's
source), which drops their extraction and gives a long net a short Steiner wire. The stage that matters is a
BUFx10 driving 46 fF to the victim load, 216 ps in both readings.

Hold: four endpoints at FF, -8.8 ps at worst, in the context engine's s2_way_entry and way_q registers, SI and
D pins next to the setup-critical victim load, where hold repair keeps 20 ps of setup on the same kind estimate.

What follows: the ECO should repair by size and flavour in short rounds and read the extraction again after
each round, so that every net keeps its extracted wire (a resize changes no net's pins) and only the nets of
new cells are estimated; the victim load's long net wants a placement fix or an RTL reason. Not run: a second
ECO round on this layout (a detailed route takes an hour).
