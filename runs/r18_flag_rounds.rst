R18: the hold buffer's flag mends, from an empty build (not finished)
=====================================================================

R18 is ``make signoff`` in a clean clone of commit 6285599 with an empty build folder, the back end at 8
threads on cores 7 to 14. Its RTL carries the two hold-buffer mends of commits 7b1b3a2 (the read-side flag
copy is dropped when the reader leaves its block) and 6285599 (the write side's flags serve a read only while
the rows in the buffer end inside the reader's block), and its flow is that of commit 4f6f7ed, whose ECO cuts
a split clock net where the larger group reaches least far from its centre. No stage is shared with an
earlier run: the netlist changed, so every stage ran anew.

The first route was lost twice. A compile of a scratch simulation grew to 47 GB, and the kernel's OOM killer
stopped the router after 12 minutes (``6_2_route failed``); the restarted stage was stopped again when the
shell that had launched it was restarted. It ran a third time in a detached session from 06:14. The run of
commit 4f6f7ed alone on R17's first route, started at the end of the last session, was stopped in its final
route before this run's first route began, so that the two routers (about 25 GB each) would not share the
machine's 47 GB; it gave no result.

R18 was stopped in its final detailed route so that the session's work could land in time: the final
route, the final ECO, GDS, views and sign-off needed about 1 h 30 min more. R18 has no final database and no
sign-off. Its stages up to the timing ECO are recorded here because they show where the next layout has to
change.

Stages
------

::

  1_synth             91 s
  2_floorplan         23 s
  3_pdn              139 s
  4_1_global         468 s
  4_2_scan            21 s
  4_place            574 s   113,473 placed cells, utilization 49.99%, no overflow
  4_report           100 s   core_clk -18.5 ps on 22 endpoints (R16: -25.4 ps on 11)
  5_1_cts            702 s
  5_2_cts_func       397 s
  5_3_cts_shift      237 s
  6_1_grt            898 s
  6_2_route         4200 s   0 violations
  6_3_eco_func      1321 s   17,860 cells added, 34,130 nets touched; 4,439 buffers in front of hold endpoints
  6_4_eco_shift      315 s   1,984 cells added, 3,821 nets touched
  6_5_route_final    --      stopped in its detailed route; 412 violations after its 14th optimization iteration

Timing
------

The first route's extraction read setup -178.4 ps at SS on 348 endpoints, worst at
``u_events.g_hold[4].u_hold_gate.u_cell_3/ENA``, and hold -46.8 ps on 1,270 endpoints at FF (R16's first
route: -24.2 ps of setup). The func ECO's setup repair met setup with flavour swaps and sizing alone (991
cells), and its closing view, the extraction with the 32,652 nets that the ECO made or changed on their
placement estimate, read setup and hold met at SS and FF, as did the shift ECO's (R17: -39.8 ps of setup on
3 endpoints at that point).

Clock trees
-----------

The core and fab trees came out of the tree stage later and more skewed than R16's, and the timing ECO's
balance, which can only remove root balance buffers and slow early nets, found nothing to take off the late
end. Figures of the own clock-tree report at SS (reports/cts, the ECO's reports/eco/clock_balance.txt):

=====================================  ==============  ==============
Core and fab sinks at SS               R18             R16 and R17
=====================================  ==============  ==============
After the tree stage: last, skew       469.7, 126.0    433.6, 101.2
First route's extraction: last, skew   480.5, 156.9    471.0, 173.6
After the ECO's balance: last, skew    480.5, 151.6    414.7, 117.8
=====================================  ==============  ==============

A scratch probe on the func ECO's database with its closing SS parasitics (first 328.8, last 476.5, skew
147.7 ps) listed the 1,398 sinks within 40 ps of the last. They sit behind clock gates on the west side of
the core (x below 55 um): the stage-1 and request gates of u_jam_ba and u_jam_ab, the header gates of
u_parser_ab and u_parser_ba and the line gates of u_editor_ba, 8 to 22 registers a gate, each gate's latest
sink at 455 to 477 ps. In R17 the late end was the fab branch behind the root balance buffers, which the ECO
removes; here it is gated core branches, which the ECO does not speed up. The core and fab figures of R18 are
therefore worse than those listed before the mends (R13c: 127.0 / 444.3 ps), and the layout of the present
RTL needs a tree-stage or ECO change for the late gated branches before its sign-off can meet them.
