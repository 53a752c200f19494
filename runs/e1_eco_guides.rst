E1: the timing ECO with the first route's guides kept, on run R2's layout
========================================================================

Scratch run of flow/eco.tcl and flow/route.tcl (``ROUTE_PASS=final``) at commit b8aecb2, from run R2's first
detailed route (``6_2_route.odb``), in a build folder of its own, 8 threads. Timing was then measured by one
script on both final databases: the kit's extraction rules, each corner's SPEF, func.sdc, propagated clocks.
On R2's own final database the script gives sign-off's figures (setup -110.7 ps, 624 endpoints).

The ECO ran inside ``global_route -start_incremental`` and ``-end_incremental``: the func session added 3,771
cells and touched 7,751 nets, the shift session 460 cells and 891 nets, and no untouched net's guide changed.

A first try kept the untouched nets' wires as well and routed only the nets without wires: detailed routing
counted 2,005,143 violations at 30% and 3,216,517 at 50% of its first pass, and was stopped. With every wire
removed and the guides kept, detailed routing took 55 minutes and ended with no violation (the last one cleared
in the stubborn-tiles passes).

.. list-table::
   :header-rows: 1

   * - Func mode
     - R2: new global route after the ECO
     - E1: the first route's guides kept
   * - Setup at SS: WNS / TNS / failing
     - -110.7 ps / -17.5 ns / 624
     - -131.5 ps / -4.7 ns / 245
   * - Hold at SS: WNS / failing
     - -3.8 ps / 1
     - met
   * - Hold at FF: WNS / failing
     - -27.9 ps / 189
     - met

The ECO's own estimate after repair was -113.3 ps on 3 endpoints in both runs. Keeping the guides cut the
setup TNS by three quarters and kept the ECO's hold repair; the worst endpoint (``u_context.ba_key_eq_q[0]``,
the path that commit 6ba90a5 shortens) lost 18 ps. The ECO now repairs setup with a 20 ps margin (commit
020646e), the mean loss of the 245 endpoints.
