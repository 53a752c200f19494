R15: the mended RTL from an empty build to sign-off
===================================================

R15 is ``make signoff`` in a clean clone of commit 68cfd94 (the five mends and the scan-stitching mend), with
an empty build folder and the back end at 8 threads on cores 7 to 14, from 22:02 to 03:10. It is the
first layout of the present RTL that reached sign-off. Commits 508c347 to 436fcbd came after it started; they
change the bench and the README only, and no input of a layout stage.

Stages
------

::

  1_synth             98 s   104,479 cells
  2_floorplan         27 s
  3_pdn              123 s
  4_1_global         515 s
  4_2_scan            24 s   16 chains of 1,602 to 1,603 flops, 4 lockup latches
  4_place            447 s   113,099 placed cells, utilization 49.92%, no overflow
  4_report           127 s
  5_1_cts            593 s
  5_2_cts_func       307 s
  5_3_cts_shift      206 s
  6_1_grt            761 s
  6_2_route         4726 s   detailed route 1 h 05 min, 0 violations, 0 antenna violations; peak 25.4 GB
  6_3_eco_func      1341 s   14,414 cells added, 26,567 nets touched; 3,535 buffers in front of hold endpoints
  6_4_eco_shift      415 s   469 cells added, 901 nets touched
  6_5_route_final   4642 s   141,119 nets routed, detailed route 1 h 08 min, 0 violations; peak 25.0 GB
  6_6_final_eco      321 s   235 flavour swaps
  6_7_final_apply     15 s
  6_gds               19 s

Figures
-------

Placement (reports/place_timing.txt, global-route parasitics, ideal clocks): core_clk -25.4 ps on 11
endpoints (TNS -160.9 ps), every other clock met; the worst path runs from ``u_context.write_here[1]`` to
``u_context.victim_restore[1]``.

Clock trees at SS after the tree stage (reports/cts/trees.txt): core and fab 101.2 ps of skew, last sink
433.6 ps; rxa 19.8, rxb 9.7 and tx 40.5 ps of skew.

Global route: setup -67.6 ps at SS before repair, +0.2 ps after it (5 buffers removed, 68 cells resized,
31 inserted).

First route, on its global-route parasitics before the ECO (reports/route_first/slack_grt.txt): setup
-24.2 ps at SS, hold -18.2 ps at FF.

The func ECO (reports/eco/): setup -87.4 ps on 188 endpoints before, met after sizing; the electrical
repair found 397 slew violations (457 buffers in 378 nets, 40 resized) and then 12 more on the estimates
(4 buffers); 3,240 hold buffers and 3,535 in front of hold endpoints. Its closing view, with the 26,125 nets
that it made or changed on their placement estimate, gave setup -91.6 ps at SS on 5 endpoints, all SRAM
data and address pins of the context engine behind long repair-buffer nets; hold met at SS and FF. The
shift session closed with setup and hold met on its own parasitics.

The final-route ECO (reports/final_eco/slew_swaps.txt) found 73 endpoints under its 10 ps setup margin at SS,
worst -100.9 ps at ``u_context.kept_entry_q[73]/D``, swapped 235 cells to a faster flavour in six rounds and
left 20 under the margin, worst -16.2 ps. Five pins stayed above 90% of the slew limit; three of them above
the limit, all loads of one net (below).

Sign-off
--------

``signoff run signoff/fcj.toml --record -j 8`` (from ``make signoff``, build/signoff.log):

::

  PASS  lock, size, structure, design, equiv, bench (20 of 20), placement, grid, crossings, coverage, lvs,
        power (166.8 mW at TT on test=workload), gatesim (24 of 24), parasitics, corners, macros, drc,
        mutants (29 of 30; control 17 of 20; survivors 5, 91, 100, 105), rtl, exceptions, constrained, sdc,
        ir (VDD 1.75%, 12.3 mV; VSS 1.53%), routing (1,206,902 um of wire, 0 violations), goals
  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 3 pins over; worst place12804/A 0.4895 ns (at most 0.32), place12803/A 0.4666 ns
        (the same 3 pins at TT and FF and in shift mode)
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.016163 ns (at least 0), u_context.halves_q[17]$_DFF_P_/QN to
        u_context.kept_entry_q[73]$_DFF_P_/D; 5 of 54024 endpoints miss, by 0.02662 ns in all
        setup/func/TT +0.17333 ns; setup/func/FF +0.26592 ns; hold/func/SS +0.031779 ns;
        hold/func/TT +0.024901 ns; hold/func/FF +0.004845 ns (u_config...value_q[13] to u_config.header_q[52]/SI)
  FAIL  clocks       17 of 19 items passed
        fail slew/func/TT: 82.248 ps (at most 60), u_config.commit_q$_SDFF_PP0_/CLK; 3 of 25666 pins over
        (the same in shift mode); port skew passes on every clock
  N/A   rebuilt, frozen, antenna, levels, faults; record: 15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fcj (not signed off): 25 passed; failed: slack, clocks, electrical

