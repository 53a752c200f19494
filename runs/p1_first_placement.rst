P1: first placement of the full RTL
===================================

The first full placement (``make place``, 8 threads, 917 s for global placement, repair and detailed
placement) reported::

    placed_cells 109564    utilization_pct 55.01    slvt_pct 0.19
    group      wns_ps       tns_ps    failing
    core_clk   -706.2   -2155303.3       9947
    fab_clk    -352.6     -55666.8        777
    rxa_clk    -338.8      -1657.8          8
    tx_clk     -202.3      -4022.0         26

Two faults of the flow distorted the repair. scan_en was timed as data into every scan-enable pin against
core_clk, so repair worked on 36,652 such endpoints, some at a 24 ps relation to the rx and tx clocks. And
until stitching each scan flop's SI was tied to its own D, so crossings reached the synchronizers' SI pins
without a bound. place.tcl now cuts scan_en's own paths in the repair session only, and ties SI to the
flop's own QN until the chains are stitched. Sign-off keeps each mode's case analysis.

The worst real paths were in the context engine (``u_context.form_ba`` to ``victim_set``, -706 ps) and
from the synchronized resets into the fab-domain counters of the configuration and event units. Run P2
repeats the placement with the fixed scripts.
