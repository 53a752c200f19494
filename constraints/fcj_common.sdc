# Thionville-FCJ constraints common to both modes

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so their own delays take 10% both ways at every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# link ports
set link_a_inputs [get_ports {rxa_data* rxa_ctrl* rxa_valid}]
set link_b_inputs [get_ports {rxb_data* rxb_ctrl* rxb_valid}]
set link_outputs [get_ports {txa_data* txa_ctrl* txb_data* txb_ctrl*}]
set stream_inputs [get_ports {cfg_tdata* cfg_tkeep* cfg_tlast cfg_tvalid evt_tready}]
set stream_outputs [get_ports {cfg_tready evt_tdata* evt_tkeep* evt_tlast evt_tvalid}]
set reset_ports [get_ports {rst_core_n rst_fab_n rst_rxa_n rst_rxb_n rst_tx_n}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Return the data pins of synchronizer first stages (stage1 of fcj_sync and fcj_reset_sync) that the clocks sample.
proc first_stage_inputs {clock_names} {
  set sampled {}
  foreach pin [all_registers -data_pins -clock [get_clocks $clock_names]] {
    dict set sampled [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [get_pins -quiet {*.stage1*/D}] {
    if {[dict exists $sampled [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no synchronizer first stage is sampled by $clock_names"
  }
  return $pins
}
