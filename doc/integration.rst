==============================
Thionville-FCJ integration
==============================

Thionville-FCJ is one flat hard block (top module ``fcj``) that sits inline on one 64GFC link,
between PHY port A and PHY port B, and the chip carries four copies of it. Each copy has its own
link, its own AXI4-Stream pair on ``fab_clk`` and its own scan chains, and the copies share no
signal. This guide gives what you need to place the block, connect it and time it on the chip. The
ports, packet formats and registers are specified in *External interface*, and the design in
*Thionville-FCJ specification*.

Release 1.0 is not cut yet, and no layout of the present RTL has passed sign-off; the README gives the
state of each target. The figures in this guide come from run R11, one ``make signoff`` in a clean checkout
of commit d9714a3, of the RTL before the mends listed in *Verification: mends and limits*, and from earlier
runs where a row says so; the pin pitch and the abstract's shapes are quoted from run R3. None of them has
been measured again on the present RTL. R11 passed every sign-off check but setup at SS. The core and fab
clock trees also miss the project's skew and insertion-delay targets, which the sign-off command does not
judge. The items that concern you are listed under `Open items`_.


Outline and keep-out
====================

The outline is 309.744 x 221.400 um (1.4:1, wide along the south edge) and has been fixed since RTL
freeze. The core is the die. The block has no margin of its own inside the outline, and
coordinates below count from its south-west corner.

A keep-out of 24 x 24 um (x 0 to 24, y 0 to 24) sits at the south-west corner. It is reserved for
the process and voltage monitor that the block shares with the SerDes. Inside the block it is a
hard placement blockage with no rows, and it carries routing obstructions on M1 to M7. No cell and
no signal wire of the block is placed there. See `Open items`_ for the supply straps that cross
it and for its abstract.

The 21 SRAM macros sit inside the outline. The exchange table's eight macros are flush with the
north edge (x 60.00 to 249.76), the hold buffers' macros are at the west and east edges (y 30 to
72), and the elastic buffers' regfiles are in the south band over their own pins.


Pins and layers
===============

Every signal pin is on M5, 0.024 x 0.192 um, at the north or south edge. The east and west edges
carry no signal pin. The exact coordinates are in the abstract LEF.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Span, um
     - Pins, in order of increasing x
   * - South
     - x 24 to 307.74
     - 293 pins at 0.968 um pitch (run R3). Link A first: ``rxa_data[0]`` to ``[31]``,
       ``rxa_ctrl[0]`` to ``[3]``, ``rxa_clk``, ``rxa_valid``, ``rxa_data[32]`` to ``[63]``,
       ``rxa_ctrl[4]`` to ``[7]``, then ``txa_data[0]`` to ``[31]``, ``txa_ctrl[0]`` to ``[3]``,
       ``txa_data[32]`` to ``[63]``, ``txa_ctrl[4]`` to ``[7]``. Then ``tx_clk``, then link B in
       the same order as link A.
   * - North, west of the table
     - x 1.0 to 59.0
     - 99 pins: ``cfg_tdata[0]`` to ``[63]``, ``cfg_tkeep[0]`` to ``[7]``, ``cfg_tlast``,
       ``cfg_tvalid``, ``cfg_tready``, ``rst_core_n``, ``rst_fab_n``, ``rst_rxa_n``,
       ``rst_rxb_n``, ``rst_tx_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to
       ``[15]``
   * - North, centre
     - x 130.908 and 131.388
     - ``core_clk`` and ``fab_clk``, at the centre of way 1's pin channel, the point of the north
       edge nearest the die's centre
   * - North, east of the table
     - x 250.76 to 308.74
     - 91 pins: ``evt_tdata[0]`` to ``[63]``, ``evt_tkeep[0]`` to ``[7]``, ``evt_tlast``,
       ``evt_tvalid``, ``evt_tready``, ``scan_out[0]`` to ``[15]``

The block's signals use M1 to M7, and its clock trunks run on M6 and M7 under a double-width,
double-spacing rule. M8 and M9 carry only the power grid. The abstract LEF obstructs M1 to M9 over
the whole outline. You must not route chip wires across the block, and you reach its signal pins
from outside the north and south edges.


Clocks
======

