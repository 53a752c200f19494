E9: the clock split that moves the kept half's driver, on R15's first route
===========================================================================

E9 is ``make eco`` in a clone of commit 9a6f88a with the change to flow/eco.tcl that the next commit carries
(the split driver moves to the centre of the sinks that it keeps, and a moved cell is legalized), on a copy of
run R15's build up to the first route (6_2_route.odb, the same inputs), at 8 threads on cores 7 to 14. It ran
the func session (1,230 s) and the shift session (455 s); no final route, GDS or sign-off.

What it tests: whether moving the driver shortens the kept half's clock wire as the ECO estimates it, without
other changes to the ECO's result.

Figures
-------

The func session split the same 49 clock nets as R15's, added 14,423 cells (R15: 14,414) and touched 26,583
nets (R15: 26,567); its closing view at SS read setup -91.6 ps on 5 endpoints and hold met, as R15's did.

Clock slew at SS on the func session's closing parasitics (the extraction, with the nets that the session
made or changed on their placement estimate; a scratch STA session of 6_3_eco.odb with reports/eco/func_end_ss.spef):

::

  pin                                   R15 ECO   E9 ECO   R15 final route
  u_config.commit_q/CLK                 54.2 ps   34.0 ps  85.7 ps
  clock pins over 50 ps                 936       933      961
  worst clock pin                       59.8 ps   60.1 ps  90.7 ps (u_config.u_header_gate.u_cell_1/CLK)

The estimate reads clock slew well below the final route's extraction (54.2 against 85.7 ps on the same pin of
R15), so E9 shows the direction of the change, not the value that sign-off will read. The final route of
E9's netlist has not run.
