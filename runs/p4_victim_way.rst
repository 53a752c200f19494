P4: placement with the allocation way formed from registered state
==================================================================

Commit 1828f32 forms the allocation way for the plain set and for each way that the same round's AB write may
land in from registered state, takes the victim-load enable straight from the registered request, and
precomputes the editor's hold-release compare a cycle early. ``make place`` reported::

    placed_cells 105936    tap_cells 5662    utilization_pct 54.46    slvt_pct 0.17
    route_usage_and_overflow Total  10073415  1716137  17.04%  0 / 0 / 0
    group      wns_ps       tns_ps    failing
    core_clk   -282.7     -78248.7        733
    fab_clk       0.0          0.0          0

.. list-table::
   :header-rows: 1

   * - Figure
     - P3
     - P4
   * - core_clk WNS / TNS / failing
     - -277 ps / -288 ns / 2,810
     - -283 ps / -78 ns / 733
   * - utilization
     - 54.65%
     - 54.46%

TNS fell by almost three quarters, but the worst path did not move: it is now the update of a kept victim
when the other direction's lookup matches it, ``u_context.form_ba`` to ``g_victim[0].entry``, which still
runs through the exchange state machine in the form cycle. That path is the next RTL change.