Each clock enters through an ``fcj_clock_mux`` next to its pin, which selects ``scan_clk`` while
``scan_mode`` is 1. In functional mode the block has five clock roots.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Pin
     - Source
     - Frequency
     - Relation
   * - ``core_clk``
     - Chip PLL
     - 1.0 GHz
     - Main clock
   * - ``fab_clk``
     - Same PLL divided by 2
     - 500 MHz
     - Synchronous to ``core_clk``, rising edges aligned at the block's pins
   * - ``rxa_clk``, ``rxb_clk``
     - PHY, recovered
     - 850 MHz
     - Within 100 ppm, asynchronous to every other clock, timed at 1.176 ns
   * - ``tx_clk``
     - PHY transmit PLL
     - 850 MHz
     - One clock for both transmit sides, asynchronous, timed at 1.176 ns
   * - ``scan_clk``
     - Tester
     - 100 MHz
     - Shift mode only, held at 0 in functional mode

Insertion delay and skew
------------------------

The table gives each tree's insertion delay, from the block's clock pin to the latest register or
macro clock pin, and its skew, the spread of the arrivals at its sinks. The figures are from the
project's own clock-tree check on run R11's routed design with the parasitics extracted at each
corner. ``core_clk`` and ``fab_clk`` are measured as one set of sinks, because the block balances
the two trees to one mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 14 14 14 12

   * - Tree
     - Sinks
     - SS, insertion / skew (ps)
     - TT (ps)
     - FF (ps)
     - Limit at SS (ps)
     - Run
   * - ``core_clk`` and ``fab_clk``
     - 23,533
     - 449 / 128
     - 363 / 110
     - 320 / 105
     - 350 / 80
     - R11
   * - ``rxa_clk``
     - 396
     - 148 / 17
     - 116 / 17
     - 101 / 18
     - 350 / 80
     - R11
   * - ``rxb_clk``
     - 395
     - 141 / 8
     - 109 / 7
     - 92 / 7
     - 350 / 80
     - R11
   * - ``tx_clk``
     - 1,273
     - 205 / 28
     - 161 / 28
     - 141 / 29
     - 350 / 80
     - R11
   * - ``scan_clk``
     - all
     - not measured
     -
     -
     -
     -

The core and fab tree misses both limits in run R11 (best 432 / 113 ps at SS in run R8). The clock pins of the 21 macros take their
load from the macros' typical-only Liberty views at every corner, and the arrivals at the macros
are therefore estimates at SS and FF.

What the chip must do
---------------------

You must bring ``core_clk`` and ``fab_clk`` from one PLL, with ``fab_clk`` divided by 2, and
deliver them so that their rising edges arrive together at the two pins at every corner. The block
times the paths between the two domains as synchronous paths with no exception, and it balances its
two trees to one mean arrival, so any skew between the two pins adds to the block's own core-to-fab
skew. The two pins are 0.48 um apart, and one balanced chip tree can end on both.

The receive clocks and ``tx_clk`` come from the PHY of the copy's own link. ``tx_clk`` clocks both
transmit sides. The block does not relate them to each other or to ``core_clk``.

Every port budget below counts from the mean clock arrival at the block's registers, not from the
clock pin. The Liberty models carry the block's insertion delay in their arcs, so chip timing with
those models includes it.


Resets
======

Each domain has its own active-low reset pin. The pins are asynchronous. Each passes through a
two-flop synchronizer of its own domain, which delays both the assertion and the release by two
edges. A domain is therefore reset only while its clock runs. Every clock must run throughout a
reset, and the lengths count cycles of the clock named.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Pin
     - Minimum low time
     - Effect of this reset alone
   * - ``rst_core_n``
     - 4 ``core_clk`` cycles
     - Resets every core unit, the event queue and all four elastic buffers. The exchange table
       and the counters are cleared in the 256 core cycles after the release, and frames pass
       unedited until then. The configuration registers and rule slots keep their contents.
   * - ``rst_fab_n``
     - 4 ``fab_clk`` cycles
     - Returns the configuration registers and rule slots to 0 (every slot disabled, tracking
       off), and resets the event queue and packet builder. A packet in progress on either stream
       is cut, and you must reset the AXI4-Stream partners with it.
   * - ``rst_rxa_n``, ``rst_rxb_n``
     - 2 ``rxa_clk`` or ``rxb_clk`` cycles
     - Empties that receive buffer on both sides. The frame in progress is ended with EOFa toward
       the other link. The other direction is not affected.
   * - ``rst_tx_n``
     - 2 ``tx_clk`` cycles
     - Empties both transmit buffers. IDLE is sent on both links while the transmit side is in
       reset.

