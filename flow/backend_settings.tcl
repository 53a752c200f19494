# Thionville-FCJ back-end settings

# corners and modes
set corner_tag(tt) TT
set view_corners {ss tt ff}
set flow_modes {func shift}
set mode_sdc(func) constraints/func.sdc
set mode_sdc(shift) constraints/shift.sdc

# clock tree
set clock_domains {
  core_clk u_core_clock_mux
  fab_clk u_fab_clock_mux
  rxa_clk u_rxa_clock_mux
  rxb_clk u_rxb_clock_mux
  tx_clk u_tx_clock_mux
}
set balanced_clocks {core_clk fab_clk}
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
# Leaf clusters of at most 25 sinks within 50 um: run R1's clusters of 50 within 100 um gave 64 to 260 ps of
# slew at TT on 1,733 register clock pins, all on BUFx16f leaf nets, against sign-off's 60 ps
set cts_cluster_size 25
set cts_cluster_diameter 50
# Buffers every 50 um along the tree's branches, and long clock wires repaired by the tree builder: at 100 um
# the upper nets of run R3's trees spanned up to 266 um and took up to 144 ps a stage
set cts_buffer_distance 50
# Clock gates split into groups of at most 24 registers within 50 um, as the tree's leaf clusters
set gate_group_size 24
set gate_group_diameter 50
# The builder groups the gate copies as macro sinks, by default up to 168 um apart (run R4: one copy 266 um
# from its leaf)
set cts_gate_cluster_size 10
set cts_gate_cluster_diameter 50
set balance_buffer BUFx4_ASAP7_75t_L
set clock_cell_swaps {ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_SL AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL}
set balance_tolerance_ps 8
set balance_step_ps 26
set clock_wire_layer M5
set trunk_layers {M6 M7}
set macro_clock_pins {clk wclk rclk}
set skew_limit_ps 80
set insertion_limit_ps 350

# repair after the tree
set cts_setup_margin_ps 0
set cts_hold_margin_ps 5
set hold_buffer_share_limit 0.10
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL*}

# routing
set route_signal_layers M2-M7
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
# Fill each threshold flavour's gaps with its own cells: the filler placer wants every implant layer covered
set fill_cells {}
foreach vt $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# views
set rcx_rules $platform_dir/rcx_patterns.rules
