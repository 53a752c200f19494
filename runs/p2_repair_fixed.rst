P2: placement with the repair faults fixed
==========================================

``make place`` on the RTL of 11:38 with the fixed place.tcl (8 threads, 938 s) reported::

    placed_cells 107793    tap_cells 5333    utilization_pct 54.99    slvt_pct 2.39
    route_usage_and_overflow Total  9995721  1712037  17.13%  0 / 0 / 0
    group      wns_ps       tns_ps    failing
    core_clk   -337.6    -536871.3       3654
    fab_clk    -264.5      -4698.8        146
    rxa_clk       0.0          0.0          0
    rxb_clk       0.0          0.0          0
    tx_clk        0.0          0.0          0

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - core_clk WNS / failing
     - -706 ps / 9,947
     - -338 ps / 3,654
   * - fab_clk WNS / failing
     - -353 ps / 777
     - -264 ps / 146
   * - rx and tx clocks
     - -339 ps worst
     - met

The remaining misses are structural. Counted by the unit of their D pin, the editors hold 2,216 failing
endpoints (the CRC-difference stage, ``e1_sof`` to ``crc_state``, -245 ps), the context engine 485
(the slot-2 choice and the victim bookkeeping, ``write_valid`` to ``victim_way``, -338 ps), the jam engines
420 (event formation after the rule match, -224 ps), and the fab-domain error counters of the configuration
unit take the synchronized core reset directly (-264 ps). These are being pipelined in the RTL; the
utilization of 54.99% is at the edge of the 53% +/- 2 band because the outline is sized before repair.
