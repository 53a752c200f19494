R13c: run R12's first route through the ECO of commit d7f44f7 and sign-off
=========================================================================

Not a clean run and not a release candidate. R13c is ``make signoff`` in a clean clone of commit d7f44f7
whose build folder was a copy of run R12's (commit 739b782). Every stage up to the first detailed route has
the same inputs in both commits, so make took R12's results for them, as its input stamps decide, and ran the
timing ECO, the final route, the final-route ECO, the GDS, the views, sign-off and the own checks afresh, at
14 threads on cores 1 to 14 (16:38 to 19:24). A first start on commit 34153de stopped in the func ECO
session after 8 minutes on a file name (fixed in d7f44f7).

What it tests: the ECO of commit 34153de, which times the nets of cells that the repair gives another width
or moves by their placement estimate (run E8 found R12's two slew misses on such nets).

Stages
------

::

  6_3_eco_func      1012 s   212 nets on cells of another width timed by their estimate; electrical repair
                             380 slew violations, 471 buffers in 352 nets, 48 resized; hold 1,106 buffers
                             and 3,300 in front of hold endpoints; 15,655 cells added, 29,227 nets touched
  6_4_eco_shift      321 s   482 cells added, 929 nets touched
  6_5_route_final   4294 s   detailed route 1 h 02 min, 47,507 violations after the first pass, 0 after the
                             sixth (R12: 17 passes, 1 h 43 min); peak 24.9 GB
  6_6_final_eco      368 s   2 flavour swaps for slew, no endpoint under the 10 ps setup margin
  6_7_final_apply     19 s
  6_gds               18 s
  views              about 14 min

At 14 threads the router kept 7.6 threads busy in its first pass, as R12 did at 8 (21 min 15 s against
19 min 44 s): the back end went back to 8 threads (commit 52d8b21).

The final-route ECO on its own extraction (reports/final_eco/slew_swaps.txt):

::

  round 1: 15 pins
    _117043_/A1 314.1 -> 299.9 ps: place19397 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
    _118902_/A 291.3 -> 261.9 ps: place18519 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
  Setup ECO on the final route: endpoints under 10.0 ps at SS
  round 1: no endpoint under the margin
  after the swaps: 11 pins above the share
    place16845/A 359.2 ps: driver place16849 (BUFx3_ASAP7_75t_SL) has no faster flavour
    place16848/A 358.6 ps: its driver was swapped
    _117043_/A1 299.9 ps: driver place19397 (BUFx6f_ASAP7_75t_SL) has no faster flavour
    (8 more pins from 297.1 down to 288.9 ps)

R12's misses are gone (net14314 and net20049 were buffered by the electrical repair), and a new one appears:
net16847, place16849 (BUFx3) to seven loads, 202 um of first-route wire on M2 to M5. The setup repair took two
of its loads, place16845 and place16848, from BUFx2 to BUFx6f; their pins stayed in their global-route cells,
so the net kept its guides (M2 21, M3 75, M4 107, M5 2 um) and the final route laid nearly the same wire
(M3 74.7, M4 115.1 um). Commit 34153de had switched the net to its placement estimate, shorter than the routed
wire, and the repair saw it under the limit; the first-route extraction, with the larger loads, would have
shown the slew. Commit e943c0a repairs twice: on the extraction first, then with the estimates. On R12's first
route its func session buffers all three nets (closing view at SS: place16845/A 97.5 ps, _133247_/B 133.2 ps,
place13769/A 252.1 ps), with no setup or hold endpoint under zero at SS or FF on its own parasitics.

Sign-off
--------

``signoff run signoff/fcj.toml --record -j 8`` (from ``make signoff``, build/signoff.log):

::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 2 pins over; worst place16845/A 0.3592 ns (at most 0.32), place16848/A 0.3586 ns (at most 0.32)
        fail slew/func/TT: 2 pins over; worst place16845/A 0.3365 ns ...
        fail slew/func/FF: 5 pins over; worst place16845/A 0.327 ns ...   (the same in shift mode)
  PASS  slack        36 of 36 items passed
        setup/func/SS  0.016089 ns, u_context.write_here[0]$_DFF_P_/QN to u_context.write_hit$_DFF_P_/D
        setup/func/TT  0.20905 ns;  hold/func/SS 0.031867 ns;  hold/func/TT 0.024493 ns
  PASS  ir           drop/VDD 1.7947 % (at most 3), 12.6 mV;  drop/VSS 1.7267 %
  PASS  clocks       19 of 19: clock slew at most 52.035 ps at TT (at most 60)
  PASS  routing, drc, lvs, power, equiv, gatesim, rtl, mutants (2 survivors, as before) and the rest
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL fcj (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record

Figures written (runs/signoff.csv, committed as the record that the next run is compared with): setup slack
+0.016089 ns, hold slack +0.012006 ns, power 167.136 mW, wire 1.21253e+06 um, cell area 20,654.3 um2,
108,229 timed endpoints.

Own checks
----------

::

  check_clock_tree   FAIL  core_clk+fab_clk skew 127.0 ps, insertion 444.3 ps at SS (113.3 / 363.6 at TT,
                           114.5 / 325.2 at FF); rxa 15.7, rxb 8.1, tx 26.5 ps of skew, at most 204.2 ps
  check_hold         PASS  func and shift, SS, TT and FF; hold buffers 8.16% of cell area
  check_slvt         PASS  1.62% of 139,591 cells
  check_utilization  PASS  53.53%
  scan_shift         PASS  16 chains, every flop and lockup latch
  xcheck             PASS  no unknown control output in 824 samples after reset

After R13c
----------

Commit e943c0a's ECO (func and shift sessions) was run on R12's first route in a scratch folder (cores 0 to 6),
and its final route started on cores 7 to 14 at 19:24 beside a CI run; it had finished its first pass (49,084
violations) and not the route when this record was written, and no final-route ECO or sign-off ran on it.
