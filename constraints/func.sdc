# Thionville-FCJ functional mode

# core and fabric clocks, one PLL, rising edges aligned
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]

# PHY clocks, asynchronous to each other and to the core
create_clock -name rxa_clk -period 1176 [get_ports rxa_clk]
create_clock -name rxb_clk -period 1176 [get_ports rxb_clk]
create_clock -name tx_clk -period 1176 [get_ports tx_clk]
set_clock_uncertainty -setup 35.28 [get_clocks {rxa_clk rxb_clk tx_clk}]

set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan_mode low, so each fcj_clock_mux passes its functional clock and every reset synchronizer acts.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low, so scan flops capture their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/fcj_common.sdc
source /opt/signoff/sdc.tcl

# link A receive
set outside [at_mean_arrival rxa_clk]
set_input_delay {*}$outside -max 470 $link_a_inputs
set_input_delay {*}$outside -min 0 $link_a_inputs

# link B receive
set outside [at_mean_arrival rxb_clk]
set_input_delay {*}$outside -max 470 $link_b_inputs
set_input_delay {*}$outside -min 0 $link_b_inputs

# link A and B transmit
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 470 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# configuration and event streams
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 1000 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 1000 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# reset ports, each referred to its own domain
set_input_delay 0 -clock core_clk [get_ports rst_core_n]
set_input_delay 0 -clock fab_clk [get_ports rst_fab_n]
set_input_delay 0 -clock rxa_clk [get_ports rst_rxa_n]
set_input_delay 0 -clock rxb_clk [get_ports rst_rxb_n]
set_input_delay 0 -clock tx_clk [get_ports rst_tx_n]

# Reset ports are asynchronous and enter only through fcj_reset_sync: bound them to 1.0 ns like every other crossing, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Park scan_clk low: the tester runs it only in shift mode, and the clock muxes do not select it here.
set_case_analysis 0 [get_ports scan_clk]

# Scan data ports carry nothing in functional mode. They are timed as core_clk ports with the whole period inside
# the block, counted from the registers' mean clock arrival like every other port; shift.sdc gives them their
# real budget.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0 $scan_inputs
set_output_delay {*}$outside 0 $scan_outputs

# Bound the scan chains' paths from the scan inputs and from the lockup latches to 1.0 ns, like every other
# crossing, with no hold check: scan_en holds every scan flop on its D input here, and these paths enter flops
# of another clock domain (a chain's first flop, the flop after a lockup). shift.sdc times them against
# scan_clk. The lockup latches exist once the chains are stitched.
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 1000 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}

# Crossings into the core and fabric domains (Gray write pointers of the receive buffers, read pointers of the transmit buffers,
# cross-side resets) are bounded to 1.0 ns with no hold check: the buffer depth assumes one destination period and two stages.
set into_core [first_stage_inputs {core_clk fab_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {rxa_clk rxb_clk tx_clk}] -to $into_core
set_false_path -hold -from [get_clocks {rxa_clk rxb_clk tx_clk}] -to $into_core

# Crossings into link A receive (read pointer, core reset, error injection from the fabric) take the same 1.0 ns bound.
set into_rxa [first_stage_inputs rxa_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {core_clk fab_clk rxb_clk tx_clk}] -to $into_rxa
set_false_path -hold -from [get_clocks {core_clk fab_clk rxb_clk tx_clk}] -to $into_rxa

# Crossings into link B receive take the same 1.0 ns bound.
set into_rxb [first_stage_inputs rxb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {core_clk fab_clk rxa_clk tx_clk}] -to $into_rxb
set_false_path -hold -from [get_clocks {core_clk fab_clk rxa_clk tx_clk}] -to $into_rxb

# Crossings into the transmit side (write pointers, fill control, core reset, error injection) take the same 1.0 ns bound.
set into_tx [first_stage_inputs tx_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {core_clk fab_clk rxa_clk rxb_clk}] -to $into_tx
set_false_path -hold -from [get_clocks {core_clk fab_clk rxa_clk rxb_clk}] -to $into_tx
