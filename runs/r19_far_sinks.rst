R19: buffers for the far sinks of the core and fab trees (not finished)
========================================================================

R19 is ``make signoff`` in a clean clone with an empty build folder, the back end at 8 threads on cores 7
to 14. It carries the RTL of the two hold-buffer flag mends (commits 7b1b3a2 and 6285599) and the tree
stage of commit a8712b3, which gives the far sinks of each core and fab tree net buffers of their own.

The clone started at commit d4e6ef0 and ran stages 1_synth to 4_report there. The clone was then moved to
commit a8712b3, which changes flow/cts.tcl alone, and ``make signoff`` went on from the tree stage: the
stage stamps kept 1_synth to 4_report, whose inputs the two commits share, and redid 5_1_cts and every
stage after it. The tree stage, both tree repairs and the global route of d4e6ef0 had run before the move
and were redone. The placement is R18's again (113,473 placed cells, utilization 49.99%, core_clk
-18.5 ps on 22 endpoints before the trees).

This machine is slower than R18's: 1_synth took 139 s (R18: 91 s), 4_1_global 890 s (468 s), 4_place
769 s (574 s) and the tree stage 1,089 s (702 s) at d4e6ef0. At that rate the whole run needs about nine
hours, more than one working session.

Cause
-----

R18 ended its timing ECO with the core and fab trees at 480.5 ps of insertion delay and 151.6 ps of skew at
SS, the late end behind clock gates on the west side of the core. A scratch probe of d4e6ef0's tree stage
(5_1_cts.odb, the stage's own placement estimate with clock wires on M5) walked the clock path of every
clock gate and of the latest sinks:

- The gate tree's net ``clkbuf_2_1_0_clk_core`` (a BUFx16f at x = 96, y = 109 um) drives 13 leaf buffers over
  183 um. Its near leaves read 289 to 291 ps at their inputs, its far leaves on the west side (x = 18 to
  42 um, y = 119 to 180 um, 57 to 137 um from the driver) 341 to 360 ps.
- The 33 clock gates behind those far leaves read 404 to 408 ps at CLK, against 330 to 360 ps for the rest,
  and their registers 441 to 457 ps: the stage-1 and request gates of u_jam_ab and u_jam_ba, the header
  gates of u_parser_ab and u_parser_ba and the line gates of u_editor_ba. The gate padding only delays
  early gates, so nothing took these back.
- In the fab tree, ``wire21389`` (a repeater of the builder's own net repair) drives 4 sinks over 179 um,
  and u_config's beat registers behind its far leaves at y = 219 um read 468 to 472 ps after the stage's
  balance.

The builder spaces buffers every 50 um along its branches (-distance_between_buffers), but the nets of its
upper levels still reached 100 to 190 um from their drivers.

Mend
----

Commit a8712b3 adds a step to the tree stage, after the builder and the root buffers and before the macro
clocks and the padding: on each core and fab tree net driven by a tree buffer, the sinks more than the
buffer distance (50 um) from the driver are grouped to at most 100 um across, and each group gets a BUFx16f
at its centre, with a repeater every 100 um on the way from the driver. A lone far sink gets the repeaters
only. The step added 16 buffers. A scratch tree stage of a first form of the step, which also put a buffer
beside each lone far sink (35 buffers), read 459.9 ps and 105.8 ps; on the two latest paths left there, the
lone-sink buffers added a stage without shortening a wire.

=========================================  ================  ================  ================
Core and fab sinks, tree stage             d4e6ef0           first form        a8712b3
=========================================  ================  ================  ================
Initial tree at SS: last, skew             473.3, 217.8      490.8, 212.5      490.8, 241.7
After the gate padding at SS: last, skew   456.6, 182.6      451.1, 162.8      445.9, 174.8
Built, at SS: first, last, skew            345.1, 472.2,     354.1, 459.9,     351.5, 445.9,
                                           127.1             105.8             94.4
Built, at FF: skew                         119.4             80.9              83.3
Gate padding buffers                       517               741               896
=========================================  ================  ================  ================

After the step the latest core sinks are u_context's registers on the east side (445.9 ps, below
``clkbuf_3_7_0_clk_core_regs``), and the latest fab sinks u_config's beat
registers behind the two new repeaters (442.8 ps). The rxa, rxb and tx trees are unchanged (at most 232.2
ps and 29.2 ps of skew at SS). After both tree repairs (5_2_cts_func) the core and fab trees read 447.2 ps
and 95.7 ps at SS; its closing report reads setup met at SS and FF and hold
-0.4 ps (0.6 ps in all) at FF.

Stages
------

::

  1_synth            139 s   (commit d4e6ef0)
  2_floorplan         56 s
  3_pdn              185 s
  4_1_global         890 s
  4_2_scan            57 s
  4_place            769 s   113,473 placed cells, utilization 49.99%
  4_report           244 s   core_clk -18.5 ps on 22 endpoints
  5_1_cts           1261 s   (commit a8712b3 from here)
  5_2_cts_func       567 s
  5_3_cts_shift      351 s
  6_1_grt           1180 s   no overflow; setup -116.7 ps on 261 endpoints at SS before repair, +0.3 ps after
  6_2_route         8893 s   0 violations after the 4th optimization iteration
  6_3_eco_func      2519 s   15,946 cells added, 30,711 nets touched; 3,188 buffers in front of hold endpoints
  6_4_eco_shift      618 s   1,406 cells added, 2,758 nets touched
  6_5_route_final    --      started at 04:17, running when this record was written

First route and timing ECO
--------------------------

The first route's extraction read setup -90.5 ps on 615 endpoints at SS and hold -37.3 ps on 743 endpoints
at FF (R18: -178.4 ps on 348, and -46.8 ps on 1,270). The timing ECO's clock balance (reports/eco/
clock_balance.txt) read the core and fab trees on that extraction and took one of the three fab root balance
buffers off:

