R22: the final route and the final-route ECO with its repair session, on R21's build (not finished)
===================================================================================================

R22 is ``make signoff`` in a clone of the project whose ``build/`` is R21's build folder (commit 5334d09, every
stage to ``6_4_eco.odb``), with the back end at 8 threads on cores 7 to 14. No input of the stages up to the
timing ECO changes from 5334d09 to the commits of R22, and make, which redoes a stage when the content of its
inputs changes, began at 6_5_route_final. R22 started at 03:45 at commit 86d30e9. The repair session then
stopped four times. R22 went on after each of the first three stops at the commit that mends it (94dd671,
ecd544b and 2e5fce2), and commit 57c79d6 mends the fourth. These commits change flow/final_repair.tcl alone
(and 3a55723, within them, signoff/pending). Since the stamp of the
final-route ECO covers that script, each resume ran the ECO's three sessions again from the final route.

Stages
------

::

  6_5_route_final     8663 s   0 violations after the 14th iteration (49,389 after the 0th, 8,193 after the
                               1st, 148 after the 4th); 1,232,679 um of wire, 1,549,705 vias
  6_6_final_eco        452 s   choose, on the final route's extraction (below)
  6_7_final_apply       14 s   299 cells swapped
  6_8_final_repair             four stops, below; the ECO's choose session (8 min) and apply session ran
                               again before each try

The final route and the flavour swaps
-------------------------------------

On the final route's extraction (``reports/final_eco/final.spef``, the choose session at SS and FF, func
mode):

- Data-pin slew: no signal pin over the 320 ps limit at SS. 19 pins lay above 90% of it (288 ps), worst
  ``place17690/A`` at 297.0 ps. The swaps took 13 of them under 288 ps; 6 stayed between 289.4 and 293.5 ps.
- Setup at SS: 65 endpoints under the +10 ps margin, worst -64.9 ps at ``u_context.record_unexpected[1]``, the
  endpoint of the -5.1 ps miss of commit 5334d09's run on two other machines. On R21's timing ECO's closing
  view the same path read +13.0 ps (R21 record); why the final route lays it about 78 ps slower has not been
  traced. The swaps (6 for slew on 5 drivers and 294 on setup paths, on 299 cells, each kept only where hold at
  FF stays above 20 ps) left 2 endpoints under the margin: ``u_context.record_unexpected[1]`` at -26.9 ps and
  ``record_unexpected[0]`` at -16.7 ps. ``u_context.write_here[1]``, the path's start, was kept at R flavour
  (hold at its pins would go from 26.4 to 17.9 ps at FF).

So the swaps left no slew miss but two setup misses, and the repair session ran.

The repair session
------------------

- First try (86d30e9): repair_design stopped with EST-0104 (inconsistent parasitics state) before any
  repair. The session removed fill after it had estimated and read the extraction, and the removed cells
  left the estimator with changed nets; run E10 began from a first route, which has no fill. Commit 94dd671
  removes fill first.
- Second try (94dd671): the slew repair buffered 1 net; repair_timing -setup then stopped with RSZ-0074 on
  net ``_001024_`` (``u_context.write_here[1]/QN``): its guides reached 1 of its 3 loads. With SPEF read, the
  resizer rebuffers a net along its global route. Commit ecd544b sets such a net dont_touch and repairs
  again.
- Third try (ecd544b): one RSZ-0074 on ``_001024_``, set dont_touch, then the setup repair took the worst
  setup at SS to +10.2 ps on the session's view (the extraction, with placement estimates for changed nets;
  hold +25.1 ps at SS and +14.0 ps at FF). In all, 2 buffers were added and 11 cells resized, and 26 nets were
  to be routed again. The detailed route of those nets, with every other wire kept, ended its first pass after
  20 minutes (peak 30.9 GB) with DRT-1231 on ``u_events.g_hold[10].record_q[67]/SE``, a pin on a net that kept
  its wire. The retry meant for that case did not run: the Tcl error of a tool message carries only the
  code, and the retry looked for the pin name in it. Commit 2e5fce2 reads the pin from the router's output.
- Fourth try (2e5fce2): the same repairs (the session repeats exactly), and the same DRT-1231 on
  ``u_events.g_hold[10].record_q[67]/SE`` after the route's first pass (22 min). The retry found no
  instance: the database names it ``u_events.g_hold\[10\].record_q\[67\]$_DFF_P_``, with the escaped
  brackets that the router prints, and the retry had removed the backslashes. Commit 57c79d6 keeps them; one
  OpenROAD session then parsed that router line from the stage's log and, on R22's swapped database, found
  the flop and its scan-enable net ``net21246`` (60 pins, driven by ``load_slew21249``), which keeps its wire.
  Before legalization the nearest resized cell, ``place17009``, lay 1.0 um beside and 4.9 um below the flop,
  and ``_110971_`` and ``rebuffer29773`` about 4 um beside and 7 to 8 um below it. R22 was not resumed at
  57c79d6: one more try needs an hour or more to reach its GDS, which the working session's time did not
  leave.

Not run
-------

R22 has no final database, GDS, views, hand-off or sign-off. The build folder holds the final route
(``6_5_route.odb``) and every database before it. ``make signoff`` in a clone of a later commit, with its
``build/`` linked to that folder, goes on from the final-route ECO as long as those inputs keep their content.

Clock slew, a probe
-------------------

One OpenROAD session (4 threads, cores 0 to 6) read ``6_6_swapped.odb`` with the choose session's extraction
at TT, func mode, propagated clocks, and listed the slew at the clock pins (CLK or clk) of 26,473 sinks.
The swaps and the repair change no clock net, so these hold for the final database too. This is the
project's own probe, not sign-off's clocks check, whose limit is 60 ps at TT:

::

  82.5 ps  u_context.u_way2_bank0.u_macro/clk          clknet_macro_4
  78.5 ps  u_context.u_way1_bank1.u_macro/clk          clknet_macro_3
  62.7 ps  ev_data[167]/CLK (and ev_data[156], [152], [144], [162] at 62.2 to 62.6 ps)
                                                       clknet_leaf_405_clk_core_regs
  61.0 ps  u_config.header_q[38]/CLK                   u_config.header_clk_5
  60.4 ps  u_context.u_way2_bank1.u_macro/clk          clknet_macro_5

The row fcj:clocks of signoff/pending therefore stays.
