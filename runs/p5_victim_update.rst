P5: placement with the victim update moved a cycle late
=======================================================

Commit f1e3997 loads the other direction's update of a kept victim from the write-back register one cycle after
its form stage, with a bypass for the restore and the verdict in that cycle. ``make place`` reported::

    placed_cells 105579    tap_cells 5662    utilization_pct 53.99    slvt_pct 0.30
    route_usage_and_overflow Total  10073427  1626220  16.14%  0 / 0 / 0
    group      wns_ps       tns_ps    failing
    core_clk   -166.3     -20248.9        517
    fab_clk       0.0          0.0          0

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - core_clk WNS / TNS / failing
     - -283 ps / -78 ns / 733
     - -166 ps / -20 ns / 517
   * - utilization
     - 54.46%
     - 53.99%

The worst paths now run from one kept victim's entry back into the same register,
``u_context.g_victim[1].entry[113]`` to ``entry[29]``, through the compare of a lookup against that victim
and the exchange state machine that forms the update. The same paths measure about -30 ps with placement
parasitics and -166 ps with global-route parasitics, so part of the miss is wire between the context engine
and the table macros, which the global router detours around. The placed WNS is still outside the -50 ps of
the trial-netlist target.
