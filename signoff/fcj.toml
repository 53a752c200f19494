# Thionville-FCJ sign-off configuration
include = "signoff/fcj.limits.toml"
design = "design.json"
patience = 4

# fab_clk is core_clk divided by two from the same PLL, rising edges aligned
related_clocks = [["core_clk", "fab_clk"]]

[files]
synth = "build/fcj/1_synth.v"
odb = "build/fcj/6_final.odb"
gds = "build/fcj/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drivers and loads of the specification
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# scan
[[inserted]]
hold = { scan_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are inserted after synthesis; functional mode holds scan_mode and scan_en at 0"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.rd_gray", "u_rx_a.u_wr_pointer_sync.d", "u_rx_b.rd_gray", "u_rx_b.u_wr_pointer_sync.d",
  "u_tx_a.wr_gray", "u_tx_a.rd_gray", "u_tx_a.eof_gray", "u_tx_b.wr_gray", "u_tx_b.rd_gray", "u_tx_b.eof_gray"]
reason = "elastic-buffer pointers in Gray code, each through a two-flop fcj_sync and bounded to 1.0 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_a.rd_run", "u_rx_a.u_rd_reset.peer_run_in", "u_rx_b.rd_run", "u_rx_b.u_rd_reset.peer_run_in",
  "u_tx_a.rd_run", "u_tx_a.u_rd_reset.peer_run_in", "u_tx_b.rd_run", "u_tx_b.u_rd_reset.peer_run_in"]
reason = "run flags of the elastic buffers' reset handshake, levels that change only while the other side holds its pointer"

[[crossing]]
scheme = "synchroniser"
from = ["inject_double", "inject_toggle", "u_rx_a.overflow_toggle", "u_rx_b.overflow_toggle", "u_tx_a.event_toggle",
  "u_tx_b.event_toggle", "u_editor_ab.tx_fill_two", "u_editor_ba.tx_fill_two"]
reason = "toggle events (ECC injection, overflow and buffer events) and the static fill-word setting, each one bit through a two-flop fcj_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fab_n", "rst_rxa_n", "rst_rxb_n", "rst_tx_n"]
to = ["u_core_reset.stage1", "u_fab_reset.stage1", "u_rxa_reset.stage1", "u_rxb_reset.stage1", "u_tx_reset.stage1"]
reason = "asynchronous reset inputs, each asserted and released through its domain's two-stage fcj_reset_sync"

# event stream byte enables
[[allow]]
what = "constant_output"
names = ["evt_tkeep*"]
reason = "every event-stream beat carries eight valid bytes, so evt_tkeep is all ones as the interface states"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to the next; each is open while its launching clock is low"

# scan data ports in functional mode: they carry nothing, and the whole period lies inside the block
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# scan shift: every port is timed against scan_clk with 4,000 ps of the 10,000 ps period outside
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode", "rxa_*", "rxb_*", "cfg_t*", "evt_tready", "rst_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*", "txa_*", "txb_*", "cfg_tready", "evt_t*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# faults of this project, each planted in a copy and caught by the bench
[[fault]]
patch = "tests/cases/faults/parser_event_detail.patch"
fails = "bench"
