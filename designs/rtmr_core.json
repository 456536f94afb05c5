{
  "top": "rtmr_core",
  "files": [
    "rtl/common/rtmr_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2p_64x64.sv",
    "rtl/quad/dec_8b10b.sv",
    "rtl/quad/enc_8b10b.sv",
    "rtl/quad/rx_gearbox.sv",
    "rtl/quad/rx_align.sv",
    "rtl/quad/rx_decode.sv",
    "rtl/quad/rx_oob.sv",
    "rtl/quad/rx_lane.sv",
    "rtl/quad/tx_elastic.sv",
    "rtl/quad/tx_encode.sv",
    "rtl/quad/tx_lane.sv",
    "rtl/quad/lane_regs.sv",
    "rtl/quad/rtmr_lane.sv",
    "rtl/quad/rtmr_quad.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/core/cfg_bridge.sv",
    "rtl/core/cfg_packet.sv",
    "rtl/core/event_counters.sv",
    "rtl/core/reg_master.sv",
    "rtl/core/train_trace.sv",
    "rtl/core/xbar.sv",
    "rtl/core/rtmr_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtmr_core_tb",
    "files": [
      "model/rtmr_line_pkg.sv",
      "model/rtmr_tx_model_pkg.sv",
      "model/rtmr_rx_model_pkg.sv",
      "tb/rtmr_tb_pkg.sv",
      "tb/rtmr_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/requests_pairs_r14.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency24g",
      "+test=rotation+drain",
      "+test=offsets",
      "+test=oob+sata24g+negotiate24g",
      "+test=errors",
      "+test=lanes+delete24g+pairs24g+burst24g",
      "+test=joinfill24g+ready+dense24g +requests=tests/cases/requests_pairs_r14.txt",
      "+test=trace+switch24g+rewrite24g+setpoint24g",
      "+test=cfg+enable24g+rejoin24g+rejoincut24g",
      "+test=resets+source24g+headerlock24g",
      "+test=xbar+overflow24g+latency24g_gap"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rtmr_tx_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "rtmr_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rtmr_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
