E4: the ECO's parasitics, net by net
====================================

Scratch sessions on run R6's databases (``6_2_route.odb``, its first route, and ``6_4_eco.odb`` and
``6_final.odb``), on cores 0 to 6 at three to seven threads, while run R7 ran on cores 7 to 14. Each figure
below names the session that made it. Nothing here is a routed result: the final route of these ECO variants
was not run in scratch (two detailed routes at once do not fit the machine's memory), so run R7 is the first
routed result of the commits below, and only of those that it carries.

R6's two misses, read again
---------------------------

Setup. The ECO's setup repair by size and flavour alone, run on R6's first route with the extraction alone
(no placement estimate in the session), took setup from -122.8 to +25.7 ps at SS (395 cells resized: 99
larger, 296 to a faster flavour; 9 endpoints stayed under the 40 ps margin, worst
``u_context.victim_busy[1]``). Reading the extraction again after the repair gave the same +25.7 ps, in four
rounds, with and without a placement estimate under the extraction. A resize keeps every net's pins, and the
nets keep their extracted wire. R6's ECO had run the same repair after the clock split and the electrical
repair, and stopped after 139 resizes at +40.0 ps on its estimate; sign-off then gave -105.4 ps.

Hold. R6's worst hold miss at FF, ``u_context.s2_way_entry[74]`` SI (-8.8 ps at sign-off), read +19.4 ps in
a session on R6's ECO database with the first route's extraction over a placement estimate. The launch side
agrees within 3 ps; the capture clock does not:

::

  capture clock at u_context.s2_way_entry[74]/CLK, FF          ECO's parasitics    sign-off's
  clkbuf_6_23__f_clk_core_regs_split/Y   load                  9.0 fF              22.3 fF
                                         stage delay           13.3 ps             26.9 ps
  clkbuf_leaf_119_clk_core_regs/Y        stage delay           13.9 ps             27.8 ps
  arrival                                                      288.3 ps            313.3 ps

The split net's 9.0 fF are its four pins alone. OpenSTA's ``read_spef`` drops every parasitic that it does
not read: a session that estimates every net and then reads the extraction (commit e6df85f) keeps an
estimate only for nets that a repair makes later, so the clock nets that the ECO's own split makes, before
its repairs, have no wire. The same session with the split net's placement estimate merged into the
extraction gives 16.7 fF of wire and an arrival of 327.5 ps with the tree stage's M5 clock wire, 348.8 ps
with the platform's default clock wire (51 ohm/um).

Electrical. R6's five pins over 320 ps are the loads of ``wire30108`` (BUFx16f_ASAP7_75t_R at x = 97.5 um),
an electrical-repair buffer whose six loads lie at x = 106 to 209 um; sign-off's extraction gives its net
38.1 fF of wire. Over 293 signal nets of R6's first route with 2 to 8 pins and a bounding box over 40 um
(every twentieth such net), the extracted wire capacitance was 1.10 times the placement estimate at the
median, 1.31 at the 75th percentile, 1.56 at the 90th and 2.19 at the 99th.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 36a6774, c026be0
     - setup repair by size and flavour first, on the extraction alone; the split clock nets and the nets on
       each split driver's pins timed by their placement estimate, merged into a copy of the extraction by
       flow/spef_merge.py (with tests/spef_merge/run.sh: one merge against its expected output and three bad
       inputs that must fail); at the end of the func session, every net that it made or gave other pins is
       merged the same way, for the shift session and for a closing slack report; nets that the repairs make
       are estimated with M2's wire, clock nets with M5's; hold margin 15 -> 20 ps. c026be0 makes the
       helper's docstring raw: Python's escape warning on stderr stopped the ECO's ``exec`` in the first test
   * - e1f66d6
     - setup sizing again after the electrical repair; hold endpoints that ``repair_timing -hold`` leaves
       (RSZ-0064) get a buffer in front of the pin, one at a time, until the margin is met
   * - 4f28b1f
     - each such buffer placed on its load pin, and only where the pin's setup slack keeps 40 ps for it
   * - 7bc777f
     - for a macro's pin, the buffer placed on the net's driver instead; the closing report of both sessions
       merges the session's made and changed nets into the session's parasitics (the shift session's closing
       report had read its own new nets bare)

Each was run as the ECO's func session on R6's first route (7 threads on cores 0 to 6):

.. list-table::
   :header-rows: 1

   * - ECO session on R6's first route
     - After setup sizing
     - After the ECO, its estimate (SS setup / FF hold)
     - Closing report: extraction, made and changed nets estimated
   * - 36a6774 (c026be0's helper)
     - +25.7 ps, 395 resized
     - -6.5 ps on 3 / -15.7 ps on 12 (RSZ-0064)
     - -6.4 ps / -15.7 ps
   * - e1f66d6
     - +25.7 ps; +30.1 ps after 6 more resizes following the electrical repair
     - met / met (866 buffers in front of hold endpoints)
     - -11.4 ps on 1 (a table macro's wd_in[4] behind a mend buffer with 9.0 fF of wire) / met
   * - 4f28b1f
     - the same
     - the same (the buffer, asked for on the pin, was legalized to the same place)
     - -11.4 ps on 1 / met
   * - 7bc777f
     - the same
     - met / met (866 buffers in front of hold endpoints)
     - met / met

Under 36a6774 the setup misses after the ECO were clock-gate enable paths in the BA editor
(``u_editor_ba.u_line_gate.u_cell_22`` ENA, from ``u_core_reset.stage2`` through a 28-load net), where the
electrical repair's buffers added 110 ps; the hold misses were 12 SI pins with one hold buffer each, which the
repair left with RSZ-0064. A second ``repair_timing -hold`` on that state reached +7.0 ps and then inserted and
removed buffers for over 370 iterations on ``u_jam_ba.frame_data_q[4]`` SI, with a setup margin of 20 ps and
of 0 alike, and was stopped.

The mend buffer on ``u_editor_ab.u_hold_odd.u_macro/wd_in[4]`` was legalized from the pin (293.04, 50.27 um),
on the macro's pin edge, to (293.06, 28.62 um), below the macro, whether its place was left to
``insert_buffer`` or given as the pin's; its net then reached 9.0 fF and the path -11.4 ps. On the net's
driver (``place13265``, 250.9 um, 49.9 um) the closing report meets setup.

The shift session of 4f28b1f on the func session's result: hold -27.9 ps at FF on 27 endpoints before, 36
hold buffers, met on its estimate. Its closing report read -59.0 ps at FF, with the session's own new nets
bare and its re-buffered nets' old sections; commit 7bc777f merges them as the func session does.
