# Thionville-FCJ flow settings

# common
set design_top fcj
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/fcj"}]
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set flow_threads 8
set vt_tags {R L SL}
set corners {ss ff}
set corner_tag(ss) SS
set corner_tag(ff) FF
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_32x46}

# synthesis
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth_flop_cell DFFHQNx1_ASAP7_75t_R
set synth_tie_high {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low {TIELOx1_ASAP7_75t_R L}
set synth_buffer {BUFx2_ASAP7_75t_R A Y}
set synth_delay_target_ps 900
set slvt_share_limit 0.28

# floorplan
set target_utilization 0.53
# standard-cell area of the routed design over the floorplan's estimate: run R2 grew 1.19 (20,491.5 um2 routed,
# with the timing ECO's cells and 24,489 hold buffers, over an estimate of 17,178 um2), which put its
# utilization at 56.01% with the outline sized for 1.08 (run B2, before the ECO existed)
set cell_area_growth 1.19
# The outline is fixed since RTL freeze (run R3): 309.744 x 221.400 um, 5,736 sites by 820 rows, the core is
# the die. It is what the derivation above gave for R3's synthesized netlist (the specification's floorplan
# section); floorplan.tcl still prints the derived size beside it, but an upstream change no longer moves it.
set core_width_fixed 309.744
set core_height_fixed 221.400
set utilization_tolerance 0.02
set aspect_ratio 1.4
set keepout_size 24.0
set pin_channel 14.0
set counters_gap 2.16
set hold_band {30.0 72.0}
set regfile_band_y 10.0
set south_pin_start 24.0
set edge_row_margin 0.54
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set routing_layers M2-M7
set macro_halo 1.0
set mouth_depth 4.0
set tap_distance 25
set scan_flop SDFHx1_ASAP7_75t_R
set scan_exempt_pattern {*.stage2$*}
set scan_chains 16

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 21.6
set m8_width 1.6
# M8 and M9 carry no signal: at 10.8 um they bring the feed within 5.4 um of any point (run R1 drew up to
# 4 mA along 12 um of M8 to the next M9 strap)
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8

# placement
set place_density 0.62
set place_timing_driven 1
set setup_margin_ps 0
set hold_margin_ps 10
set max_slvt_share 0.28
