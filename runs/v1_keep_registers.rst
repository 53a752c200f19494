V1: registers kept apart in synthesis, and sign-off's rtl check
===============================================================

Scratch run in a clone at commit 5ac16bf with one change to flow/synth.tcl: after ``proc`` and ``flatten``,
every register cell gets the keep attribute, so that no later optimization merges two registers that load the
same value. ``make build/fcj/4_2_scan.odb`` (synthesis, floorplan, grid, global placement, scan stitching) on
cores 8 to 14, then ``signoff run --only rtl`` and ``--only structure,size`` with the configuration's ``odb``
pointed at the stitched database, since no routed database of this netlist exists.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3's synthesis (commit 5ac16bf)
     - V1
   * - Cells, area at synthesis
     - 102,174, 15,047.7 um2
     - 102,712, 15,121.5 um2
   * - Registers (DFFHQNx1)
     - 24,750
     - 24,924
   * - rtl check
     - R2: 2,911 of 26,326 registers and 8 regfile read enables unpaired
     - every item passes; the only failure is the pending row fcj:rtl, under which nothing fails; 69 of
       79,369 compare points rest on 20,000 random cycles (a note)
   * - structure, size
     - pass
     - pass

Merged, an RTL register kept only the other register's name (``way_stamp_q`` became ``way_q``'s stamp bits,
``wait_info`` became ``ctx_req``, ``a_present`` became ``a_pair[75:74]``), and the rtl check, which pairs the
final netlist's registers with the RTL's, found no partner for it or for the registers that it feeds. The
change is in flow/synth.tcl from the commit that adds this record; run R3 was synthesized before it, so its
rtl check still fails, and a full run of the new netlist has yet to confirm V1 on a routed layout.
