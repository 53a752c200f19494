{
  "top": "fcj",
  "files": [
    "rtl/fcj_pkg.sv",
    "rtl/fcj_sync.sv",
    "rtl/fcj_reset_sync.sv",
    "rtl/fcj_clock_gate.sv",
    "rtl/fcj_clock_mux.sv",
    "rtl/fcj_sram_256x128.sv",
    "rtl/fcj_sram_256x64.sv",
    "rtl/fcj_regfile_32x46.sv",
    "rtl/fcj_secded_encode.sv",
    "rtl/fcj_secded_decode.sv",
    "rtl/fcj_elastic_reset.sv",
    "rtl/fcj_word_class.sv",
    "rtl/fcj_event_pick.sv",
    "rtl/fcj_rx_elastic.sv",
    "rtl/fcj_tx_elastic.sv",
    "rtl/fcj_parser.sv",
    "rtl/fcj_context.sv",
    "rtl/fcj_counters.sv",
    "rtl/fcj_jam.sv",
    "rtl/fcj_editor.sv",
    "rtl/fcj_config.sv",
    "rtl/fcj_events.sv",
    "rtl/fcj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rxa_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rxb_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "tx_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxa_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rxb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcj_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/fcj_tb_pkg.sv",
      "tb/fcj_link_partner.sv",
      "tb/fcj_scoreboard.sv",
      "tb/fcj_ref_model.sv",
      "tb/fcj_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=transmit_power_up,short_frames +verilator+rand+reset+2 +verilator+seed+304",
      "+test=rules",
      "+test=injection,table",
      "+test=counters,ecc",
      "+test=sequences,events",
      "+test=resets,buffer_reset_bound",
      "+test=reset_lengths +seed=3",
      "+test=reset_sweep",
      "+test=hold_drain,late_decision,hold_block_flags",
      "+test=parser_pair_ends,reads_across_reset",
      "+test=buffer_power_up +verilator+rand+reset+2 +verilator+seed+304"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fcj_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}