R21: commit 5334d09 from an empty build, as the base of the final repair session (not finished)
=================================================================================================

R21 is ``make signoff`` in a clean clone of commit 5334d09 with an empty build folder, the back end at 8
threads on cores 7 to 14, started at 18:27. Its stage inputs to the end of the final route are those of R19
and R20 (commit dc52f61); the commits after it change the bench, the sign-off configuration and the
final-route ECO, which come after the final route. The build folder of R20 did not survive the change of
machine, so R21 ran every stage anew. It gives the placement on which the four slew pins of commit 5334d09's
run on two other machines were traced, and the first route on which the final repair session was run (run
E10).

Stages
------

::

  1_synth            162 s
  2_floorplan         43 s
  3_pdn              215 s
  4_1_global         913 s
  4_2_scan            66 s
  4_place            860 s   113,473 placed cells, utilization 49.99%
  4_report           255 s
  5_1_cts           1220 s
  5_2_cts_func       586 s
  5_3_cts_shift      397 s
  6_1_grt           1273 s
  6_2_route         8303 s   0 violations after the 4th optimization iteration (29,398 after the 0th, 5,974
                             after the 1st, 4,003 after the 2nd, 144 after the 3rd)
  6_3_eco_func      1983 s   15,943 cells added, 30,711 nets touched
  6_4_eco_shift      512 s
  6_5_route_final    --      stopped by hand at 23:12, a few minutes in, to give run E10 the memory

The four slew pins
------------------

A make signoff of commit 5334d09 on two machines other than this one failed electrical on four pins in func
mode at SS, TT and FF (worst ``_111194_/A1`` 332.4 ps at SS, 334.1 ps at FF; ``place17132/A`` 331.5 ps at SS)
and setup at SS (-5.1 ps, ``u_context.write_here[1]`` to ``u_context.record_unexpected[1]``); its reports
are not in this repository. The names are those of R21's netlist and placement: one OpenROAD session on
R21's ``4_place.odb`` (placement estimate, ideal clocks) and one on ``6_1_grt.odb`` (global-route estimate,
propagated clocks) read net ``_061274_``:

::

  driver  _101090_/Y     INVx5_ASAP7_75t_R    (200.1, 122.7)   placement 94.8 ps   global route 134.6 ps
  loads   _111008_/A1    OAI21x1_ASAP7_75t_L  (206.8, 122.9)             94.8              134.7
          place17136/A   BUFx2_ASAP7_75t_L    (209.7, 121.1)             94.8              134.8
          place17129/A   BUFx2_ASAP7_75t_L    (136.9, 120.6)            128.7              229.2
          place17132/A   BUFx5_ASAP7_75t_L    (106.2, 122.4)            139.4              234.6
          _110987_/A1    AO21x1_ASAP7_75t_L   (106.8, 121.1)            139.1              234.2
          _111000_/A1    AO21x1_ASAP7_75t_L   (109.0, 121.1)            138.7              233.9
          _111194_/A1    AO21x1_ASAP7_75t_L   (99.1, 123.5)             139.9              235.2
  half perimeter 113.6 um; global-route guides on M1 to M6

The four far loads at x = 99 to 109 um are the four pins over the limit in that run, 100 um west of their
driver. Their slew is the wire's: it rose from 139 ps on the placement estimate to 235 ps on the global route
and to 332 ps on that run's final route, and moved by 2.6 ps between SS and FF there. A faster flavour of
the INVx5 cannot mend it; a repeater between driver and far loads does. The setup path of that run runs from
u_context.write_here[1] through 21 cells, among them six placement buffers, and meets +91.9 ps on R21's
placement estimate with ideal clocks.

On R21's timing ECO's closing view (``6_4_eco.odb`` with ``reports/eco/shift_end_ss.spef``, one session,
propagated clocks) the four pins are no longer on ``_061274_``: the ECO's electrical repair put wire30164, a
BUFx16f_ASAP7_75t_R at (188.6, 121.4), in front of them and place17129, and on the ECO's estimate the four
read 112.5 to 114.8 ps at SS on the new net net30161 (92.5 um of half perimeter). The same path to
u_context.record_unexpected[1] reads +13.0 ps there. Whether the run on the other machines had the same
buffer is not known; its final route and its final-route ECO's reports are not here.

R21 does not repeat R20 exactly, although its stage inputs are the same: the first route's optimization
iterations left 5,974 violations after the 1st (R20: 4,548), its extraction read setup -90.4 ps on 616
endpoints at SS (R20: -90.5 ps on 615; the worst endpoint is u_context.record_unexpected[1], the endpoint of
the setup miss above), hold -37.3 ps on 743 endpoints at FF, and the func ECO added 15,943 cells (R20:
15,946) and left the trees at 100.0 ps of skew and 439.5 ps last at SS on its estimate (R20: 99.5 / 439.0).
R20 and R21 ran on different machines; runs R11 and R12 had already parted within one machine from the
placement on.

Not run
-------

R21 was stopped in its final route, so it has no final route, GDS, views, hand-off or sign-off. Its build
folder holds every database up to ``6_4_eco.odb``; ``make signoff`` in a clone of a later commit that keeps
the inputs of the stages up to the final route (the commits up to this record change none of them) goes on
from 6_5_route_final with that folder, while it lasts.