::

  extraction: 23623 sinks, first 330.0, last 466.0, skew 136.0 ps at SS
  fab_clk: 3 root balance buffers, delays 27.8 26.0 30.6 ps; 1 removed
  predicted after the shift and 1 pads (pads not counted): first 330.0, last 435.4, skew 105.4 ps
  after the balance: first 339.4, last 439.0, skew 99.5 ps at SS

=====================================  ==============  ==============  ==============
Core and fab sinks at SS               R19             R18             R16 and R17
=====================================  ==============  ==============  ==============
After the tree stage: last, skew       445.9, 94.4     469.7, 126.0    433.6, 101.2
First route's extraction: last, skew   466.0, 136.0    480.5, 156.9    471.0, 173.6
After the ECO's balance: last, skew    439.0, 99.5     480.5, 151.6    414.7, 117.8
=====================================  ==============  ==============  ==============

R19's figure after the balance is the ECO's own reading, with the nets that the balance changed on their
placement estimate, not an extraction of the final route. R18's record gives 469.7 and 126.0 ps after its tree stage, while the tree stage of
d4e6ef0 on this machine read 472.2 and 127.1 ps (the first table); the difference was not traced. R19's
figure after the balance is below the 127.0 ps and 444.3 ps listed before the RTL mends (R13c) and still over the
targets of 80 and 350 ps.

Not run
-------

The func session's setup repair met setup at SS with sizing and flavour swaps, and its closing view (the
extraction with the nets that the session made or changed on their placement estimate) read setup and hold
met at SS and FF. The shift session read hold -42.2 ps on 29 endpoints at FF before its repair and met setup and hold
at SS and FF at its close. The final route had just started when this work landed, so R19 has no final
route, GDS, views or sign-off, and no extraction of its clock trees after the ECO. The stage stamps let ``make signoff`` in a clone of a
later commit that changes no stage input go on from the last finished stage with the same build folder.
