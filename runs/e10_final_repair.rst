E10: the final repair session on run R21's first route
=======================================================

A scratch run of flow/final_repair.tcl (commit d9e61ea), not part of any ``make signoff``, on run R21's
first route (``6_2_route.odb``, which no session has extracted and then written) with R21's timing ECO's
extraction of it (``reports/eco/routed.spef``) in place of the choose session's, cores 0 to 6, eight
threads, started at 23:03 while R21's ECO ran on cores 7 to 14. Knobs set for the scratch run, since that
route is before the timing ECO: FINAL_REPAIR_SLEW_MARGIN=0 (pins over 320 ps), FINAL_REPAIR_SETUP_MARGIN_PS=-40,
FINAL_REPAIR_HOLD_MARGIN_PS=-30; the leftovers file held one line that made the session run.

Its purpose: every earlier attempt to route a changed netlist with the other wires kept failed (run R1's
layout, R2's in run E1, run E2 with 103 cells: 1,975,718 violations at 30% of the first pass, run E8 with
29,873 nets: 4,605,895 violations and a crash). Each of them started from a database that a session had
written after extract_parasitics in the same session (the timing ECO's sessions extract the first route and
write 6_3 and 6_4; E2 extracted before its repair), and sign-off's help states that extract_parasitics drops
the router's patches; the final-route ECO's own header records thousands of corner-spacing faults on such a
database (run R9). The repair session reads a database that no extraction has touched and takes its
parasitics from a SPEF file.

The session's report (build reports/final_eco/repair.txt of the scratch folder):

::

  before: setup ss -90.4 ps, hold ss 1.4 ps, setup ff 263.0 ps, hold ff -37.3 ps; 222 signal pins above 320.0 ps
  after the slew repair: setup ss -89.0 ps, ...; 1 signal pins above 320.0 ps
  after the setup repair: setup ss -39.8 ps, hold ss 1.4 ps, setup ff 325.7 ps, hold ff -37.3 ps
  after the hold repair: setup ss -39.8 ps, hold ss 3.8 ps, setup ff 325.7 ps, hold ff -29.9 ps
  137 cells added, 36 resized, 393 nets to route again

The detailed router then routed the 393 nets with every other wire kept:

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.       elapsed 00:02:18, 19.1 GB
      Completing 30% with 1317 violations.    elapsed 00:07:00, 28.6 GB
      Completing 50% with 2234 violations.    elapsed 00:12:03, 28.3 GB
      Completing 70% with 2263 violations.

      Completing 100% with 0 violations.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 06:07:41, elapsed time = 00:55:58, peak = 30642.09 (MB)
  detailed route violations: 0

against E2's 1,975,718 at 30%. The 0th optimization iteration ended with 0 violations; the session filled,
wrote 6_final.odb and .def and ended with exit status 0 after 1 h 18 min (4,703 s). So the router takes a
kept-wire database of this kind: 393 nets routed among the kept wires with no violation, in one pass over
the whole die. Not read: the repaired slews and slacks on an extraction of the result, and sign-off's routing
and DRC checks on it. The one pin that the slew repair left over 320 ps was not traced.

Not run: the choose and apply sessions on this database; a final route; sign-off.
