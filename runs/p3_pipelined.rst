P3: placement after the first RTL pipelining
============================================

The RTL of commit 4244313 pipelines the editor's CRC difference stage (27 XORs in series became balanced trees
of at most seven levels), lets the arriving CRC verdict only select between restore ways worked out from
registered state, takes the core reset into the configuration unit's fab domain through one fab register,
registers the jam engine's frame events before their queue, and carries the event unit's saturating counters
through balanced AND trees. ``make place`` (8 threads) then reported::

    placed_cells 105684    tap_cells 5647    utilization_pct 54.65    slvt_pct 0.94
    route_usage_and_overflow Total  10019021  1693551  16.90%  0 / 0 / 0
    group      wns_ps       tns_ps    failing
    core_clk   -277.5    -288071.3       2810
    fab_clk       0.0          0.0          0

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - core_clk WNS / TNS / failing
     - -338 ps / -537 ns / 3,654
     - -277 ps / -288 ns / 2,810
   * - fab_clk WNS / failing
     - -264 ps / 146
     - met
   * - utilization
     - 54.99%
     - 54.65%

The worst path is now the context engine's victim load, ``u_context.write_from_ab`` to
``g_victim[*].entry``, about 20 levels through the allocation-way choice. Commit 1828f32 forms the
allocation way for each possible AB write from registered state and takes the victim-load enable straight
from the registered request; run P4 measures it.