Counted from the reset pin's rising edge, a buffer keeps every input word from the 5th edge of its
write clock when the reset is on its write side (``rst_rxa_n``, ``rst_rxb_n``, or ``rst_core_n`` for
a transmit buffer), and after 4 cycles of its read clock and then 5 cycles of its write clock when
the reset is on its read side (``rst_core_n`` for a receive buffer, ``rst_tx_n``). This holds for a
reset of at least 24 ns. A shorter reset counts as if it had risen 24 ns after its falling edge. A reset of one domain is never seen as a request by another. In shift mode
``scan_mode`` holds every synchronized reset inactive. *External interface*, section Resets during
transfers, gives the outcome of each reset for a transfer in progress.


Port timing budgets
===================

A maximum input or output delay is the part of the period used outside the block, counted from the
mean clock arrival at the block's registers. A minimum of 0 means that the block holds its inputs
with no margin from outside and expects none from you. Every input is driven by a
BUFx4_ASAP7_75t_R in the constraints, and every output drives 10 fF (one BUFx4 input at the end of
up to 55 um of route). Setup uncertainty is 3% of each period and hold uncertainty 8 ps, and every
cell and net carries 5% early and late derate, the macros 10%.

.. list-table::
   :header-rows: 1
   :widths: 8 38 12 21 21

   * - Mode
     - Pins
     - Clock
     - Input delay, max / min
     - Output delay, max / min
   * - func
     - ``rxa_data``, ``rxa_ctrl``, ``rxa_valid``
     - ``rxa_clk``
     - 470 / 0 ps of 1,176
     -
   * - func
     - ``rxb_data``, ``rxb_ctrl``, ``rxb_valid``
     - ``rxb_clk``
     - 470 / 0 ps of 1,176
     -
   * - func
     - ``txa_data``, ``txa_ctrl``, ``txb_data``, ``txb_ctrl``
     - ``tx_clk``
     -
     - 470 / 0 ps of 1,176
   * - func
     - ``cfg_tdata``, ``cfg_tkeep``, ``cfg_tlast``, ``cfg_tvalid``, ``evt_tready``
     - ``fab_clk``
     - 1,000 / 0 ps of 2,000
     -
   * - func
     - ``cfg_tready``, ``evt_tdata``, ``evt_tkeep``, ``evt_tlast``, ``evt_tvalid``
     - ``fab_clk``
     -
     - 1,000 / 0 ps of 2,000
   * - func
     - Reset pins
     - none
     - Asynchronous. Each path from the pin to its synchronizer is bounded to 1.0 ns inside the
       block, with no hold check.
     -
   * - func
     - ``scan_mode``, ``scan_en``, ``scan_clk``
     - none
     - Held at 0
     -
   * - shift
     - ``scan_in``, ``scan_en``, and every data, control and reset input
     - ``scan_clk``
     - 4,000 / 0 ps of 10,000
     -
   * - shift
     - ``scan_out``, and every data and control output
     - ``scan_clk``
     -
     - 4,000 / 0 ps of 10,000

In functional mode ``scan_in`` carries no timed path and ``scan_out`` is held at 0. In shift mode
``scan_mode`` is 1 and the functional clock pins feed only the deselected input of each clock mux.


Scan
====

Every flop is an SDFHx1 scan flop except the two flops of each reset synchronizer, and sixteen
chains run from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched by location after
global placement, so their lengths and the positions of the lockup latches move with each run. The
hand-off netlist is the reference for the chain order.

.. list-table::
   :header-rows: 1
   :widths: 14 14 46 14 12

   * - Chains
     - Flops each
     - Flops per domain, in shift order
     - Lockup latches
     - Run
   * - 0 to 2
     - 1,596
     - fab 1,596
     - 0
     - R6
   * - 3
     - 1,596
     - fab 46, core 1,550
     - 1
     - R6
   * - 4, 5
     - 1,596
     - core 1,596
     - 0
     - R6
   * - 6 to 13
     - 1,597
     - core 1,597
     - 0
     - R6
   * - 14
     - 1,597
     - core 1,150, rxa 391, tx 56
     - 2
     - R6
   * - 15
     - 1,597
     - tx 1,206, rxb 391
     - 1
     - R6

