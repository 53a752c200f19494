# Thionville-FCJ limits, as the specification states them
kind = "block"
kit = "asap7"

# planned size ceiling: twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Gray pointer buses are bounded to one destination period
[timing]
max_delay_ns = 1.176

# functional clocks, setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["rxa_clk", "rxb_clk", "tx_clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.03528]

# scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PHY ports, 470 ps of 1,176
[[timing.port]]
name = ["rxa_data*", "rxa_ctrl*", "rxa_valid", "rxb_data*", "rxb_ctrl*", "rxb_valid"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["txa_data*", "txa_ctrl*", "txb_data*", "txb_ctrl*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# AXI4-Stream ports, 1,000 ps of fab_clk
[[timing.port]]
name = ["cfg_t*", "evt_t*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 1.8
fakeregfile_32x46 = 0.8

# both directions at line rate with minimum-size frames
[[goal]]
figure = "bench_line_rate_pct"
min = 100

# outline fixed at RTL freeze: 309.744 x 221.400 um, 1.4:1, the core is the die
[[goal]]
figure = "die_area_um2"
min = 68570
max = 68585
