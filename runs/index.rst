Runs
====

Every run of the flow that decided something is listed here, newest last, with a record of its own.
Figures are at SS with the flow's own parasitics estimate unless a record says otherwise. Placement
runs use ideal clocks with OCV and uncertainty in. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - Cells
     - WNS core / fab (ps)
     - TNS core (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `S1 <s1_first_synthesis.rst>`_
     - commit 9848b6e working tree, RULES 8 then 4
     - synthesis
     - 107,295 / 98,057
     - --
     - --
     - --
     - --
     - --
     - 16,471 / 14,702
   * - `P1 <p1_first_placement.rst>`_
     - working tree of 10:50, RULES 4
     - placement
     - 109,564
     - -706 / -353
     - -2,155
     - --
     - 0 (estimate)
     - --
     - 17,962
   * - `B1 <b1_first_clock_trees.rst>`_
     - P1 database and an earlier 77,279-cell netlist
     - clock trees, global route on the smaller netlist
     - 109,564
     - -1,011 after the trees
     - -4,797
     - -296 (SS), -210 (FF) before repair
     - 9,188 (smaller netlist)
     - --
     - --
   * - `P2 <p2_repair_fixed.rst>`_
     - working tree of 11:38, RULES 4
     - placement
     - 107,793
     - -338 / -264
     - -537
     - --
     - 0 (estimate)
     - --
     - 17,543
   * - `P3 <p3_pipelined.rst>`_
     - commit 4244313
     - placement
     - 105,684
     - -277 / met
     - -288
     - --
     - 0 (estimate)
     - --
     - 17,402
   * - `P4 <p4_victim_way.rst>`_
     - commit 1828f32
     - placement
     - 105,936
     - -283 / met
     - -78
     - --
     - 0 (estimate)
     - --
     - 17,434
   * - `P5 <p5_victim_update.rst>`_
     - commit f1e3997
     - placement
     - 105,579
     - -166 / met
     - -20
     - --
     - 0 (estimate)
     - --
     - 17,146
   * - P6
     - commit cc8be75 (record in B2)
     - placement
     - 105,818
     - -148 / met
     - -8.0
     - --
     - 0 (estimate)
     - --
     - 17,213
   * - `B2 <b2_balanced_trees.rst>`_
     - commit cc8be75, placement P6 (no scan chains: stitching was not yet in the flow)
     - detailed route, 1 violation
     - 112,972 after repair
     - -60.0 at global route / met
     - -2.8 at global route
     - -28.7 (FF) at global route
     - 0
     - see record
     - 17,830
   * - P7
     - commit 192499f (record in R1)
     - placement
     - 110,923
     - -136.9 / met
     - -14.7
     - --
     - 0 (estimate)
     - --
     - 18,071
   * - `R1 <r1_release.rst>`_
     - commit 192499f, clean checkout
     - GDS and sign-off
     - 130,123 routed (taps, fill and decap excluded)
     - -617.6 (signoff, SS, scan SI path)
     - --
     - -107.4 (SS func, own check)
     - 0
     - 0 (router)
     - 19,775
   * - P8
     - commits 5cff95d and 77d4239 (record in R2)
     - placement
     - 110,926
     - -107.6 / met
     - -10.8
     - --
     - 0 (estimate)
     - --
     - 18,071
   * - `P9a <p9_placement_repair.rst>`_
     - P8's stitched database, flow/place.tcl of commit d871041 without its second repair
     - placement
     - 110,926
     - -141.7 / met
     - -21.1
     - --
     - 0 (estimate)
     - --
     - 18,071
   * - `P9b <p9_placement_repair.rst>`_
     - P8's stitched database, commit d871041
     - placement
     - 110,928
     - -65.0 / met
     - -0.45
     - --
     - 0 (estimate)
     - --
     - 18,072
   * - `P9c <p9_placement_repair.rst>`_
     - commits 6ba90a5 and 70d1d18, from synthesis
     - placement
     - 111,197
     - met (+2.6) / met
     - 0
     - --
     - 0 (estimate)
     - --
     - 18,130
   * - `R2 <r2_release.rst>`_
     - commits 5cff95d to 5d39819, one clone, no stage rerun
     - GDS and sign-off, after the timing ECO and a second route
     - 137,872 routed (taps, fill and decap excluded)
     - -110.7 / -65.6 (signoff, SS)
     - --
     - -27.9 (FF, both modes, signoff)
     - 0
     - 0 (router)
     - 20,318
   * - `E1 <e1_eco_guides.rst>`_
     - R2's first route, commit b8aecb2's ECO and final route
     - ECO and second detailed route (scratch)
     - 137,872 routed
     - -131.5 (own STA, extracted, SS)
     - -4.7
     - met at SS and FF (func)
     - --
     - 0 (router)
     - --
   * - `V1 <v1_keep_registers.rst>`_
     - commit 5ac16bf with registers kept in synthesis
     - scan stitching, then signoff rtl on that database
     - 102,712 at synthesis
     - --
     - --
     - --
     - --
     - --
     - 15,121 (synthesis)
   * - `R3 <r3_release.rst>`_
     - commits b8aecb2 to 5ac16bf, one clone, no stage rerun
     - GDS and sign-off, after the timing ECO and a final route inside the first route's guides
     - 131,069 routed (taps, fill and decap excluded)
     - -66.3 / met (signoff, SS)
     - -0.76
     - -9.4 (FF, both modes, signoff)
     - 0
     - 0 (router)
     - 19,817
   * - `C1 <c1_gate_split.rst>`_
     - R3's and R4's placements, flow/cts.tcl variants
     - first clock-tree stage (scratch)
     - --
     - core and fab skew 140 -> 95 (D), 122 (M1); last sink 515 -> 436, 427
     - --
     - --
     - --
     - --
     - --
   * - `H1 <h1_htree.rst>`_
     - R4's placement, an H-tree for core_clk and fab_clk
     - first clock-tree report (scratch)
     - --
     - fab last sink 466 to 482 against the builder's 407
     - --
     - --
     - --
     - --
     - --
   * - `E2 <e2_final_eco.rst>`_
     - R3's final database, an ECO routed with the other wires kept
     - ECO, detailed route stopped at 30% (scratch)
     - --
     - -66.3 before; 0 in the ECO's estimate
     - --
     - -9.4 (FF) before; met in the estimate
     - --
     - 1,975,718 at 30%, stopped
     - --
   * - `R4 <r4_gate_split.rst>`_
     - commits ae7372a (to placement) and 704b56f (clock trees on), one clone
     - GDS and sign-off
     - 127,198 routed (taps, fill and decap excluded)
     - -141.6 / -37.9 (signoff, SS)
     - -5.30
     - met at SS, TT and FF in both modes (signoff)
     - 0
     - 0 (router)
     - 19,655
   * - `E3 <e3_eco_estimate.rst>`_
     - R4's first route, flow/eco.tcl at 4aea81d, 7249824 and e6df85f
     - ECO func and shift sessions (scratch)
     - --
     - -63.6 before; +40.1 in the ECO's estimate by size and flavour alone
     - --
     - -45.3 (FF) before; +15.0 in the estimate
     - --
     - --
     - --
   * - `R5 <e3_eco_estimate.rst>`_
     - commit 99dd35a, one clean clone
     - first detailed route, stopped for R6
     - 112,726 placed
     - -100.4 at the first route's global route
     - -5.50
     - -28.8 (FF) at the same point
     - 0
     - --
     - --
   * - `C2 <c2_fab_tree.rst>`_
     - R5's placement, flow/cts.tcl variants for the fab register tree
     - first clock-tree stage (scratch)
     - --
     - core and fab skew 106.8 in both; fab median 422 -> 383
     - --
     - --
     - --
     - --
     - --
   * - `R6 <r6_eco_sizing.rst>`_
     - commit e6df85f, one clean clone
     - GDS, sign-off and hand-off
     - 112,725 placed; 131,186 routed (taps, fill and decap excluded)
     - -105.4 / -13.8 (signoff, SS)
     - -2.60
     - -8.8 at FF on 4 endpoints, both modes (signoff); SS and TT met
     - 0
     - 0 (router)
     - 20,208
   * - `E4 <e4_eco_parasitics.rst>`_
     - R6's first route, flow/eco.tcl at 36a6774, e1f66d6, 4f28b1f and 7bc777f
     - ECO func and shift sessions (scratch)
     - --
     - -122.8 before; +25.7 after sizing on the extraction alone; met in the closing report at 7bc777f
     - --
     - -42.0 (FF) before; met in the closing report at 7bc777f (866 buffers in front of hold endpoints)
     - --
     - --
     - --
   * - `R7 <r7_eco_parasitics.rst>`_
     - commit e1f66d6, one clean clone
     - GDS, sign-off and hand-off
     - 112,726 placed; 136,200 routed (taps, fill and decap excluded)
     - met at SS, TT and FF (signoff); worst +6.2 in an OpenSTA session with the views' SS SPEF
     - 0
     - -13.6 at FF in the shift mode on 1 endpoint (signoff); func met at every corner
     - 0
     - 0 (router)
     - 20,588
   * - `E5 <e5_hold_estimates.rst>`_
     - R7's first route and final database, flow/eco.tcl at 55f8deb
     - ECO func and shift sessions (scratch); estimate against extraction on R7's final database
     - --
     - --
     - --
     - R7's shift miss: +22.7 on the ECO's M2 estimate, +1.9 on the platform's wire, -12.3 extracted (FF);
       clock-estimate gap up to 23.5 at 20 endpoints
     - --
     - --
     - --
   * - `R8 <r8_hold_estimates.rst>`_
     - commit 2522c7d, one clean clone
     - GDS, sign-off and hand-off
     - 112,725 placed; 136,695 routed (taps, fill and decap excluded)
     - met at SS, TT and FF (signoff, +7.1); the same in an OpenSTA session with the views' SS SPEF
     - 0
     - met in both modes at SS, TT and FF (signoff, +9.5 at FF)
     - 0
     - 0 (router)
     - 20,612
   * - `E6 <e6_slew_eco.rst>`_
     - R8's final database, flow/final_eco.tcl at 56828ff
     - slew ECO on the final route (scratch); sign-off electrical and slack only
     - --
     - +7.1 (signoff slack, unchanged)
     - --
     - +9.5 at FF (signoff slack, unchanged)
     - --
     - --
     - --
   * - `R9 <r9_slew_eco_split.rst>`_
     - commit e39dfc6, one clean clone; slew ECO, GDS, views and sign-off redone at 4938a0f in the same build
     - GDS, sign-off and hand-off
     - 112,725 placed; 139,246 routed (taps, fill and decap excluded)
     - met at SS, TT and FF (signoff, +17.6)
     - 0
     - -6.0 at FF in the shift mode on 1 endpoint (signoff); func met at every corner
     - 0
     - 0 (router); signoff drc, routing and lvs pass after the split
     - 20,619
   * - `R10 <r10_constant_tree_split.rst>`_
     - commit a55f649, one clean clone; from the ECO on at 43334cf in the same build (the ECO had crashed);
       sign-off again with the pending rows of 19bb9e2
     - GDS, sign-off and hand-off
     - 112,726 placed; 138,852 routed (taps, fill and decap excluded)
     - met at SS, TT and FF (signoff, +9.8)
     - 0
     - met in both modes at SS, TT and FF (signoff, +6.9 at FF)
     - 0
     - 0 (router); signoff drc, routing and lvs pass
     - 20,599
   * - `R11 <r11_release.rst>`_
     - commit d9714a3, one clean clone, no stage restarted; ``--release`` from a second clean clone of d9714a3
     - GDS, sign-off, ``--release`` and hand-off
     - 112,725 placed; 139,558 routed (taps, fill and decap excluded)
     - setup -14.5 at SS on 4 endpoints (signoff), met at TT and FF
     - -0.030 (signoff)
     - met in both modes at SS, TT and FF (signoff, +7.3 at FF)
     - 0
     - 0 (router); signoff drc, routing and lvs pass
     - 20,653
   * - `E7 <e7_final_setup.rst>`_
     - R11's final route, flow/final_eco.tcl with the setup round
     - final-route ECO again (scratch); sign-off slack and electrical only
     - --
     - +21.9 at SS (signoff slack; R11 -14.5)
     - 0
     - +7.3 at FF (signoff slack, unchanged)
     - --
     - --
     - --
   * - `C3 <c3_macro_taps.rst>`_
     - R11's placement, flow/cts.tcl of branch c3-macro-taps (a tap beside the feed's driver for each far
       macro clock buffer)
     - tree stage only (scratch)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - `R12 <r12_release.rst>`_
     - commit 739b782, one clean clone, no stage restarted
     - GDS and sign-off
     - --
     - +13.1 at SS (signoff)
     - 0
     - +13.1 (signoff)
     - 0
     - 0 (router)
     - 20,653
   * - `E8 <e8_refooted_nets.rst>`_
     - R12's databases and extractions; flow/eco.tcl's shift session with the untouched wires kept, then the
       final route (scratch)
     - diagnosis; final route stopped in its first pass (4,605,895 violations, crash)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - `R13c <r13c_refooted_eco.rst>`_
     - commit d7f44f7, clean clone; stages up to the first route taken from R12 by their input stamps; not a
       clean run
     - ECO, final route, GDS, sign-off
     - --
     - +16.1 at SS (signoff)
     - 0
     - +12.0 (signoff)
     - 0
     - 0 (router)
     - 20,654
   * - `M1 <m1_shift_models.rst>`_
     - make place at commit e7f450e; the views' model step of e7f450e and of d0ae341 on its database, without
       parasitics (scratch)
     - Liberty models of both modes at SS, TT and FF
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - `T1 <t1_buffer_reset_bounds.rst>`_
     - commit 0bcf437, scratch bench of the elastic buffers
     - simulation of 600 single resets
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - `R14 <r14_mended_rtl.rst>`_
     - commit 8e976f4 (the five mends before 73657f5), clean clone, empty build
     - timing ECO (func); stopped in the shift ECO or the final route
     - 112,923 placed
     - -2.1 / -1.8 placed; -69.6 first route; -28.8 at the ECO's close (estimate)
     - --
     - met at the ECO's close
     - 0
     - 0 (first route)
     - --
   * - `R15 <r15_mended_signoff.rst>`_
     - commit 68cfd94 (the five mends and the scan-stitching mend), clean clone, empty build
     - sign-off: SIGNOFF FAIL on electrical, slack and clocks
     - 113,099 placed; 139,239 final
     - -25.4 / 0.0 placed; -24.2 first route; -16.2 sign-off
     - -0.161 placed
     - met in both modes at SS, TT and FF (sign-off)
     - 0
     - 0 (router); signoff drc passes
     - 20,832.7 (final)
   * - `E9 <e9_split_driver.rst>`_
     - commit 9a6f88a with the split-driver change to flow/eco.tcl, on R15's first route
     - timing ECO (func and shift)
     - 14,423 added
     - -91.6 at the ECO's close (estimate)
     - --
     - met at the ECO's close
     - --
     - --
     - --
   * - `R16 <r16_clock_balance.rst>`_
     - commits e4d9e8d and eaa332c (the ECO's clock balance, scaled electrical repair and wider legalization), clean clone, empty build
     - sign-off: SIGNOFF FAIL on electrical (13 pins) and on two emptied pending rows
     - 113,099 placed; 139,561 final
     - -25.4 / 0.0 placed; -24.2 first route; +21.4 sign-off
     - -0.161 placed
     - met in both modes at SS, TT and FF (sign-off)
     - 0
     - 0 (router); signoff drc passes
     - 20,863.2 (final)
   * - `R17 <r17_estimate_scale.rst>`_
     - commit 461fac6 (second electrical repair at 2.5 times the estimated capacitance), clean clone with R16's build up to the first route
     - sign-off: SIGNOFF FAIL on clock slew (3 pins, 61.2 ps at TT) and on the emptied electrical pending row
     - 113,099 placed; 139,638 final
     - -25.4 / 0.0 placed; -24.2 first route; +10.3 sign-off
     - -0.161 placed
     - met in both modes at SS, TT and FF (sign-off)
     - 0
     - 0 (router); signoff drc passes
     - 20,881.0 (final)
   * - `R18 <r18_flag_rounds.rst>`_
     - commit 6285599 (the hold buffer's two flag mends; the ECO's clock split of 4f6f7ed), clean clone, empty build
     - final detailed route, stopped (412 violations after its 14th iteration)
     - 113,473 placed
     - -18.5 / 0.0 placed; -178.4 first route; met at the ECO's close (estimate)
     - -0.160 placed
     - met at the ECO's close (estimate)
     - 0
     - 0 (first route)
     - --
   * - `R19 <r19_far_sinks.rst>`_
     - commit a8712b3 (far-sink buffers in the tree stage), clean clone, empty build; stages 1_synth to 4_report at d4e6ef0, whose inputs to them are the same
     - final route (started when the work landed)
     - 113,473 placed
     - -18.5 / 0.0 placed; +0.3 at global route after repair; -90.5 first route; met at the ECO's close (estimate)
     - -0.160 placed
     - -37.3 at FF, first route; met at the ECO's close (estimate)
     - 0
     - 0 (first route)
     - --
   * - `R20 <r20_rebuild.rst>`_
     - commit dc52f61 (the present RTL and flow, as R19's), clean clone, empty build
     - final route (started when the work landed)
     - 113,473 placed
     - -18.5 / 0.0 placed; +0.3 at global route after repair; -90.5 first route; met at the ECO's close (estimate)
     - -0.160 placed
     - -37.3 at FF, first route; met at the ECO's close (estimate)
     - 0
     - 0 (first route)
     - --
   * - `R21 <r21_repair_base.rst>`_
     - commit 5334d09 (stage inputs as R19's and R20's), clean clone, empty build, another machine than R20's
     - timing ECO (func and shift); stopped by hand in the final route
     - 113,473 placed
     - -90.4 first route; met at the ECO's close (estimate)
     - --
     - -37.3 at FF, first route
     - 0
     - 0 (first route)
     - --
   * - `E10 <e10_final_repair.rst>`_
     - flow/final_repair.tcl of commit d9e61ea on R21's first route, scratch margins
     - repair, incremental global route, detailed route of 393 nets with the other wires kept, fill
     - 137 added, 36 resized
     - -39.8 after the repair (the scratch margin was -40)
     - --
     - -29.9 at FF after the repair (the scratch margin was -30)
     - 0
     - 0 after the 0th iteration (E2: 1,975,718 at 30%)
     - --

   * - `R22 <r22_final_repair.rst>`_
     - R21's build (commit 5334d09, to the timing ECO) with commits 86d30e9 to 2e5fce2, whose changes to the stage inputs are in flow/final_repair.tcl alone
     - final route; final-route ECO (choose and apply); its repair session stopped four times, each mended (the last in 57c79d6, not yet run)
     - 113,473 placed; 2 added and 11 resized by the repair (third and fourth tries)
     - -64.9 on the final route's extraction; -26.9 after the swaps; +10.2 after the repair on its view (not routed)
     - --
     - +14.0 at FF on the repair's view
     - 0
     - 0 (final route)
     - --
