R11: one clean ``make signoff`` of commit d9714a3, the intended release run
===========================================================================

``make signoff BACKEND_CPUS=7-14`` in one clean clone of commit d9714a3 (build folder of its own, back end on
cores 7 to 14 at eight threads), started 00:33:59 and not interrupted: no stage was restarted by hand and no
file of the clone was changed before the sign-off. The project's CI (``.ci/run``, empty HOME, cores 0 to 6)
passed on another clean clone of d9714a3 beside the run's first stages (00:34 to 00:59, exit 0), so the run's
synthesis and global placement shared the machine with it. CI passed again on a clean clone of cb63f43, the
commit that records R11 (06:00 to 06:26, cores 0 to 6, exit 0).

A run of the same commit began the previous session and reached the final route (6_5) before the machine was
stopped; its build folder did not survive, and nothing of it is used here. Its first route read setup
-123.5 ps on 147 endpoints and hold -31.2 ps on 821, against R11's -111.3 / -118 and -22.9 / -853 below, and
its global route split 52 scan nets with 250 buffers (R11: 53, 253). The two runs of one commit at eight
threads therefore did not repeat exactly on these two machines; where they part is not traced.

Stage times (this machine is slower than R10's: 6_2_route took 4,111 s against 3,247 s):

::

  1_synth 94 s      4_1_global 517 s   5_1_cts 725 s        6_1_grt 805 s          6_5_route_final 4788 s
  2_floorplan 22 s  4_2_scan 35 s      5_2_cts_func 316 s   6_2_route 4111 s       6_6_final_eco 361 s
  3_pdn 123 s       4_place 591 s      5_3_cts_shift 214 s  6_3_eco_func 1001 s    6_7_final_apply 16 s
  4_report 137 s                                            6_4_eco_shift 295 s    6_gds 22 s, 7_views 902 s

What the ECO did
----------------

Flow reports at SS and FF on the ECO's parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - R11
     - R10
   * - first route
     - setup -111.3 ps on 118 endpoints at SS; hold -22.9 ps on 853 at FF
     - setup -173.3 ps on 148; hold -25.1 ps on 420
   * - setup by size and flavour on the extraction alone
     - 319 resized (81 larger, 238 to a faster flavour); setup met
     - 356 resized
   * - clock nets split; cells clocked below them
     - 38; 2,572 below 294 nets
     - 39; 2,610 below 299 nets
   * - electrical repair; sizing again
     - 471 buffers on 346 nets, 36 resized; 15 resized
     - 445 buffers on 342 nets, 32 resized; 11 resized
   * - hold repair (20 ps margin); buffers in front of endpoints
     - 9,960 endpoints, 1,047 buffers; 3,385
     - 9,764 endpoints, 978 buffers; 3,451
   * - func: cells added; closing report
     - 15,858; setup and hold met at SS and FF
     - 15,086; met
   * - shift: endpoints under the margin; hold buffers; buffers in front of endpoints; cells added
     - 124; 40; 32; 223 (closing report met)
     - 190; 32; 43; 301

The final route (6_5, inside the first route's guides, with fill): ``Detailed route violations: 0``.

The slew ECO on the final route (reports/final_eco/slew_swaps.txt of the build):

::

  Slew ECO on the final route: signal pins above 288.0 ps at SS (90% of 320 ps)
  round 1: 6 pins
    _117043_/A1 312.7 -> 298.5 ps: place19397 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL (hold through it 86.0 -> 82.7 ps at FF)
    _162531_/A 295.8 -> 286.5 ps: place16388 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL (hold through it 207.9 -> 203.5 ps at FF)
    _117260_/B 291.3 -> 256.8 ps: _117259_ AO21x1_ASAP7_75t_L -> AO21x1_ASAP7_75t_SL (hold through it 140.3 -> 131.3 ps at FF)
  after the swaps: 1 pins above the share
    _117043_/A1 298.5 ps: driver place19397 (BUFx6f_ASAP7_75t_SL) has no faster flavour
  drivers swapped: 3

Sign-off
--------

The run's own ``signoff run --record`` (beside the own checks, 04:45 to 05:45):

::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.014527 ns (at least 0), u_context.wdata_zero[5]$_DFF_P_/QN to
        u_context.u_way2_bank1.u_macro/wd_in[69]; 4 of 53902 endpoints miss, by 0.03021 ns in all
  SIGNOFF FAIL fcj (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt,
  levels, faults, record

``signoff run --release`` from the second clean clone of d9714a3, on the same build folder, started 04:45:41
beside it (cores 0 to 6): it ended 05:55 with

::

  FAIL  slack        35 of 36 items passed   (the same item: setup/func/SS -0.014527 ns)
  FAIL  record       16 of 17 items passed
        fail setup_slack_ns: -0.014527, recorded as 0.009848 (within 0.02)
  SIGNOFF FAIL fcj (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults

The record check compares the run's figures with the committed runs/signoff.csv, which d9714a3 holds from
R10; every other figure was within its tolerance. The commit that records R11 carries R11's csv.

The lock check was not applicable in this clone: it found no locked limits outside the checkout to compare
signoff/fcj.limits.toml with.

Every other check passed, among them (report.json of the run):

::

  setup/func/TT  +0.18316 ns;  setup/func/FF  +0.26844 ns;  setup/shift/SS  +4.3348 ns
  hold/func/SS   +0.028569 ns; hold/func/TT   +0.020011 ns; hold/func/FF   +0.00733 ns
  hold/shift/SS  +0.028569 ns; hold/shift/TT  +0.019702 ns; hold/shift/FF  +0.00733 ns
                 (u_editor_ba.read_queue[201]/QN to u_editor_ba.write_queue[187]/SI at FF)
  slew/func/SS   0 pins over; worst _117043_/A1 0.2985 ns (at most 0.32)
  clocks slew/func/TT  49.973 ps (at most 60), 0 of 25576 pins over
  drop/VDD 1.7571 % (12.3 mV);  drop/VSS 1.4523 % (10.2 mV)
  routing 6 of 6, drc 3 of 3, lvs 7 of 7, rtl 7 of 7, crossings 6 of 6, gatesim 24 of 24

Figures (``--record``, runs/signoff.csv): setup slack -0.014527 ns, hold slack +0.00733 ns, power 167.13 mW,
cell area 20,653 um2, wire length 1.213 m, 103,806 synthesized cells, 108,233 timed endpoints.

The setup miss
--------------

The four endpoints are ``wd_in[69]`` and ``wd_in[70]`` of ``u_context.u_way2_bank0.u_macro`` and
``u_way2_bank1.u_macro``, the two banks of way 2, all from one register. Sign-off's worst path at SS
(timing/func/SS/setup.rpt):

::

     4   12.4206    0.1551    0.1586    0.5908 v u_context.wdata_zero[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     3   26.5167    0.0600    0.0745    0.6653 v place18746/Y (BUFx5_ASAP7_75t_SL)
     4   31.2052    0.1336    0.0830    0.7483 v place18743/Y (BUFx2_ASAP7_75t_SL)
     6   27.4286    0.1220    0.1068    0.8552 v place18742/Y (BUFx2_ASAP7_75t_SL)
     1    0.9012    0.0246    0.1227    0.9779 v _118451_/Y (OA211x2_ASAP7_75t_L)
     1    8.0699    0.0324    0.0335    1.0113 v place15319/Y (BUFx3_ASAP7_75t_L)
     1   20.2429    0.0314    0.0465    1.0579 v wire30198/Y (BUFx12f_ASAP7_75t_R)
     1   25.5647    0.0345    0.0647    1.1226 v wire30197/Y (BUFx12f_ASAP7_75t_R)
     2   20.6340    0.1034    0.0986    1.2212 v place15318/Y (BUFx2_ASAP7_75t_L)
                    0.0834    0.0158    1.2370 v u_context.u_way2_bank1.u_macro/wd_in[69] (fakeram_256x128)
                                        1.2225   data required time
                                       -0.0145   slack (VIOLATED)

The register launches at 432 ps and the macro captures at 1,283 ps less 50 ps of setup and 30 ps of
uncertainty, so the path has 870 ps, and its cells after the three SL buffers are of L and R flavour. The
timing ECO's closing reports had setup met at SS in both modes on its parasitics (above), and R10's and R9's
final routes met setup (+9.8 and +17.6 ps); on R11 the final route's wires leave this path 14.5 ps short. How
much of that each net of the path took between the ECO's parasitics and the final extraction was not
measured.

The own checks
--------------

On the final database with the SPEF of flow/views.tcl at each corner (build/fcj/logs/check_*.log):

::

  core_clk+fab_clk   ss      23533     321.3     449.4    128.1  FAIL
  core_clk+fab_clk   tt      23533     252.7     363.1    110.3  FAIL
  core_clk+fab_clk   ff      23533     215.3     319.9    104.6  FAIL
  rxa_clk / rxb_clk / tx_clk at SS: skew 17.1 / 7.9 / 27.8 ps, last sink 148.3 / 141.1 / 204.7 ps   ok
  check: ss/tt/ff  func   worst hold slack 0.0 ps, 0 failing endpoints
  check: ss/tt/ff  shift  worst hold slack 0.0 ps, 0 failing endpoints
  check: 23274 hold buffers, 1696.7 of 20834.5 um2 (8.14%)
  check_hold: PASS (func and shift)
  check_slvt: PASS (SLVT 1.54% of 139558 cells, limit 28%)
  check_utilization: PASS (utilization 53.53%, target 53% within 2 points)
  scan_shift: PASS;  XCHECK PASS

Hand-off
--------

``make handoff BACKEND_CPUS=0-6`` and ``make image`` ran in the second clean clone of d9714a3 on the run's build
folder, beside the two sign-offs (make's content stamps matched the run's, so only the hold reports and the
copy ran). Manifest excerpt:

::

  Thionville-FCJ hand-off
  commit d9714a3a854a11f72717ef6bdefbbb7839b29f3d, tree clean
  written 2026-12-28 05:29 UTC
       200503738  fcj.gds
          192560  fcj.lef
        18001583  fcj.v
          372118  fcj_func_ss.lib      (and fcj_func_tt, fcj_func_ff, fcj_shift_ss, _tt, _ff)
       252635629  fcj_ss.spef          (and fcj_tt, fcj_ff)
  24 files

Hold reports (worst slack; endpoints under 10 ps; 23,274 hold buffers, 1,696.7 um2, in each):

::

  ss func  +28.6 ps, 0     tt func  +20.0 ps, 0     ff func  +7.3 ps, 1 (u_editor_ba.write_queue[187] SI)
  ss shift +28.6 ps, 0     tt shift +20.0 ps, 0     ff shift +7.3 ps, 2 (the same, and cfg_rsp_data[185] D at 9.9)

What follows
------------

R11 is not release 1.0: its sign-off failed on setup at SS. The fix is a setup round in the final-route ECO
(run E7, flow/final_eco.tcl): each cell on the data path of an endpoint under +10 ps at SS gets the next faster
flavour of its footprint, with the slew round's hold guard at FF, so that no wire changes. On R11's final
route it swapped 14 cells, and sign-off's slack and electrical checks then passed (setup +21.9 ps at SS). Release 1.0 then
needs one clean ``make signoff`` of the commit that carries it, and ``--release`` on that run.
