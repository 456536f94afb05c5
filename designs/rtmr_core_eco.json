{
  "top": "rtmr_core",
  "files": [
    "build/eco/src/rtl/common/rtmr_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/sram_2p_64x64.sv",
    "build/eco/src/rtl/quad/dec_8b10b.sv",
    "build/eco/src/rtl/quad/enc_8b10b.sv",
    "build/eco/src/rtl/quad/rx_gearbox.sv",
    "build/eco/src/rtl/quad/rx_align.sv",
    "build/eco/src/rtl/quad/rx_decode.sv",
    "build/eco/src/rtl/quad/rx_oob.sv",
    "build/eco/src/rtl/quad/rx_lane.sv",
    "build/eco/src/rtl/quad/tx_elastic.sv",
    "build/eco/src/rtl/quad/tx_encode.sv",
    "build/eco/src/rtl/quad/tx_lane.sv",
    "build/eco/src/rtl/quad/lane_regs.sv",
    "build/eco/src/rtl/quad/rtmr_lane.sv",
    "build/eco/src/rtl/quad/rtmr_quad.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/common/sram_1p_256x32.sv",
    "build/eco/src/rtl/core/cfg_bridge.sv",
    "build/eco/src/rtl/core/cfg_packet.sv",
    "build/eco/src/rtl/core/event_counters.sv",
    "build/eco/src/rtl/core/reg_master.sv",
    "build/eco/src/rtl/core/train_trace.sv",
    "build/eco/src/rtl/core/xbar.sv",
    "build/eco/src/rtl/core/rtmr_core.sv"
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
      "build/eco/src/model/rtmr_tx_model_pkg.sv",
      "model/rtmr_rx_model_pkg.sv",
      "build/eco/src/tb/rtmr_tb_pkg.sv",
      "build/eco/src/tb/rtmr_core_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases/requests_pairs_r14.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +eco=1",
      "+test=latency24g+eco_boundary +eco=1",
      "+test=rotation+drain +eco=1",
      "+test=offsets +eco=1",
      "+test=oob+sata24g+negotiate24g +eco=1",
      "+test=errors +eco=1",
      "+test=lanes+delete24g+pairs24g+burst24g+eco_defer +eco=1",
      "+test=joinfill24g+ready+dense24g+eco_near_empty +eco=1 +requests=tests/cases/requests_pairs_r14.txt",
      "+test=trace+switch24g+rewrite24g+setpoint24g+eco_sata +eco=1",
      "+test=cfg+enable24g+rejoin24g+rejoincut24g+eco_expire +eco=1",
      "+test=resets+source24g+headerlock24g+eco_packet +eco=1",
      "+test=xbar+overflow24g+latency24g_gap +eco=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/rtmr_tx_model_pkg.sv",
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
