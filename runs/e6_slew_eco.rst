E6: a slew ECO on the final route, tried on R8's final database
===============================================================

Scratch sessions on run R8's final database (commit 2522c7d) with flow/final_eco.tcl of commit 56828ff, on
cores 0 to 6, beside nothing else. Nothing here is a sign-off of the design; run R9 takes the stage into a
full run.

Cause of R8's one slew miss
---------------------------

Sign-off on R8 failed electrical on one pin at SS in both modes: ``_117239_/B`` (OA21x2), 322.2 ps against
the cell libraries' max_transition of 320 ps. Its driver ``_117238_``, an AO21x1 of L flavour at (175.3,
130.7) um, drives one load at (147.3, 119.9) um over a net of 23.4 fF. The timing ECO's electrical repair ran
on the first route's extraction with a 20% margin, where the net had 19.5 fF; the final route, which lays
every wire anew inside the kept guides, laid it 20% heavier. An OpenSTA session on R8's final database with
the views' SS SPEF gives the same 322.2 ps.

How near the limit the rest of R8's pins lie (same session, signal input pins at SS):

::

  above 272 ps (85%): 30 pins    above 288 ps (90%): 6 pins
  above 304 ps (95%):  2 pins    above 320 ps:       1 pin

The 6 pins above 90% sit behind 4 drivers, all of L flavour: two AO21x1 and two repair buffers (BUFx5,
BUFx3). The 24 pins between 85% and 90% are mostly the SE inputs of u_config's slot clock gates behind two
BUFx16f of R flavour (272 to 279 ps).

The stage
---------

flow/final_eco.tcl runs after the final route (6_5_route.odb) and writes 6_final.odb and the DEF for the
GDS. It extracts the final route with the kit's rules file as the views do, finds every signal input pin
above 90% of the limit at SS, and gives its driver the next faster flavour of the same cell (R to L, L to
SL). The flavours share the footprint and the pin shapes, so no wire changes and nothing is routed again.
A swap that would take the hold slack through the driver under 20 ps at FF, and lower than before, is
undone. A pin driven by a port, a macro or an SL cell is listed in the stage's report as not swapped.

On R8's final database (stage report, build/fcj/reports/final_eco/slew_swaps.txt in the scratch folder):

::

  Slew ECO on the final route: signal pins above 288.0 ps at SS (90% of 320 ps)
  round 1: 6 pins
    _117239_/B 322.2 -> 283.9 ps: _117238_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL (hold through it 158.0 -> 148.8 ps at FF)
    place14497/A 317.8 -> 276.9 ps: _117663_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL (hold through it 222.2 -> 213.8 ps at FF)
    _162999_/A2 293.5 -> 283.6 ps: place14146 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL (hold through it 219.3 -> 216.4 ps at FF)
    place17306/A 293.1 -> 277.7 ps: place17307 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL (hold through it 151.2 -> 148.1 ps at FF)
  round 2: 0 pins
  after the swaps: 0 pins above the share
  drivers swapped: 4

The stage took 5 to 6 minutes (extraction most of it). The session reads the functional mode only: the shift
mode times the same data paths on the same clock tree below the clock muxes, and the swaps' hold effect (3 to
9 ps at FF, on paths with 148 ps or more) is far from either mode's worst hold slack.

Sign-off on the swapped database
--------------------------------

``signoff run --only electrical,slack`` on a scratch clone of 56828ff whose build folder held R8's synthesized
netlist, the stage's 6_final.odb and a GDS streamed from its DEF by flow/stream_gds.py (cores 0 to 6, 15
minutes):

::

  FAIL  electrical   13 of 14 items passed, 902 s
          fail pending/*: nothing fails under the pending row fcj:electrical: remove the row
  PASS  slack        36 of 36 items passed, 904 s
  figures: period_ns=1 setup_slack_ns=0.007087 hold_slack_ns=0.009454

Every slew, capacitance and port item passes; setup and hold slack are R8's to the picosecond. The row
fcj:electrical is removed from signoff/pending. The other checks were not run on this database.

Later: the database that this stage wrote is broken
---------------------------------------------------

Routing, DRC and LVS were not run on E6's database. In run R9 they were, and the database that this stage
wrote failed all three: its session had run extract_parasitics before write_db, and a database written after
the extraction carries wires that the extractor has reordered (run R9 gives the test). From commit 4938a0f
the stage runs in two sessions: one extracts and chooses the swaps, the other reads the routed database
afresh, makes them and writes 6_final.odb and the DEF. The swaps and the slew figures above are unchanged by
this; E6's electrical and slack results stand for the timing, not for the layout that was written.
