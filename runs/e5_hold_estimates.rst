E5: where the ECO's hold estimate and the final route part
==========================================================

Scratch OpenROAD sessions on run R7's databases (``6_2_route.odb``, its first route, and ``6_final.odb`` with
the views' SPEF at FF), on cores 0 to 14 before run R8 started and on cores 0 to 6 beside it. Each figure
below names the session that made it. Nothing here is a routed result of the changes: run R8 is.

R7's one sign-off miss is hold at FF in the shift mode, ``scan_in[8]`` to ``u_jam_ba.abts_queue[2][51]`` SI,
-13.6 ps, which the ECO's shift session had met with its 20 ps margin. R7's record named two differences:
the port's input delay and the data path's wire.

The port's input delay
----------------------

The shift constraints set the scan ports' input delay at the clock arrival of the register that
``at_mean_arrival`` chooses (nearest the mean of scan_clk's register arrivals at every loaded corner). On R7's
final database with the views' SPEF read first and the shift constraints after, that arrival at FF is 265.5
ps with FF alone loaded, 265.7 ps with SS and FF, and 265.9 ps with SS, TT and FF (three different registers);
sign-off's own session chose a u_config rule-slot register at 264.1 ps. On the ECO's shift database with the
session's closing parasitics, the same reading gives 268.1 ps. The 299.0 and 304.1 ps of R7's record came
from scratch sessions that read the constraints before any parasitics, so that ``at_mean_arrival`` chose its
register on clock arrivals without wire: the ECO itself reads its parasitics first. The input delay therefore
explains at most 4 ps of the miss.

The data path and the clock estimate
------------------------------------

Each session below reads R7's final database and the views' FF extraction, takes every endpoint under 40 ps
of hold slack at FF, then puts the 24,395 nets that R7's ECO made or changed back to their placement
estimates (flow/spef_merge.py, as the ECO does) and reads the same endpoints again. A positive difference is
slack that the ECO's view showed and the final route did not give.

::

  func, 8,691 endpoints       estimate - extraction (ps)
  signal wire at FF           p10     p50    p90    p99    max    over +0.5 ps
  M2 (the ECO at e1f66d6)     0.0     0.0    0.6    3.0    23.5   1,007
  platform signal wire       -0.1     0.0    0.4    2.3    23.5     620
  M4                          0.0     0.0    0.7    3.0    23.5   1,260

  shift, scan_in[8] to u_jam_ba.abts_queue[2][51] SI:   extraction -12.3 ps
                                                        M2 estimate +22.7 ps, platform wire +1.9 ps

The port path runs from the port's buffer about 100 um to the chain's first register through two hold
buffers. With M2's wire the ECO saw 66.6 ps in the second hold buffer and 25.9 ps of wire to the SI pin; the
final route gave 53.9 and 13.2 ps. M2 is the most resistive signal layer, which is the safe side for setup
and slew at SS and the unsafe side for hold at FF.

The 20 endpoints whose estimate stood 14 to 23.5 ps above the extraction do not move with the signal wire:
all are u_config's header registers and rule-slot registers (``header_q[41]``, ``[55]``, ``[60]``,
``g_slot[1].rewrite_q[50]`` and others), clocked below clock nets that R7's func session split. For
``header_q[41]`` SI (5.0 ps on the extraction, 28.5 ps on the estimate) the capture clock's leaf net
``clknet_leaf_25_clk_fab`` (to the header gate clone ``u_cell_6``) carries 22.7 fF and 47.0 ps on the
estimate's M5 wire and 29.0 fF and 63.4 ps on the extraction; the launch side agrees within 0.4 ps. With a 20
ps margin these endpoints ended 3.5 to 8 ps above zero at sign-off.

A uniform margin
----------------

A scratch ECO func session on R7's first route with the hold margin at 30 ps for every endpoint (and the
platform's signal wire at FF) found 26,534 endpoints under the margin, against 9,865 at 20 ps in R7, and left
37,257 ``hold*`` cells in the database plus 3,742 buffers in front of hold endpoints, against R7's 19,848:
about twice the hold buffers, over the 10% share. It was stopped before its shift session.

Change (commits dc9b006, 55f8deb)
---------------------------------

- The ECO estimates signal nets with M2's wire at SS and with the platform's signal wire at FF
  (``set_wire_rc -corner``).
- An endpoint whose clock passes a net on a split clock driver's pins keeps 35 ps of hold margin in the hold
  mend (the others keep 20 ps). The cells are found from the split nets through the clock buffers, inverters
  and gates below them to clock pins (R7's func session: 2,716 cells below 313 nets); the list of split nets
  is written in every func session, empty when nothing is split, since the shift session reads it too.

The scratch ECO of 55f8deb on R7's first route (cores 0 to 6, seven threads), against R7's own ECO:

.. list-table::
   :header-rows: 1

   * - ECO on R7's first route
     - R7 (e1f66d6)
     - scratch, 55f8deb
   * - func: setup sizing on the extraction alone
     - 433 resized, +5.1 ps at SS
     - the same
   * - func: clock nets split; electrical repair
     - 40; 508 buffers
     - the same
   * - func: endpoints under the hold margin; repair's hold buffers
     - 9,865; 974
     - 9,862; 1,019
   * - func: buffers in front of hold endpoints
     - 24
     - 3,456 (5 endpoints left at 31.5 to 33.5 ps for their setup slack)
   * - func: cells added; closing report
     - 12,718; met at SS and FF
     - 16,265; met at SS and FF
   * - shift: hold repair; buffers in front of endpoints; cells added
     - 41 buffers; --; 251
     - 40 buffers; 31; 271 (closing report met)

The project's check_hold and hold_report counted only ``hold<N>`` cells as hold buffers, so the mend buffers
(``hold_mend_<mode>_<N>``) were left out of the share: R7's 24 and this session's 3,487. Commit 2522c7d
counts them; run R8 (55f8deb) still ran the older count.

The final route of this scratch ECO was started on cores 0 to 6 and stopped at 04:12, in its detailed
route's early iterations, so that run R8's first detailed route had the machine's memory (two detailed routes
at once do not fit). R8 is the first routed result of these commits.

A first start of run R8, from a clean clone of 55f8deb at 02:35, ended in its first detailed route at 03:27:
a command meant to stop this scratch route matched R8's routing process by name and stopped it instead. R8
then started again from a clean clone of 2522c7d.
