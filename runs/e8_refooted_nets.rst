E8: why R12's final route broke the slew limit, and a final route with the untouched wires kept
===============================================================================================

Scratch work on run R12's results (commit 739b782), not part of any ``make signoff``. R12's sign-off failed on
data-pin slew alone: 9 pins over the 320 ps limit at SS, eight B pins behind place14315 (BUFx5) and
place13769/A behind wire20052 (BUFx16f), none of which the final-route ECO could mend with a faster flavour
(r12_release.rst). E8 looks for the cause on R12's databases and extractions, and tries once more to route
only the nets that the timing ECO changed.

Slews at SS
-----------

One OpenROAD session a view (cores 0 to 7, four threads each), func constraints, propagated clocks: the ECO's
closing view (``6_4_eco.odb`` with ``reports/eco/shift_end_ss.spef``) and the final route
(``6_5_route.odb`` with the final-route ECO's extraction ``reports/final_eco/final.spef``):

.. list-table::
   :header-rows: 1

   * - Pin
     - ECO's closing view (ps)
     - Final route (ps)
   * - ``_133247_/B`` (net14314, driver place14315 BUFx5)
     - 188.4
     - 476.3
   * - ``_133285_/B`` (net14314)
     - 187.6
     - 475.2
   * - ``_133221_/B`` (net14314)
     - 182.9
     - 464.6
   * - ``place13769/A`` (net20049, driver wire20052 BUFx16f)
     - 233.5
     - 409.2
   * - signal input pins over 240 ps
     - 473
     - 658
   * - signal input pins over 256 ps (the ECO's limit less its 20% margin)
     - 4
     - 189

Both nets' extracted wire, first route against final route: net14314 30.7 fF and 3.48 kOhm (sum of its
resistors) against 42.5 fF and 8.21 kOhm; net20049 29.6 fF and 4.29 kOhm against 41.5 fF and 7.00 kOhm. Over
the 11,258 nets of more than 5 fF that neither ECO session touched, the final route's capacitance is 1.005
times the first route's at the median, 1.075 at the 90th percentile, 1.20 at the 99th and 1.42 at the 99.9th.

The cause
---------

The two nets were not untouched. The func session's setup repair (443 cells resized, 101 of them to a larger
size) gave a load of each a wider master, and the legalization moved it:

::

  place14314 (load on net14314)  BUFx5_ASAP7_75t_L  at (146.826, 122.310)  ->  BUFx12f_ASAP7_75t_SL at (146.394, 122.850)
  place13769 (load on net20049)  BUFx6f_ASAP7_75t_L at ( 58.320, 216.540)  ->  BUFx12f_ASAP7_75t_SL at ( 57.888, 216.540)

The global-route cells here are 0.57 um square, so each pin left its cell, and the ECO's incremental global
route guided both nets anew. Wire by layer (um), read from the databases' wires and guides:

::

  net14314  first route wire  M2 4.3  M3 3.8  M4 66.1  M5 9.2  M6 66.2
            guides after ECO  M2 67   M3 68   M4 67    (no M5 to M7)
            final route wire  M2 42.6 M3 72.7 M4 92.1  M5 2.3  M6 2.8
  net20049  first route wire  M2 7.4  M3 81.2 M4 19.2  M5 2.4  M6 65.7
            guides after ECO  M2 34   M3 89   M4 59    M5 18   (no M6)
            final route wire  M2 27.2 M3 90.4 M4 65.1  M5 19.3 M6 2.3

The ECO gives the nets of resized and moved cells their first-route extraction back ("at the old places"), so
it timed both on the 66 um M6 trunks that the final route no longer had. The final route laid them on M2 to
M4, inside the new guides, at twice the resistance. A larger slew margin would not have caught them: 188 ps
is 59% of the limit, and 25,624 pins read over 160 ps (50%) in the ECO's view.

The fix (commits 34153de and d7f44f7): the nets on every cell that either ECO session gives a master of another width, or
moves, are timed by their placement estimate (on M2 at SS, as the nets that the repair makes), merged into a
copy of the extraction with flow/spef_merge.py, from the end of the setup repair on and in the closing view
that the shift session reads. A cell that only changes flavour keeps its width and place, and its nets their
extraction.

A final route with the untouched wires kept
-------------------------------------------

The shift session of flow/eco.tcl was run on R12's ``6_3_eco.odb`` with the removal of the untouched nets'
wires left out, then flow/route.tcl's final pass (cores 7 to 14, eight threads). The ECO had removed the wires
of every net whose pins, cells or guides changed:

::

  Nets to route: 29873; nets without a guide: 0
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 20% with 0 violations.
      Completing 30% with 1786893 violations.
      Completing 100% with 4605895 violations.
      elapsed time = 00:22:40, memory = 28790.52 (MB).
  Error2: bp.y() >= ep.y()( 305037 119457 ) ( 305037 119457 )      (574 such lines)
  Error: checkConnectivity break, net scan_clk
  (exit status 139)

This is the third such attempt (R1's layout: 14,928 nets whose kept wires left their guides; R2's, run E1:
over 3 million violations at half the first pass). The final route keeps routing every net afresh.

What was not done: neither the fix nor the kept-wire route was judged by sign-off here; the fix goes into a
full run (see the runs table).
