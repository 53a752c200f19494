M1: shift-mode Liberty models with scan_en held and free
========================================================

Scratch run of the views' model step, not part of any ``make signoff``. No routed database existed, so the
models were written from ``4_place.odb`` of ``make place`` at commit e7f450e (placed, chains stitched, no
clock trees). Each corner and mode had its own OpenROAD session on one core with two threads, with
VIEW_DB, VIEW_DIR and VIEW_SPEF pointed at the scratch folder. VIEW_SPEF named a file with one empty net, so
the models carry no wire parasitics. flow/views.tcl of commit e7f450e wrote one set, and the same script with
scan_en freed for the shift model (commit d0ae341) wrote the other. scripts/check_models.tcl then read both.

Cause
-----

shift.sdc holds scan_en at 1 by case analysis, and the views step wrote the shift models that way. OpenSTA
passes no clock edge through an ICG whose SE pin is held at 1, so every register behind a clock gate is
unclocked, and a chain that starts or ends on one has a scan_in or scan_out pin without an arc. The same
happens in a four-cell netlist (ICGx1, SDFHx1, AND2x2 and INVx1 at TT, in OpenSTA). With scan_en held only the
gate's enable input has arcs. With it free the flop's data and scan inputs get setup and hold arcs and both
outputs a clock-to-output arc.

The views step now frees scan_en while the shift model is written, as the tree stage, the ECO and the own
hold checks already do, and holds it again before the mode's SDC is written.

Results
-------

The same figures came out at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - scan_en held (e7f450e)
     - scan_en free (d0ae341)
   * - scan_in pins with setup and hold arcs on scan_clk
     - 8 of 16 (none on chains 0, 1, 2, 3, 5, 7, 9 and 13)
     - 16 of 16
   * - scan_out pins with a clock-to-output arc on scan_clk
     - 11 of 16 (none on chains 0, 1, 4, 6 and 12)
     - 16 of 16
   * - Arcs in the shift model
     - 692 on 457 pins
     - 713 on 470 pins, none of the 692 lost
   * - check_models
     - FAIL (6 findings)
     - PASS (6 models)

The functional models are the same byte for byte. Both SDCs hold the same lines, and only the order of the
macro derates differs, as it does between any two sessions. The check's own output on the held models:

.. code-block:: text

   check_models: shift ss scan_in: 8 of 16 pins with setup and hold arcs on scan_clk
   check_models: shift ss scan_out: 11 of 16 pins with clock-to-output arcs on scan_clk
   check_models: FAIL (6 findings in build/scratch/placed_e7f450e)

This placement's stitch has 1,596 or 1,597 flops a chain and puts the fabric domain on chains 0 to 3 alone,
unlike the first stitched placement of the specification's chain table. The chains without arcs therefore
include core chains (4 to 7, 9, 12 and 13), whose ends lie on the gated delay lines and header capture
registers (chain 5 starts on ``u_editor_ba.g_line[13].stage_next[35]``).

Not checked
-----------

No routed database with extracted parasitics was at hand, so neither ``make handoff`` nor ``make own-checks``
has run the check end to end. Which chains lack arcs with scan_en held depends on the stitch, so the list
above is the placed database's alone.
