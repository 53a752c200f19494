# Thionville-FCJ scan shift mode

# scan clock, which every fcj_clock_mux passes to its tree
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold scan_mode high, so every clock root is scan_clk and every synchronized reset is inactive.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan_en high, so every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Park the functional clocks low: the clock muxes do not select them in this mode.
set_case_analysis 0 [get_ports {core_clk fab_clk rxa_clk rxb_clk tx_clk}]

source constraints/fcj_common.sdc
source /opt/signoff/sdc.tcl

# scan ports: 4,000 ps of the 10,000 ps period outside the block each way
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# scan_en also switches between shift and capture on scan_clk, so it keeps the scan budget although this mode holds it
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# other data ports, held or driven by the tester on scan_clk with the same budget
set held_inputs [concat $link_a_inputs $link_b_inputs $stream_inputs $reset_ports]
set_input_delay {*}$outside -max 4000 $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set_output_delay {*}$outside -max 4000 [concat $link_outputs $stream_outputs]
set_output_delay {*}$outside -min 0 [concat $link_outputs $stream_outputs]
