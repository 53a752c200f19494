E7: a setup round in the final-route ECO, on R11's final route
==============================================================

Scratch run, not part of any ``make signoff``. Run R11's sign-off failed on setup at SS alone: -14.5 ps on 4
endpoints, ``wd_in[69]`` and ``wd_in[70]`` of both way-2 banks, all from ``u_context.wdata_zero[5]`` (see
r11_release.rst). E7 gives flow/final_eco.tcl a setup round after its slew rounds and runs the stage again on
R11's final route.

Setup. A third clone of d9714a3 with the new flow/final_eco.tcl (the committed file differs from the one run
only in a line break inside one command) and a build folder of its own, holding R11's results up to
6_5_route.odb (hard links, with every file that the stage rewrites removed first). The two sessions of the
stage (choose, apply) ran by hand on cores 7 to 14 at eight threads, then the GDS (``make``, 23 s), then
``signoff run signoff/fcj.toml --only slack,electrical``. No views, own checks or full sign-off ran on E7's
database.

The round. On the stage's own extraction of the final route (reports/final_eco/slew_swaps.txt):

::

  Setup ECO on the final route: endpoints under 10.0 ps at SS
  round 1: 5 endpoints, worst -14.5 ps at u_context.u_way2_bank1.u_macro/wd_in[69]
    u_context.wdata_zero[5]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L for u_context.u_way2_bank1.u_macro/wd_in[69] (-14.5 ps; hold at its pins 38.4 -> 40.9 ps)
    _118451_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL for ... wd_in[69] (-14.5 ps; hold at its pins 200.2 -> 197.8 ps)
    place15319 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, wire30198 and wire30197 BUFx12f_ASAP7_75t_R -> _L,
    place15318 BUFx2_ASAP7_75t_L -> _SL (wd_in[69]); five cells for wd_in[70] (-6.1 ps); three for wd_in[67] (+9.1 ps)
  round 2: no endpoint under the margin
  after the setup swaps: 0 endpoints under the margin
  drivers swapped: 17      (3 of them the slew round's, as in R11)

14 cells changed flavour for setup (one register, three OA211x2, ten buffers); the least hold slack at the
pins of any of them after its swap was 40.9 ps at FF (the register's). The first attempt of the round stopped
when the swap list was written, because it keyed the swapped cells by the timer's names, which drop the
escapes of ``[`` and ``]`` that the database's names carry; the committed round keys them by the database's
names, and the run above is that version.

Sign-off (``--only slack,electrical``, ``--out build/signoff/e7``):

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PARTIAL fcj (not signed off): 2 passed; not run: lock, design, bench, ... (every other check)

  setup/func/SS  +0.021902 ns, u_context.compare_ba$_SDFF_PN0_/QN to u_context.victim_key_eq$_DFF_P_/D
                 (R11: -0.014527 ns at the way-2 banks' wd_in[69])
  setup/func/TT  +0.18316 ns;  setup/func/FF +0.26844 ns (as in R11)
  hold/func/FF   +0.00733 ns;  hold/shift/FF +0.00733 ns (as in R11)
  slew/func/SS   0 pins over; worst _117043_/A1 0.2985 ns (as in R11)

Sign-off read +21.9 ps at SS after the round, whose own extraction had left no endpoint under +10 ps. Only
slack and electrical were judged: routing, DRC, LVS and the rest were not run on E7's database. A flavour swap
keeps each cell's footprint and pin shapes, as the slew round's swaps do, and R10's and R11's databases with
those swaps passed routing, DRC and LVS; that the setup swaps do too is expected, not checked.

What follows: the round is in flow/final_eco.tcl, and release 1.0 needs one clean ``make signoff`` of the
commit that carries it.
