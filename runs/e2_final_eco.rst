E2: a timing ECO on the final route, routed incrementally
=========================================================

Scratch run on run R3's final database (commit 5ac16bf's netlist), with a copy of flow/eco.tcl changed to read
6_final.odb, remove the fill, extract, repair and legalize as the ECO stage does (func mode, setup margin 10 ps,
hold margin 5 ps, 10% slew and load margins), destroy the wires of the touched nets only, and call
``detailed_route`` on the database with every other wire kept. Three threads on cores 4 to 6.

::

  corner  setup_wns  failing   hold_wns  failing        (before, R3's extraction)
  ss          -66.3       25        0.0        0
  ff            0.0        0       -9.4        1
  ECO: 103 cells added, 232 nets touched, 0 of them for new guides alone
  corner  setup_wns  failing   hold_wns  failing        (the ECO's estimate)
  ss            0.0        0        0.0        0
  ff            0.0        0        0.0        0
      Completing 20% with 0 violations.
      Completing 30% with 1975718 violations.

The router reported almost two million violations at 30% of its first pass, as it had on R1's and R2's layouts
with a larger ECO, and the run was stopped. A repair of 103 cells cannot be routed this way, so the last
violations are left to the ECO stage before the final route, which lays every wire again inside the kept
guides. A second ECO round on the final route would cost another full detailed route (about 55 minutes).
