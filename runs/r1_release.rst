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
