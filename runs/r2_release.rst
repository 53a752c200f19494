R2: the grid, leaf clusters, scan-net repair and the timing ECO
===============================================================

Run R2 is ``make signoff`` in a clone of the repository at 8 threads on cores 7 to 14, started at commit
5cff95d and carried to commit 5d39819 by pulling each later commit into the clone before the first stage
that reads what it changed, in three make calls (``make place``, ``make route``, ``make signoff``). No stage
was restarted and no stamp was edited by hand: every stage ran once, on the committed scripts of the commit
that the clone held when the stage began, and each later commit changed only scripts of stages that had not
yet begun (the table below). After the records were committed, ``make views`` at commit 2cb1229 in the same
clone ran no stage: every stage's inputs are those of the committed files. The RTL is that of the freeze
(942ee08).

Two hand steps remain. The own checks ``scripts/xcheck.sh`` and ``scripts/scan_shift.sh`` were run by hand,
with the commands of ``make own-checks``, because that rule stopped after the first failing own check
(check_utilization); commit 7a2a55a makes it run every check. The layout picture was written with
scripts/layout_image.tcl (``make image``).

It answers run R1's sign-off failures, each with the change that R1's reports called for:

.. list-table::
   :header-rows: 1

   * - R1 failure
     - Diagnosis on R1's layout
     - Change, commit
   * - ir: 6.17% / 6.26%
     - the regfiles' current ran along M6 to M7 straps 21.6 um apart and then up to 4 mA along 12 um of M8
       to the next M9 strap; OpenROAD's analysis on R1's layout with sign-off's own script reproduced 6.17%
     - M8 and M9 at a 10.8 um pitch and a regfile macro grid of M6 and M7 straps joined to M8: the same
       analysis on R1's layout gave 1.62% (5cff95d)
   * - electrical: scan_en and clock-mux select slew up to 669 ps
     - both modes hold scan_en and scan_mode by case analysis, so no repair after placement touched their
       nets
     - the global-route stage and the ECO free them for electrical repair (5cff95d, 2819790)
   * - clocks: slew 260 ps at TT on 1,733 pins
     - every pin over 60 ps sat on a BUFx16f leaf net of 50 sinks within 100 um
     - leaf clusters of at most 25 sinks within 50 um (77d4239)
   * - sdc: scan_in functional budget
     - func.sdc gave scan_in an input delay of 0 at the clock port, and no [[timing.port]] stated it
     - the scan ports are timed from the mean clock arrival with a stated budget of 0 (77d4239)
   * - slack: hold in both modes, setup on SI paths
     - no repair ran on the routed layout; in shift mode OpenSTA passes no edge through an ICG whose SE pin is
       held at 1, so the flow never timed the gated registers that sign-off failed (-82.9 ps reproduced
       with scan_en freed)
     - the timing ECO on the routed database's extraction (2819790, 8e87b71), with scan_en freed in shift
       mode (402e748)

Incremental detailed routing after the ECO was tried on R1's routed database and stopped: after
``global_route -start_incremental`` and ``-end_incremental`` around the repair, ``detailed_route`` reported
14,928 nets whose existing wires left their new guides (``checkConnectivity break``, ``pin not visited``)
and ended after its first pass at 33 GB. The ECO therefore repairs on the first route's extraction and hands
its netlist to a second routing pass, which routes every net afresh.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Commit held by the clone
     - Result
   * - synthesis, floorplan, grid
     - 1 + 0.3 + 1.3 min
     - 5cff95d
     - 102,188 cells; PDN-0110 warnings as in R1 (M4 to M5 vias beside the hold macros), both nets connected
   * - placement P8 (global, scan stitching, repair, report)
     - 6 + 0.4 + 3.7 + 1.9 min
     - 77d4239
     - 110,926 cells (5,968 taps), utilization 52.25%; core_clk WNS -107.6 ps, TNS -10.8 ns, 440 endpoints;
       tx_clk -20.2 ps on 46 skid registers; the worst path runs from ``u_jam_ab.ctx_req_valid`` into its
       event queue, as in P7
   * - clock trees and repair at SS and FF
     - 6.7 + 7.1 + 3.4 min
     - 2819790
     - core and fab 350 to 575 ps at SS (skew 225 ps), rxa 12, rxb 9, tx 28 ps of skew; 87 gate-padding,
       5 macro-padding and 2 balance buffers; 16,252 hold buffers (6.03% of cell area) after both modes
   * - global route with repair
     - 44 min
     - 2819790, then 8e87b71 and 402e748
     - no overflow; 155 slew repairs (scan_en and scan_mode freed) with 262 buffers; setup -241.6 ps (TNS
       -58.4 ns) repaired to -86.0 ps on one endpoint (``u_context.ba_key_eq_q[0]``); hold at FF -70.4 ps
       repaired to -29.8 ps
   * - first detailed route
     - 51 min
     - 402e748, then 5d39819
     - fresh global route without congestion (setup -126.9 ps, hold -23.6 ps at FF against its
       parasitics); detailed route 44,351 violations down to 0 in 8 passes, peak 26 GB; no antenna
       violation
   * - ECO, func, on the first route's extraction
     - 6.9 min
     - 5d39819
     - before: setup -166.5 ps at SS on 387 endpoints, hold -7.3 ps at SS and -60.7 ps at FF (609);
       131 slew repairs (102 buffers), setup to -113.3 ps on 3 endpoints (``u_context.ba_key_eq_q[0]``, not
       repairable), hold closed with 3,666 buffers at a 10 ps margin; 3,771 cells added
   * - ECO, shift (scan_en freed)
     - 2.7 min
     - 5d39819
     - before: hold -59.4 ps at SS (14 endpoints) and -32.4 ps at FF (47); closed with 460 buffers
   * - second detailed route, fill
     - 54 min
     - 5d39819
     - fresh global route without congestion (setup -90.6 ps, hold -15.3 ps at FF against its parasitics);
       43,223 violations down to 0 in 8 passes; 171,510 fill and decap cells