A lockup latch (DLLx1) sits at each change of domain within a chain, and run R6 stitched 25,546
scan flops and 4 lockup latches. A lockup latch is clocked by the launching flop's clock and is
open while that clock is low. The next domain therefore takes the bit half a ``scan_clk`` period
later, and no shift cycle is added. SDFHx1 has only an inverted output. A chain with an odd number
of flops (6 to 15 in run R6) shows each bit inverted at ``scan_out``, and one with an even number
(0 to 5) shows it true. Each ``scan_out[k]`` is an AND of the chain's
last output and ``scan_en``. The clock gates take their test enable from ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks and resets
   * - func
     - 0
     - 0
     - Functional clocks, resets from their pins
   * - shift
     - 1
     - 1
     - Every tree driven by ``scan_clk`` at up to 100 MHz, every synchronized reset inactive

``scan_mode`` is static, and the block is timed with it constant in each mode. You enter shift mode
by setting ``scan_mode`` and then shifting with ``scan_en`` at 1 and ``scan_clk`` running.
``scan_en`` switches between shift and capture on ``scan_clk`` and has the shift budget of 4,000
ps.


Supply and power grid
=====================

The supply pins are ``VDD`` and ``VSS`` on M9. Every M9 strap is a pin, 1.6 um wide, and runs the
full height of the block from the south edge to the north edge. Each net's straps are 10.8 um
apart, ``VSS`` at x = 4.0 + 10.8 k (29 straps) and ``VDD`` at x = 9.4 + 10.8 k (28 straps). The M8
straps have the same width and pitch, run the full width, and lie at y = 4.0 + 10.8 k (``VSS``) and
y = 9.4 + 10.8 k (``VDD``). The abstract LEF of run R3 also shows the west ends of the M8 straps,
and the edge ends of the lower straps, as pin shapes.

You must connect the chip grid to every M9 strap of each copy, because the block's IR analysis
feeds its grid over all of them with ideal supplies. The straps end on the north and south edges,
so chip M9 straps at the same x positions can continue them.

Inside the block, M1 and M2 carry the cell rails, M5 and M6 straps at 5.4 um pitch and M7 straps at
21.6 um pitch join them to the M8 and M9 mesh, and each macro has a grid of its own over its M4
supply pins.

.. list-table::
   :header-rows: 1
   :widths: 28 22 30 8 12

   * - Figure
     - Value
     - Conditions
     - Run
     - Estimate
   * - Power of one copy
     - 167.1 mW
     - TT, functional mode, the testbench's workload activity, glitches left out
     - R11
     - yes
   * - Of which the 21 macros
     - 39.4 mW
     - Stated per macro in the specification, not modelled
     - R3
     - yes
   * - Supply current of one copy
     - about 239 mA
     - 167.1 mW at 0.70 V
     - R11
     - yes
   * - Static IR drop, ``VDD``
     - 1.76% (12.3 mV)
     - 0.70 V supply, ideal supplies on every M9 pin
     - R11
     - yes
   * - Static IR drop, ``VSS``
     - 1.45% (10.2 mV)
     - As for ``VDD``
     - R11
     - yes

The power and IR figures rest on the SRAM macros' typical-only views and their stated power, and
are therefore estimates. The block takes the whole 3% IR budget of each rail from its M9 pins inward.
The drop of the chip grid up to those pins is not included and must be budgeted by the chip.


Hand-off views
==============

