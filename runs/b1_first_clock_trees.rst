B1: first clock trees and global route
======================================

The clock-tree stage (flow/cts.tcl, flow/cts_repair.tcl) was brought up on the P1 database and on a
placement of an earlier, smaller netlist (77,279 cells). Skew and insertion of core_clk and fab_clk,
measured as one set of sinks at SS, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Database
     - core and fab skew SS / FF (ps)
     - insertion SS (ps)
     - rxa, rxb, tx skew (ps)
   * - smaller netlist, final tree settings
     - 144 / 133
     - 554
     - 58, 23, 108
   * - P1
     - 276 / 194
     - 649
     - 8, 16, 47

Both miss the 80 ps skew and 350 ps insertion limits for core_clk and fab_clk. The largest terms are the
single H-tree under core_clk (77 ps of spread), one header clock gate of ``u_parser_ab`` at 648 ps against
480 to 515 for the others, the table macros' pin wires, and about 120 ps ahead of the tree from the port
wire and the clock mux, which sits at the mouth of way 1's pin channel, 75 um from the ports.

On the smaller netlist, repair after the trees added 6,445 hold buffers (3.45% of cell area, limit 10%)
and global route overflowed 9,188 times, mostly on M6 and M4 over the exchange table (x 136 to 149,
y 133 to 168 um), where the ways' read data cross the table and only M5 to M7 are free. On P1, setup after
the trees was -1,011 ps with 16,572 failing endpoints, and repair was stopped. Detailed routing, fill,
GDS, views and the ECO were not reached on the full design. The table's pin channels and the rows under
them need rework before routing.
