P9: placement repair that sees the real worst paths, and a fifth slot-2 copy
===========================================================================

Three placement runs, each from ``make place``'s stages with its own build folder. Figures are the
placement report's (flow/report_place.tcl): SS, ideal clocks, scan flops, clock gates, OCV and uncertainty
in, parasitics from a global route of the placed design.

P9a: the scan enable held again before setup repair
---------------------------------------------------

Run P8's setup repair (``repair_timing`` in flow/place.tcl) ended after 16 buffers with ``RSZ-0062`` and its
worst endpoint at ``scan_out[14]``, -474 ps. flow/place.tcl had freed ``scan_en`` for the whole session, for
electrical repair of its net; with ``scan_en`` free, each chain's last flop reaches its scan output through the
output's AND gate, a path that neither mode times (the gate holds ``scan_out`` at 0 in func, and shift times it
against ``scan_clk``). Its launch clocks (tx_clk, rxb_clk) against core_clk gave -590 ps, and repair spent its
passes there. From P8's stitched database (``4_2_scan.odb``), with ``scan_en`` and ``scan_mode`` held at 0 again
before ``repair_timing`` (commit d871041), repair on the placement estimate reached +0.1 ps::

    group            wns_ps       tns_ps    failing     (global-route parasitics)
    core_clk         -141.7     -21089.3        519
    tx_clk            -20.2       -374.9         46

The same placement measured with the global route's parasitics was worse than P8: the placement estimate is
optimistic on the wires between the table macros and the units.

P9b: a second setup repair on the global route's parasitics
-----------------------------------------------------------

flow/place.tcl now routes the legalized placement globally (nets of over 1000 pins, the ideal clocks, left out),
repairs setup on those parasitics and legalizes again (commit d871041). Same stitched database::

    group            wns_ps       tns_ps    failing
    core_clk          -65.0       -454.9         29
    tx_clk              0.0          0.0          0
    placed_cells 110928   utilization_pct 52.25

The worst path ran from ``u_context.s2_entry[119]`` through about 600 ps of wire and repeaters to
``u_context.ba_key_eq_q[0]``: way 0's copy of the slot-2 entry also fed the seen stamp, the seen valid and the
restore event, so placement pulled it away from way 0's macros and compare.

P9c: full placement at commits 6ba90a5 and 70d1d18
--------------------------------------------------

Commit 6ba90a5 gives the rest of the context engine a fifth copy of the 61 slot-2 fields that it reads (valid,
key, state, aborts, stamp); way 0's copy feeds only its macros and its view. Commit 70d1d18 sizes the outline
with run R2's measured growth of 1.19 (309.744 x 221.400 um). ``make place`` from synthesis::

    synthesis: 102,174 cells, 15,047.7 um2
    placed_cells 111197    tap_cells 6227    cell_area_um2 18129.8    utilization_pct 49.55    slvt_pct 0.03
    route_usage_and_overflow Total  11585810  1835534  15.84%  0 / 0 / 0
    group            wns_ps       tns_ps    failing
    core_clk            0.0          0.0          0
    fab_clk             0.0          0.0          0
    rxa_clk             0.0          0.0          0
    rxb_clk             0.0          0.0          0
    tx_clk              0.0          0.0          0

The worst core_clk endpoint has +2.6 ps (``u_counters.write_data[36]`` to ``write_data[63]``), tx_clk +9.5 ps,
fab_clk +100.7 ps. This meets the trial netlist's placed-timing target (core_clk WNS no worse than -50 ps, each
clock within 5% of its period). Utilization at placement is 49.55%, sized so that the routed design, after the
tree, hold and ECO growth that R2 measured, comes to 53%.
