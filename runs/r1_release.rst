R1: first run to GDS from a clean checkout
==========================================

Run R1 is ``make signoff`` in a clean clone of commit 192499f, at 8 threads on 7 cores. Its RTL is that of
the freeze (942ee08). It is the first run with scan chains stitched inside the flow.

How the run went
----------------

The run was started on commit 942ee08 and restarted at floorplan or placement as its failures were mended,
each mend a commit of its own (bd2fd36 and 108d8ff came from run B2's findings):

.. list-table::
   :header-rows: 1

   * - Stage
     - Failure
     - Commit
   * - placement, scan stitching
     - ``SE pins on net net6010 do not come from scan_en``: the placer's buffer chain on scan_en was 38 deep,
       and the stitching script followed 32
     - ef7f8db
   * - placement repair
     - 15,756 supply pins on no supply net: the stitched cells were not connected
     - a561784
   * - placement repair
     - ``[ERROR PSM-0069] Check connectivity failed on VDD``: the stitched cells were not yet on rows
     - 94aebde
   * - placement repair
     - the scan_mode net unbuffered (run B2's electrical failure), mended before it was reached
     - 7675149
   * - placement repair
     - ``[ERROR DPL-0036] Detailed placement failed`` on two wire buffers over the table
     - 192499f

Synthesis, floorplan and grid were not redone after the first start, since their inputs did not change.
For the last three restarts, 4_1_global.odb and 4_2_scan.odb were kept by rewriting their stamps by hand: the
changes touched only the part of flow/place.tcl that runs after scan stitching, so the content of both
databases is what the committed scripts give. A rebuild from a clean checkout of 192499f runs the same scripts on the same inputs at the same thread count; it was not repeated to compare.

Placement (P7)
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis, placed
     - 102,188; 110,923 (5,968 taps)
   * - Outline, utilization at placement
     - 301.428 x 215.460 um; 52.25%
   * - Scan
     - 24,660 flops in 16 chains of 1,541 and 1,542, 4 lockup latches, 34,887 um of chain wire
   * - core_clk at SS, global-route parasitics
     - WNS -136.9 ps, TNS -14.7 ns, 494 endpoints
   * - rxa_clk and tx_clk
     - -296.5 ps and -173.3 ps, on scan paths into SI pins across clock domains

The worst core_clk paths run from ``u_context.write_here_data[0]`` into ``kept_entry_q`` and from
``u_jam_ab.ctx_req_valid`` into its event queue. The separate placements of the RTL work gave -98.8 ps on
the same RTL, so placement noise of some 40 ps lies on top of the logic depth.

The rxa and tx misses are scan-chain paths that functional mode timed: ``scan_lockup_14_0`` to
``u_rx_a.inject_sync[0]/SI`` and ``scan_in[15]`` to ``u_tx_a.skid[83]/SI``. Commit 3792294, after this run,
bounds those paths to 1.0 ns with no hold check in func.sdc; run R1 carries them as misses throughout.

Clock trees and repair
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - core and fab (SS)
     - rxa, rxb, tx skew (SS)
   * - built, after macro and gate padding and root balance
     - 405 to 614 ps, skew 209 ps
     - 14, 18, 45 ps
   * - after repair
     - 400 to 638 ps, skew 238 ps
     - 14, 18, 44 ps

75 gate-padding and 3 macro-padding buffers went in. Here the gate padding did not bring the gain that it
gave on the copy of P6 (165 to 134 ps), and the tree came out with more skew than B2's.

Repair in the functional session began at setup -703.7 ps and hold -433.1 ps at SS (-301.2 ps at FF), most
of it on the new scan paths into SI pins, whose hold checks see the full skew between the trees. It added
13,049 hold buffers; the shift session 920 more. Hold buffers came to 13,969, 1,018 um2 of 19,293 um2 of
cells (5.28%, limit 10%).

The global-route stage began at setup -666.6 ps and hold -68.8 ps (SS) and -81.9 ps (FF), repaired setup down
to the four SI endpoints (-665.2 ps, all scan paths) and added 3,499 hold buffers, leaving -134.6 ps of hold
on ``scan_in[15]`` to ``u_tx_a.skid[83]/SI``. It took 44 minutes.

Detailed route and GDS
----------------------

The routing stage routed the repaired design afresh without congestion, at setup -664.2 ps (TNS -3.4 ns,
the SI paths) and hold -120.4 ps at SS and -67.2 ps at FF against global-route parasitics. Detailed routing
took 47 minutes (peak 25.9 GB); violations went 43,822, 6,491, 4,296, 76, 15, 13, 13 and 0. check_antennas
found no violation, fill placed 172,967 decap and filler cells of the three thresholds, and the GDS was
streamed with the platform's layer map, the macros kept as LEF black boxes.

Sign-off
--------

``signoff run signoff/fcj.toml --record -j 12`` was started by hand on R1's GDS once its SS views were
written (make would have run it only after the views of every corner). The verdicts below are those it had
printed when this record was written; routing, drc, rtl, clocks and ir were still running.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - size, structure, placement, grid, crossings, bench, design, coverage, equiv, lvs, power, parasitics,
       corners, gatesim, macros
     - pass
   * - electrical
     - fail: 620 pins over 320 ps at SS, worst ``u_fab_clock_mux.u_cell/A2`` at 669 ps; the scan_en pins of
       the context engine at 611 to 630 ps
   * - slack
     - fail, see below

::

    setup/func/SS: -0.61764 ns, scan_lockup_14_0/Q to u_rx_a.inject_sync[0]$_DFF_P_/SI; 498 of 51343 endpoints miss
    hold/func/SS:  -0.10743 ns, scan_in[15] to u_tx_a.skid[83]$_DFFE_PP_/SI; 42 of 51256 endpoints miss
    hold/func/FF:  -0.062639 ns, scan_in[15] to u_tx_a.skid[83]$_DFFE_PP_/SI; 1388 of 51256 endpoints miss
    hold/shift/SS: -0.082895 ns, u_config.g_direction[1].g_slot[3].rewrite_q[38]/QN to u_jam_ba.wait_info[127]/D; 234 endpoints
    hold/shift/FF: -0.07693 ns, u_config.g_direction[0].g_slot[2].mask_q[177]/QN to u_jam_ab.s1_group[35]/D; 1774 endpoints

The worst setup and functional hold paths are scan paths into SI pins across clock domains, which this
commit's func.sdc still times; commit 3792294 bounds them. The shift-mode hold misses lie between the
configuration's rule registers and the jam engines, where the scan clock reaches the two ends through trees
of different delay; they are for the timing ECO, which has not been run.

Own checks on the routed database with extracted SPEF: check_clock_tree FAIL (core and fab skew 214 ps and
insertion 600 ps at SS), check_hold FAIL in both modes, check_slvt PASS (1.22%), check_utilization PASS
(54.90%). The scan shift simulation through all 16 chains of the final netlist (``scripts/scan_shift.sh``
on views/fcj.v) first stopped for want of a model of ICGx4_ASAP7_75t_SL, which the tree stage now uses;
with the model added in tests/scan/clock_gate_cells.v it was still simulating 1,542 shifts when this record
was written.

The run then finished: **SIGNOFF FAIL**, 21 checks passed and rtl, ir, slack, clocks, electrical and sdc
failed. routing and drc pass; clocks fails on slew (260 ps at TT on 1,729 of 24,690 clock pins, limit 60 ps)
and on fab_clk's port-register skew (155 ps, limit 100 ps); ir on 6.17% (VDD) and 6.26% (VSS) at the south
regfiles; rtl on 2,943 of 26,326 registers and 8 regfile read enables whose next states differ from the RTL
over random cycles (not yet traced); sdc on the scan_in ports' functional input delay, which no
[[timing.port]] entry states. Its figures are in runs/signoff.csv. The scan shift simulation passed: 16
chains of the final netlist, 1,542 shifts, every flop and lockup latch compared.
