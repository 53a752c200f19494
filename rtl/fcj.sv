// Thionville-FCJ top

module fcj
  import fcj_pkg::*;
#(
  parameter int RULES = 4
) (
  // clocks
  input  logic        core_clk,
  input  logic        fab_clk,
  input  logic        rxa_clk,
  input  logic        rxb_clk,
  input  logic        tx_clk,
  input  logic        scan_clk,

  // resets
  input  logic        rst_core_n,
  input  logic        rst_fab_n,
  input  logic        rst_rxa_n,
  input  logic        rst_rxb_n,
  input  logic        rst_tx_n,

  // scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // link A
  input  logic [63:0] rxa_data,
  input  logic [7:0]  rxa_ctrl,
  input  logic        rxa_valid,
  output logic [63:0] txa_data,
  output logic [7:0]  txa_ctrl,

  // link B
  input  logic [63:0] rxb_data,
  input  logic [7:0]  rxb_ctrl,
  input  logic        rxb_valid,
  output logic [63:0] txb_data,
  output logic [7:0]  txb_ctrl,

  // configuration stream
  input  logic [63:0] cfg_tdata,
  input  logic [7:0]  cfg_tkeep,
  input  logic        cfg_tlast,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,

  // event stream
  output logic [63:0] evt_tdata,
  output logic [7:0]  evt_tkeep,
  output logic        evt_tlast,
  output logic        evt_tvalid,
  input  logic        evt_tready
);

  // clock roots
  logic clk_core;
  logic clk_fab;
  logic clk_rxa;
  logic clk_rxb;
  logic clk_tx;

  fcj_clock_mux u_core_clock_mux (.func_clk(core_clk), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk_out(clk_core));
  fcj_clock_mux u_fab_clock_mux  (.func_clk(fab_clk),  .scan_clk(scan_clk), .scan_mode(scan_mode), .clk_out(clk_fab));
  fcj_clock_mux u_rxa_clock_mux  (.func_clk(rxa_clk),  .scan_clk(scan_clk), .scan_mode(scan_mode), .clk_out(clk_rxa));
  fcj_clock_mux u_rxb_clock_mux  (.func_clk(rxb_clk),  .scan_clk(scan_clk), .scan_mode(scan_mode), .clk_out(clk_rxb));
  fcj_clock_mux u_tx_clock_mux   (.func_clk(tx_clk),   .scan_clk(scan_clk), .scan_mode(scan_mode), .clk_out(clk_tx));

  // domain resets
  logic core_rst_n;
  logic fab_rst_n;
  logic rxa_rst_n;
  logic rxb_rst_n;
  logic tx_rst_n;

  fcj_reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_n), .scan_mode(scan_mode), .rst_out_n(core_rst_n));
  fcj_reset_sync u_fab_reset  (.clk(clk_fab),  .rst_in_n(rst_fab_n),  .scan_mode(scan_mode), .rst_out_n(fab_rst_n));
  fcj_reset_sync u_rxa_reset  (.clk(clk_rxa),  .rst_in_n(rst_rxa_n),  .scan_mode(scan_mode), .rst_out_n(rxa_rst_n));
  fcj_reset_sync u_rxb_reset  (.clk(clk_rxb),  .rst_in_n(rst_rxb_n),  .scan_mode(scan_mode), .rst_out_n(rxb_rst_n));
  fcj_reset_sync u_tx_reset   (.clk(clk_tx),   .rst_in_n(rst_tx_n),   .scan_mode(scan_mode), .rst_out_n(tx_rst_n));

  // scan chains are stitched after placement, which also reads scan_in
  assign scan_out = '0;

  // configuration, fab domain
  logic [1:0][RULES-1:0][191:0] rule_value;
  logic [1:0][RULES-1:0][191:0] rule_mask;
  logic [1:0][RULES-1:0][31:0]  rule_control;
  logic [1:0][RULES-1:0][63:0]  rule_rewrite;
  logic [1:0][31:0]             link_control;
  logic [3:0]                   inject_toggle;
  logic [3:0]                   inject_double;
  logic                         ctx_clear_toggle;
  logic                         dbg_req_toggle;
  logic                         dbg_write;
  logic [1:0]                   dbg_way;
  logic [8:0]                   dbg_set;
  logic [127:0]                 dbg_wdata;
  logic                         dbg_ack_toggle;
  logic [127:0]                 dbg_rdata;
  logic                         cnt_req_toggle;
  logic                         cnt_req_clear;
  logic [7:0]                   cnt_req_index;
  logic                         cnt_ack_toggle;
  logic [63:0]                  cnt_rdata;

  // status, core domain
  logic [1:0][RULES-1:0][31:0]  hit_count;
  logic [1:0][7:0]              credit_outstanding;
  logic                         ctx_clear_busy;

  // events, core domain
  logic [EV_SOURCES-1:0]        ev_valid;
  logic [EV_SOURCES-1:0][7:0]   ev_code;
  logic [EV_SOURCES-1:0][47:0]  ev_data;

  // configuration responses, fab domain
  logic                         cfg_rsp_valid;
  logic                         cfg_rsp_ready;
  logic [1:0]                   cfg_rsp_beats;
  logic [2:0][63:0]             cfg_rsp_data;
  logic [31:0]                  ev_lost_count;

  // receive buffers to parsers, index 0 is direction AB
  logic [1:0]        rx_valid;
  pair_t [1:0]       rx_pair;
  logic [1:0]        rx_cut;

  fcj_rx_elastic u_rx_a (
    .wr_clk        (clk_rxa),
    .wr_rst_n      (rxa_rst_n),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .phy_data      (rxa_data),
    .phy_ctrl      (rxa_ctrl),
    .phy_valid     (rxa_valid),
    .inject_toggle (inject_toggle[0]),
    .inject_double (inject_double[0]),
    .rd_valid      (rx_valid[DIR_AB]),
    .rd_pair       (rx_pair[DIR_AB]),
    .rd_cut        (rx_cut[DIR_AB]),
    .ev_valid      (ev_valid[EV_SRC_RX + 0]),
    .ev_code       (ev_code[EV_SRC_RX + 0]),
    .ev_data       (ev_data[EV_SRC_RX + 0])
  );

  fcj_rx_elastic u_rx_b (
    .wr_clk        (clk_rxb),
    .wr_rst_n      (rxb_rst_n),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .phy_data      (rxb_data),
    .phy_ctrl      (rxb_ctrl),
    .phy_valid     (rxb_valid),
    .inject_toggle (inject_toggle[1]),
    .inject_double (inject_double[1]),
    .rd_valid      (rx_valid[DIR_BA]),
    .rd_pair       (rx_pair[DIR_BA]),
    .rd_cut        (rx_cut[DIR_BA]),
    .ev_valid      (ev_valid[EV_SRC_RX + 1]),
    .ev_code       (ev_code[EV_SRC_RX + 1]),
    .ev_data       (ev_data[EV_SRC_RX + 1])
  );

  // parsers to editors and jam engines
  logic [1:0]             pw_valid;
  pair_t [1:0]            pw_pair;
  logic [1:0][1:0]        pw_sof;
  logic [1:0][1:0]        pw_eof;
  logic [1:0][1:0]        pw_rrdy;
  logic [1:0][3:0]        pw_frame_id;
  logic [1:0]             hdr_valid;
  logic [1:0][5:0][31:0]  hdr_words;
  logic [1:0][3:0]        hdr_frame_id;
  logic [1:0]             eof_valid;
  logic [1:0][3:0]        eof_frame_id;
  logic [1:0]             eof_crc_ok;
  logic [1:0][1:0]        rrdy_count;

  fcj_parser u_parser_ab (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid[DIR_AB]),
    .rx_pair      (rx_pair[DIR_AB]),
    .rx_cut       (rx_cut[DIR_AB]),
    .out_valid    (pw_valid[DIR_AB]),
    .out_pair     (pw_pair[DIR_AB]),
    .out_sof      (pw_sof[DIR_AB]),
    .out_eof      (pw_eof[DIR_AB]),
    .out_rrdy     (pw_rrdy[DIR_AB]),
    .out_frame_id (pw_frame_id[DIR_AB]),
    .hdr_valid    (hdr_valid[DIR_AB]),
    .hdr_words    (hdr_words[DIR_AB]),
    .hdr_frame_id (hdr_frame_id[DIR_AB]),
    .eof_valid    (eof_valid[DIR_AB]),
    .eof_frame_id (eof_frame_id[DIR_AB]),
    .eof_crc_ok   (eof_crc_ok[DIR_AB]),
    .rrdy_count   (rrdy_count[DIR_AB]),
    .ev_valid     (ev_valid[EV_SRC_PARSER + 0]),
    .ev_code      (ev_code[EV_SRC_PARSER + 0]),
    .ev_data      (ev_data[EV_SRC_PARSER + 0])
  );

  fcj_parser u_parser_ba (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rx_valid     (rx_valid[DIR_BA]),
    .rx_pair      (rx_pair[DIR_BA]),
    .rx_cut       (rx_cut[DIR_BA]),
    .out_valid    (pw_valid[DIR_BA]),
    .out_pair     (pw_pair[DIR_BA]),
    .out_sof      (pw_sof[DIR_BA]),
    .out_eof      (pw_eof[DIR_BA]),
    .out_rrdy     (pw_rrdy[DIR_BA]),
    .out_frame_id (pw_frame_id[DIR_BA]),
    .hdr_valid    (hdr_valid[DIR_BA]),
    .hdr_words    (hdr_words[DIR_BA]),
    .hdr_frame_id (hdr_frame_id[DIR_BA]),
    .eof_valid    (eof_valid[DIR_BA]),
    .eof_frame_id (eof_frame_id[DIR_BA]),
    .eof_crc_ok   (eof_crc_ok[DIR_BA]),
    .rrdy_count   (rrdy_count[DIR_BA]),
    .ev_valid     (ev_valid[EV_SRC_PARSER + 1]),
    .ev_code      (ev_code[EV_SRC_PARSER + 1]),
    .ev_data      (ev_data[EV_SRC_PARSER + 1])
  );

  // jam engines, context engine and counters
  logic [1:0]             ctx_req_valid;
  ctx_request_t [1:0]     ctx_req;
  logic [1:0]             ctx_req_ready;
  logic [1:0]             ctx_rsp_valid;
  ctx_response_t [1:0]    ctx_rsp;
  logic [1:0]             ctx_verdict_valid;
  logic [1:0]             ctx_verdict_ok;
  logic [1:0]             cnt_upd_valid;
  logic [1:0][7:0]        cnt_upd_index;
  logic [1:0]             cnt_upd_jam;

  // jam engines to editors
  logic [1:0]             dec_valid;
  logic [1:0][3:0]        dec_frame_id;
  logic [1:0][2:0]        dec_action;
  logic [1:0][7:0]        dec_param;
  logic [1:0][2:0]        dec_rewrite_word;
  logic [1:0][63:0]       dec_rewrite;
  logic [1:0]             abts_valid;
  logic [1:0][5:0][31:0]  abts_header;
  logic [1:0]             abts_ready;
  logic [1:0]             hold_room;
  logic [1:0]             frame_sent;
  logic [1:0]             rrdy_drop_req;
  logic [1:0]             rrdy_dropped;
  logic [1:0]             tx_fill_two;

  fcj_jam #(.RULES(RULES)) u_jam_ab (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rule_value        (rule_value[DIR_AB]),
    .rule_mask         (rule_mask[DIR_AB]),
    .rule_control      (rule_control[DIR_AB]),
    .rule_rewrite      (rule_rewrite[DIR_AB]),
    .link_control      (link_control[DIR_AB]),
    .hit_count         (hit_count[DIR_AB]),
    .credit_outstanding(credit_outstanding[DIR_AB]),
    .hdr_valid         (hdr_valid[DIR_AB]),
    .hdr_words         (hdr_words[DIR_AB]),
    .hdr_frame_id      (hdr_frame_id[DIR_AB]),
    .eof_valid         (eof_valid[DIR_AB]),
    .eof_frame_id      (eof_frame_id[DIR_AB]),
    .eof_crc_ok        (eof_crc_ok[DIR_AB]),
    .clear_busy        (ctx_clear_busy),
    .ctx_req_valid     (ctx_req_valid[DIR_AB]),
    .ctx_req           (ctx_req[DIR_AB]),
    .ctx_req_ready     (ctx_req_ready[DIR_AB]),
    .ctx_rsp_valid     (ctx_rsp_valid[DIR_AB]),
    .ctx_rsp           (ctx_rsp[DIR_AB]),
    .ctx_verdict_valid (ctx_verdict_valid[DIR_AB]),
    .ctx_verdict_ok    (ctx_verdict_ok[DIR_AB]),
    .cnt_upd_valid     (cnt_upd_valid[DIR_AB]),
    .cnt_upd_index     (cnt_upd_index[DIR_AB]),
    .cnt_upd_jam       (cnt_upd_jam[DIR_AB]),
    .rrdy_count        (rrdy_count[DIR_BA]),
    .rrdy_drop_req     (rrdy_drop_req[DIR_AB]),
    .rrdy_dropped      (rrdy_dropped[DIR_AB]),
    .frame_sent        (frame_sent[DIR_AB]),
    .dec_valid         (dec_valid[DIR_AB]),
    .dec_frame_id      (dec_frame_id[DIR_AB]),
    .dec_action        (dec_action[DIR_AB]),
    .dec_param         (dec_param[DIR_AB]),
    .dec_rewrite_word  (dec_rewrite_word[DIR_AB]),
    .dec_rewrite       (dec_rewrite[DIR_AB]),
    .abts_valid        (abts_valid[DIR_AB]),
    .abts_header       (abts_header[DIR_AB]),
    .abts_ready        (abts_ready[DIR_AB]),
    .hold_room         (hold_room[DIR_AB]),
    .ev_valid          (ev_valid[EV_SRC_JAM + 0]),
    .ev_code           (ev_code[EV_SRC_JAM + 0]),
    .ev_data           (ev_data[EV_SRC_JAM + 0])
  );

  fcj_jam #(.RULES(RULES)) u_jam_ba (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .rule_value        (rule_value[DIR_BA]),
    .rule_mask         (rule_mask[DIR_BA]),
    .rule_control      (rule_control[DIR_BA]),
    .rule_rewrite      (rule_rewrite[DIR_BA]),
    .link_control      (link_control[DIR_BA]),
    .hit_count         (hit_count[DIR_BA]),
    .credit_outstanding(credit_outstanding[DIR_BA]),
    .hdr_valid         (hdr_valid[DIR_BA]),
    .hdr_words         (hdr_words[DIR_BA]),
    .hdr_frame_id      (hdr_frame_id[DIR_BA]),
    .eof_valid         (eof_valid[DIR_BA]),
    .eof_frame_id      (eof_frame_id[DIR_BA]),
    .eof_crc_ok        (eof_crc_ok[DIR_BA]),
    .clear_busy        (ctx_clear_busy),
    .ctx_req_valid     (ctx_req_valid[DIR_BA]),
    .ctx_req           (ctx_req[DIR_BA]),
    .ctx_req_ready     (ctx_req_ready[DIR_BA]),
    .ctx_rsp_valid     (ctx_rsp_valid[DIR_BA]),
    .ctx_rsp           (ctx_rsp[DIR_BA]),
    .ctx_verdict_valid (ctx_verdict_valid[DIR_BA]),
    .ctx_verdict_ok    (ctx_verdict_ok[DIR_BA]),
    .cnt_upd_valid     (cnt_upd_valid[DIR_BA]),
    .cnt_upd_index     (cnt_upd_index[DIR_BA]),
    .cnt_upd_jam       (cnt_upd_jam[DIR_BA]),
    .rrdy_count        (rrdy_count[DIR_AB]),
    .rrdy_drop_req     (rrdy_drop_req[DIR_BA]),
    .rrdy_dropped      (rrdy_dropped[DIR_BA]),
    .frame_sent        (frame_sent[DIR_BA]),
    .dec_valid         (dec_valid[DIR_BA]),
    .dec_frame_id      (dec_frame_id[DIR_BA]),
    .dec_action        (dec_action[DIR_BA]),
    .dec_param         (dec_param[DIR_BA]),
    .dec_rewrite_word  (dec_rewrite_word[DIR_BA]),
    .dec_rewrite       (dec_rewrite[DIR_BA]),
    .abts_valid        (abts_valid[DIR_BA]),
    .abts_header       (abts_header[DIR_BA]),
    .abts_ready        (abts_ready[DIR_BA]),
    .hold_room         (hold_room[DIR_BA]),
    .ev_valid          (ev_valid[EV_SRC_JAM + 1]),
    .ev_code           (ev_code[EV_SRC_JAM + 1]),
    .ev_data           (ev_data[EV_SRC_JAM + 1])
  );

  fcj_context u_context (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .req_valid      (ctx_req_valid),
    .req            (ctx_req),
    .req_ready      (ctx_req_ready),
    .rsp_valid      (ctx_rsp_valid),
    .rsp            (ctx_rsp),
    .verdict_valid  (ctx_verdict_valid),
    .verdict_ok     (ctx_verdict_ok),
    .clear_toggle   (ctx_clear_toggle),
    .clear_busy     (ctx_clear_busy),
    .dbg_req_toggle (dbg_req_toggle),
    .dbg_write      (dbg_write),
    .dbg_way        (dbg_way),
    .dbg_set        (dbg_set),
    .dbg_wdata      (dbg_wdata),
    .dbg_ack_toggle (dbg_ack_toggle),
    .dbg_rdata      (dbg_rdata),
    .ev_valid       (ev_valid[EV_SRC_CONTEXT]),
    .ev_code        (ev_code[EV_SRC_CONTEXT]),
    .ev_data        (ev_data[EV_SRC_CONTEXT])
  );

  fcj_counters u_counters (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .upd_valid      (cnt_upd_valid),
    .upd_index      (cnt_upd_index),
    .upd_jam        (cnt_upd_jam),
    .acc_req_toggle (cnt_req_toggle),
    .acc_clear      (cnt_req_clear),
    .acc_index      (cnt_req_index),
    .acc_ack_toggle (cnt_ack_toggle),
    .acc_rdata      (cnt_rdata)
  );

  // editors to transmit buffers
  logic [1:0]        tx_wr_valid;
  pair_t [1:0]       tx_wr_pair;
  logic [1:0]        tx_wr_ready;
  logic [1:0][5:0]   tx_wr_free;

  fcj_editor u_editor_ab (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (pw_valid[DIR_AB]),
    .in_pair          (pw_pair[DIR_AB]),
    .in_sof           (pw_sof[DIR_AB]),
    .in_eof           (pw_eof[DIR_AB]),
    .in_rrdy          (pw_rrdy[DIR_AB]),
    .in_frame_id      (pw_frame_id[DIR_AB]),
    .dec_valid        (dec_valid[DIR_AB]),
    .dec_frame_id     (dec_frame_id[DIR_AB]),
    .dec_action       (dec_action[DIR_AB]),
    .dec_param        (dec_param[DIR_AB]),
    .dec_rewrite_word (dec_rewrite_word[DIR_AB]),
    .dec_rewrite      (dec_rewrite[DIR_AB]),
    .abts_valid       (abts_valid[DIR_AB]),
    .abts_header      (abts_header[DIR_AB]),
    .abts_ready       (abts_ready[DIR_AB]),
    .hold_room        (hold_room[DIR_AB]),
    .rrdy_drop_req    (rrdy_drop_req[DIR_BA]),
    .rrdy_dropped     (rrdy_dropped[DIR_BA]),
    .frame_sent       (frame_sent[DIR_AB]),
    .tx_fill_two      (tx_fill_two[DIR_AB]),
    .fill_two         (link_control[DIR_AB][9]),
    .tx_ready         (tx_wr_ready[DIR_AB]),
    .tx_free          (tx_wr_free[DIR_AB]),
    .tx_valid         (tx_wr_valid[DIR_AB]),
    .tx_pair          (tx_wr_pair[DIR_AB]),
    .ev_valid         (ev_valid[EV_SRC_EDITOR + 0]),
    .ev_code          (ev_code[EV_SRC_EDITOR + 0]),
    .ev_data          (ev_data[EV_SRC_EDITOR + 0])
  );

  fcj_editor u_editor_ba (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (pw_valid[DIR_BA]),
    .in_pair          (pw_pair[DIR_BA]),
    .in_sof           (pw_sof[DIR_BA]),
    .in_eof           (pw_eof[DIR_BA]),
    .in_rrdy          (pw_rrdy[DIR_BA]),
    .in_frame_id      (pw_frame_id[DIR_BA]),
    .dec_valid        (dec_valid[DIR_BA]),
    .dec_frame_id     (dec_frame_id[DIR_BA]),
    .dec_action       (dec_action[DIR_BA]),
    .dec_param        (dec_param[DIR_BA]),
    .dec_rewrite_word (dec_rewrite_word[DIR_BA]),
    .dec_rewrite      (dec_rewrite[DIR_BA]),
    .abts_valid       (abts_valid[DIR_BA]),
    .abts_header      (abts_header[DIR_BA]),
    .abts_ready       (abts_ready[DIR_BA]),
    .hold_room        (hold_room[DIR_BA]),
    .rrdy_drop_req    (rrdy_drop_req[DIR_AB]),
    .rrdy_dropped     (rrdy_dropped[DIR_AB]),
    .frame_sent       (frame_sent[DIR_BA]),
    .tx_fill_two      (tx_fill_two[DIR_BA]),
    .fill_two         (link_control[DIR_BA][9]),
    .tx_ready         (tx_wr_ready[DIR_BA]),
    .tx_free          (tx_wr_free[DIR_BA]),
    .tx_valid         (tx_wr_valid[DIR_BA]),
    .tx_pair          (tx_wr_pair[DIR_BA]),
    .ev_valid         (ev_valid[EV_SRC_EDITOR + 1]),
    .ev_code          (ev_code[EV_SRC_EDITOR + 1]),
    .ev_data          (ev_data[EV_SRC_EDITOR + 1])
  );

  // transmit buffers: direction AB leaves on link B
  fcj_tx_elastic u_tx_b (
    .wr_clk        (clk_core),
    .wr_rst_n      (core_rst_n),
    .rd_clk        (clk_tx),
    .rd_rst_n      (tx_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .wr_valid      (tx_wr_valid[DIR_AB]),
    .wr_pair       (tx_wr_pair[DIR_AB]),
    .wr_ready      (tx_wr_ready[DIR_AB]),
    .wr_free       (tx_wr_free[DIR_AB]),
    .fill_two      (tx_fill_two[DIR_AB]),
    .inject_toggle (inject_toggle[3]),
    .inject_double (inject_double[3]),
    .phy_data      (txb_data),
    .phy_ctrl      (txb_ctrl),
    .ev_valid      (ev_valid[EV_SRC_TX + 0]),
    .ev_code       (ev_code[EV_SRC_TX + 0]),
    .ev_data       (ev_data[EV_SRC_TX + 0])
  );

  fcj_tx_elastic u_tx_a (
    .wr_clk        (clk_core),
    .wr_rst_n      (core_rst_n),
    .rd_clk        (clk_tx),
    .rd_rst_n      (tx_rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .wr_valid      (tx_wr_valid[DIR_BA]),
    .wr_pair       (tx_wr_pair[DIR_BA]),
    .wr_ready      (tx_wr_ready[DIR_BA]),
    .wr_free       (tx_wr_free[DIR_BA]),
    .fill_two      (tx_fill_two[DIR_BA]),
    .inject_toggle (inject_toggle[2]),
    .inject_double (inject_double[2]),
    .phy_data      (txa_data),
    .phy_ctrl      (txa_ctrl),
    .ev_valid      (ev_valid[EV_SRC_TX + 1]),
    .ev_code       (ev_code[EV_SRC_TX + 1]),
    .ev_data       (ev_data[EV_SRC_TX + 1])
  );

  // configuration and events
  fcj_config #(.RULES(RULES)) u_config (
    .clk                (clk_fab),
    .rst_n              (fab_rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .s_tdata            (cfg_tdata),
    .s_tkeep            (cfg_tkeep),
    .s_tlast            (cfg_tlast),
    .s_tvalid           (cfg_tvalid),
    .s_tready           (cfg_tready),
    .rule_value         (rule_value),
    .rule_mask          (rule_mask),
    .rule_control       (rule_control),
    .rule_rewrite       (rule_rewrite),
    .link_control       (link_control),
    .inject_toggle      (inject_toggle),
    .inject_double      (inject_double),
    .ctx_clear_toggle   (ctx_clear_toggle),
    .ctx_clear_busy     (ctx_clear_busy),
    .dbg_req_toggle     (dbg_req_toggle),
    .dbg_write          (dbg_write),
    .dbg_way            (dbg_way),
    .dbg_set            (dbg_set),
    .dbg_wdata          (dbg_wdata),
    .dbg_ack_toggle     (dbg_ack_toggle),
    .dbg_rdata          (dbg_rdata),
    .cnt_req_toggle     (cnt_req_toggle),
    .cnt_req_clear      (cnt_req_clear),
    .cnt_req_index      (cnt_req_index),
    .cnt_ack_toggle     (cnt_ack_toggle),
    .cnt_rdata          (cnt_rdata),
    .hit_count          (hit_count),
    .credit_outstanding (credit_outstanding),
    .ev_lost_count      (ev_lost_count),
    .rsp_valid          (cfg_rsp_valid),
    .rsp_ready          (cfg_rsp_ready),
    .rsp_beats          (cfg_rsp_beats),
    .rsp_data           (cfg_rsp_data)
  );

  fcj_events u_events (
    .core_clk   (clk_core),
    .core_rst_n (core_rst_n),
    .fab_clk    (clk_fab),
    .fab_rst_n  (fab_rst_n),
    .scan_en    (scan_en),
    .ev_valid   (ev_valid),
    .ev_code    (ev_code),
    .ev_data    (ev_data),
    .lost_count (ev_lost_count),
    .rsp_valid  (cfg_rsp_valid),
    .rsp_ready  (cfg_rsp_ready),
    .rsp_beats  (cfg_rsp_beats),
    .rsp_data   (cfg_rsp_data),
    .m_tdata    (evt_tdata),
    .m_tkeep    (evt_tkeep),
    .m_tlast    (evt_tlast),
    .m_tvalid   (evt_tvalid),
    .m_tready   (evt_tready)
  );

endmodule