``make handoff`` builds the hand-off into ``build/fcj/handoff/`` from the final database of a full run.
It copies the files below afresh and writes ``manifest.txt`` with the commit, whether the tree was
clean, the run folder and the size of each file. Use the views of one hand-off together, because
they come from one database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and use
   * - ``fcj.gds``
     - Layout of the block, with the kit's standard-cell layouts merged. The SRAM and regfile
       macros have no layout in the kit and stay empty cells, which you must replace with the
       real macros' layout.
   * - ``fcj.lef``
     - Abstract for placement and routing: the outline, the signal pins on M5, the supply pins
       on M9 and the obstruction of M1 to M9 over the whole outline
   * - ``fcj_func_ss.lib``, ``fcj_func_tt.lib``, ``fcj_func_ff.lib``
     - Timing model of the block in functional mode at SS, TT and FF, for chip timing with the
       block as one cell
   * - ``fcj_shift_ss.lib``, ``fcj_shift_tt.lib``, ``fcj_shift_ff.lib``
     - Timing model in shift mode at each corner, for timing the scan paths. It is written with
       scan_en free instead of held at 1, so that the clock gates pass scan_clk to the registers
       behind them. Every scan_in pin has a setup and a hold arc on scan_clk and every scan_out
       pin a clock-to-output arc. scan_en itself has no arc, as in the mode's SDC, which holds it.
   * - ``fcj.v``
     - Final netlist with the scan chains stitched, without fill and decap, for flat chip timing,
       equivalence and pattern generation
   * - ``fcj_func.sdc``, ``fcj_shift.sdc``
     - The constraints of each mode as written from the final database
   * - ``constraints/``
     - The source constraints (``func.sdc``, ``shift.sdc`` and ``fcj_common.sdc``). They source the
       sign-off tool's procedures for the mean clock arrival. Without that tool, read the written
       SDCs above.
   * - ``fcj_ss.spef``, ``fcj_tt.spef``, ``fcj_ff.spef``
     - Parasitics of each corner, for flat chip timing with ``fcj.v``. The kit has one set of RC
       rules, and the three files carry the same RC.
   * - ``hold_ss_func.rpt`` to ``hold_ff_shift.rpt``
     - Hold at each corner (SS, TT, FF) in each mode: the worst slack, the endpoints within 10 ps
       of a miss and the hold buffers' share of the cell area
   * - ``manifest.txt``
     - Commit, run folder and file list of the hand-off

Each Liberty model was written with the ports' driving cells removed, so your chip timing adds the
real drivers. ``make handoff`` fails when a model lacks one of these arcs, or a functional model
loses a setup, hold or clock-to-output arc on a link or stream port (``scripts/check_models.tcl``). Timing through the macros rests on their typical-only views at every corner and is
an estimate.


Open items
==========

These items stand open after run R11.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Item
     - State
     - Run
   * - Setup at SS
     - -14.5 ps on 4 of 53,902 endpoints (``wd_in[69]`` and ``wd_in[70]`` of both way-2 banks,
       from ``u_context.wdata_zero[5]``); met at TT and FF, and every port path met. Internal to
       the block: no port budget changes.
     - R11
   * - Core and fab clock tree
     - Skew 128 ps and insertion delay 449 ps at SS, against 80 and 350 ps (best 113 / 432 ps in
       run R8). Hold (+7.3 ps at FF) is met with this tree in both modes at every corner.
     - R11
   * - Keep-out and the grid
     - The M8 and M9 mesh crosses the keep-out (two ``VDD`` and two ``VSS`` straps on each
       layer), although *Thionville-FCJ specification*, section Floorplan, states that the grid
       leaves it empty.
     - R3
   * - Keep-out in the abstract
     - The abstract LEF obstructs M1 to M9 over the whole outline, the keep-out included, and
       does not show the corner as free for the monitor.
     - R3
   * - IR drop conditions
     - *Thionville-FCJ specification*, section Power grid, asks for the IR analysis at SS (0.63 V,
       18.9 mV a rail), and the analyses of run R3 and of run R11 (12.3 mV is 1.76% of 0.70 V)
       used a 0.70 V supply.
     - R3
   * - Skew between ``core_clk`` and ``fab_clk`` at the pins
     - No chip budget is set yet. Any skew there adds to the block's core-to-fab skew.
     - none
   * - Capture in scan mode
     - Neither constraint file times capture (``scan_mode`` at 1, ``scan_en`` at 0).
     - none
   * - Scan chain order
     - The chain list that the stitching writes is not part of the hand-off. The netlist carries
       the chains.
     - none
   * - Hand-off
     - ``make handoff`` ran on run R11's final database (24 files, commit d9714a3, tree clean). Its
       hold reports give a worst hold slack of +7.3 ps at FF in both modes (one endpoint under 10 ps
       in func, ``u_editor_ba.write_queue[187]`` SI, and two in shift), +28.6 ps at SS and +20.0 ps
       at TT in both modes, with 23,274 hold buffers, 8.14% of the cell area. The views carry the
       setup miss above.
     - R11