Figures written to runs/signoff.csv: setup slack -0.016163 ns, hold slack +0.004845 ns, power 166.76 mW,
wire 1.2069e+06 um, cell area 20,651 um2, 108,477 timed endpoints.

Own checks
----------

::

  check_clock_tree   FAIL  core_clk+fab_clk skew 167.4 ps, insertion 472.5 ps at SS (137.6 / 376.4 at TT,
                           122.7 / 326.3 at FF); rxa 20.1, rxb 10.3, tx 40.5 ps of skew, at most 213.2 ps
  check_hold         PASS  func and shift, SS, TT and FF; 22,865 hold buffers, 8.00% of cell area
  check_slvt         PASS  1.63% of 139,239 cells
  check_utilization  PASS  53.52%
  xcheck             PASS  no unknown control output in 824 samples after reset
  scan_shift         PASS  16 chains of the final netlist, every flop and lockup latch
  check_models       PASS  6 models; shift: 16 of 16 scan_in pins with setup and hold arcs, 16 of 16
                           scan_out pins with clock-to-output arcs on scan_clk, at SS, TT and FF

check_models ran here for the first time on a routed hand-off's models.

The gate-level simulation of the bench of commit 436fcbd (with buffer_reset_bound and transmit_power_up) on
R15's synthesis netlist and final database, ``signoff run signoff/fcj.toml --only gatesim`` in a clone of
436fcbd: PASS, 24 of 24 items.

What failed, and why
--------------------

The slew and setup failures come from one net. net19783 runs from ``wire19786`` (BUFx16f) at x = 197 um to three buffers
at x = 121, 91 and 54 um (place12802, place12803, place12804) in the same rows, on the data path from
``u_context.halves_q`` through the victim selection to ``u_context.kept_entry_q``. The func ECO moved its
driver (its pins left their global-route cells), so the ECO timed the net by its placement estimate: 27.9 fF
in all and 253 ps at place12804/A at SS, under the electrical repair's ceiling (320 ps less 20%). The final
route laid it with 54.4 fF (1.95 times the estimate), 489.5 ps at place12804/A and 161.5 ps of wire delay,
against 84.0 ps on the estimate; the path to ``kept_entry_q[73]`` went from +34.7 ps in the ECO's closing view
to -100.9 ps, and BUFx16f has no faster flavour for the final-route ECO to take.

Over the 26,764 nets that the two ECO sessions timed by their placement estimate, the final extraction's
total capacitance was 0.86 times the estimate at the median, 1.18 times at the 90th percentile and 1.73
times at the 99th (scratch comparison of reports/eco/shift_end_ss.spef with views/fcj_ss.spef); of the 49
such nets above 20 fF, net19783 had the largest ratio. A 20% slew margin covers the median, not the tail,
and a long net at the margin's edge breaks the limit. The next run's ECO needs a repair that does not rest
on the estimate for long nets, such as a maximum wire length for the nets that it times by estimate; that
change has not been written or run.

The clock slew miss is on clknet_leaf_23_clk_fab_regs. On the first route its driver, clkbuf_leaf_23_clk_fab_regs
(BUFx16f at x = 202.5 um), had 24 sinks from x = 150.6 to 226.5 um. The func ECO found the net over its 60 ps
split threshold at SS and gave a copy of the driver the 12 sinks beyond the median on the net's longer side
(x = 204 um and east); the driver kept its place and the other 12, three of which (``u_config.commit_q``,
``u_config.commit_slot[2]`` and ``[3]``) lie 52 um west of it. The ECO timed the split net by its placement
estimate; on the final extraction those three clock pins read 82.2 ps at TT, against sign-off's 60 ps. The
split needs to place each half's driver by its own sinks, or to split where the sinks are farthest from
the driver; that change has not been written or run.

The core and fab tree's skew grew from 101.2 ps after the tree stage to 167.4 ps at sign-off (R13c: 127.0
ps); the ECO split 49 clock nets over 60 ps of slew. Not traced further in this run.