Sign-off
--------

``signoff run signoff/fcj.toml --record -j 8``, started by ``make signoff``, took about 42 minutes beside the own
checks:

::

    SIGNOFF FAIL fcj (not signed off): 21 passed; failed: ir, sdc; open: rtl, slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ir and sdc failed only with ``nothing fails under the pending row ...: remove the row``: both checks pass, and
their rows are removed. ``signoff run signoff/fcj.toml -j 6`` on the same layout at commit fb31718, with those
rows removed and without ``--record``, gave:

::

    SIGNOFF OPEN fcj (not signed off): 24 passed; open: rtl, slack, clocks, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the same figures. The open checks:

::

    setup/func/SS: -0.11072 ns, u_context.way_q[3][127]$_DFF_P_/QN to u_context.summary_stamp[0][39]$_DFFE_PP_/D;
                   624 of 51343 endpoints miss, by 17.55 ns in all
    hold/func/FF:  -0.027932 ns, cfg_rsp_data[112]$_SDFFCE_PN0P_/QN to u_config.header_q[54]$_DFF_P_/SI;
                   188 of 51236 endpoints miss
    hold/shift/SS: -0.003803 ns, u_config.beat_data_q[0]$_DFFE_PP_/QN to u_config.g_direction[1].g_slot[3].mask_q[182]$_DFF_P_/SI
    clocks slew/func/TT: 162.33 ps (at most 60), u_config.header_q[47]$_DFF_P_/CLK; 115 of 24690 pins over
    electrical slew/func/SS: 289 pins over; worst scan_clk_balance_2235409/A 0.6397 ns (at most 0.32)
    rtl registers: 2911 of 26326 registers' next states differ from the RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R1
   * - setup WNS at SS / TT / FF
     - -110.7 / +82.5 / +184.8 ps
     - -617.6 ps at SS (scan SI path)
   * - setup WNS at SS by clock
     - core -110.7, fab -65.6, tx -26.4 ps; rxa and rxb met
     - --
   * - hold WNS at SS / TT / FF, both modes
     - -3.8 / -16.4 / -27.9 ps
     - func -107.4 / -74.9 / -62.6, shift -82.9 / -71.7 / -76.9 ps
   * - static IR drop
     - 1.63% (11.4 mV)
     - 6.17%
   * - clock slew at TT
     - 162 ps, 115 pins over 60 ps
     - 260 ps, 1,729 pins
   * - port-register skew
     - 71 ps (passes)
     - 155 ps
   * - pins over the 320 ps slew limit at SS
     - 289
     - 620
   * - power
     - 165.6 mW (macros 117.1 mW)
     - --
   * - cells placed, routed
     - 137,872; cell area 20,318 um2
     - 130,123
   * - utilization (own check / sign-off)
     - 56.01% / 55.52%
     - 54.90%
   * - hold buffers
     - 24,489, 8.71% of cell area
     - 17,463, 6.44%

What the figures say
--------------------

The grid change closed the drop: 1.63% against 1.62% predicted on R1's layout. The smaller leaf clusters cut
the pins over the clock-slew limit from 1,729 to 115. Freeing scan_en and scan_mode for repair cut the slew
misses from 620 to 289; the rest are the scan clock's balance buffers, which stand on a net that is parked in
func and a clock in shift, the fab tree's upper nets, and nets of the context engine.

The ECO closed hold and all but three setup endpoints on the first route's extraction. The second route lays
every wire anew and moved slack both ways: sign-off finds 188 hold misses at FF, the worst -27.9 ps, and 624
setup misses at SS. The ECO's hold buffers were placed with setup measured on stale parasitics for the nets
that its own edits created; at global route of the second pass, setup TNS was -10.0 ns against -1.4 ns in
the first pass. An incremental route of the ECO's nets alone would keep the first route's parasitics; it
stopped on R1's layout (above), and finding why is the next step for closure. Setup on core_clk is limited by
wires: the worst paths leave the context engine's way and stage-2 registers through chains of wire buffers
of about 100 ps each toward the summary stamps and the key compare.
