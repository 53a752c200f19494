R14: the mended RTL through placement, the first route and the timing ECO
=========================================================================

Not finished. R14 is ``make signoff`` in a clean clone of commit 8e976f4, which carries the mends of the
editor (a93d363, 36395f0), the parser (cc097ca), the configuration port (c533bd4) and the elastic buffers'
HOLD limit (0bcf437), with an empty build folder and the back end at 8 threads on cores 7 to 14. It started
at 17:31 and was stopped with its session during the final route, so it has no final database, views or
sign-off. Commit 73657f5, the second elastic-buffer mend, came after it started and is not in it.

What it tests: whether the mends change timing or routability. They add one register and a few gates in
each editor, two states in the configuration port's state machine and one wider counter in each buffer side.

Stages
------

::

  1_synth            118 s
  2_floorplan         33 s
  3_pdn              172 s
  4_1_global         665 s
  4_2_scan            37 s
  4_place            635 s   112,923 placed cells, utilization 49.91%, no overflow
  5_1_cts            813 s
  5_2_cts_func       312 s
  5_3_cts_shift      205 s
  6_1_grt            690 s
  6_2_route         3792 s   detailed route 53 min, 0 violations, 0 antenna violations; peak 24.9 GB
  6_3_eco_func      1184 s   16,756 cells added, 30,236 nets touched; 3,966 buffers in front of hold endpoints

Figures
-------

Placement (reports/place_timing.txt, global-route parasitics, ideal clocks):

::

  group            wns_ps       tns_ps    failing
  core_clk           -2.1         -2.1          1
  fab_clk            -1.8         -6.3          5

The worst core path runs from ``u_context.form_ba`` to ``u_context.victim_restore[0]``, a path of the
context engine that the mends do not touch.

Clock trees at SS after the tree stage (reports/cts/trees.txt): core and fab 92.9 ps of skew, last sink
431.7 ps; rxa 14.6, rxb 8.6 and tx 30.2 ps of skew.

Global route: setup -80.8 ps on 192 endpoints before repair, +0.4 ps after it (35 buffers, 54 cells
resized), 97 slew violations repaired with 214 buffers.

First route, on its extraction before the ECO (reports/route_first/slack_grt.txt):

::

  corner  setup_wns    setup_tns   hold_wns     hold_tns
  ss          -69.6      -1855.8      -12.1       -158.6
  ff            0.0          0.0      -47.3      -7830.3

The func ECO (logs/6_3_eco_func.log): setup sizing on the extraction took SS from -111.2 ps on 201 endpoints
(with the ECO's margins) to met; the first electrical repair found 349 slew violations and inserted 430
buffers, and the second, on the placement estimates of the 29,760 nets that a repair made or changed, found
4 more. Hold was met at SS and FF. The session's closing view, with those nets on their estimate, gives
setup -28.8 ps at SS on 2 endpoints; the endpoints were not printed, and the ECO has no setup round after
the second electrical repair. Whether the final route keeps that miss was not seen.

Compared with run R12 (commit 739b782, the RTL before the mends, same machine kind): placement and the
global route meet their targets as they did there, and the first route took 3,792 s against 5,177 s.

Not run: the final route, the final-route ECO, GDS, views, sign-off and the own checks.
