{
  "top": "pte_lane",
  "files": [
    "rtl/pte_pkg.sv",
    "rtl/pte_clock_gate.sv",
    "rtl/pte_reset_sync.sv",
    "rtl/pte_sync.sv",
    "rtl/pte_lane.sv",
    "rtl/pte_lane_align.sv",
    "rtl/pte_lane_decode.sv",
    "rtl/pte_lane_descramble.sv",
    "rtl/pte_lane_ebuf_read.sv",
    "rtl/pte_lane_ebuf_write.sv",
    "rtl/pte_lane_ordered_set.sv",
    "rtl/pte_lane_pattern.sv",
    "rtl/pte_lane_record.sv",
    "rtl/pte_lane_regs.sv",
    "rtl/pte_lane_reset.sv",
    "rtl/pte_lane_status.sv",
    "rtl/pte_lane_symbol.sv",
    "rtl/pte_lane_train.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "lane_clk",
      "period_ns": 2.469,
      "target_ns": 2.469
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pte_tb",
    "files": [
      "rtl/pte_clock_mux.sv",
      "rtl/pte_ram256x128.sv",
      "rtl/pte_rf64x64.sv",
      "rtl/pte_top.sv",
      "rtl/pte_top_ahb_bridge.sv",
      "rtl/pte_top_ahb_slave.sv",
      "rtl/pte_top_cfg_forward.sv",
      "rtl/pte_top_cfg_master.sv",
      "rtl/pte_top_cfg_return.sv",
      "rtl/pte_top_clock_ctrl.sv",
      "rtl/pte_top_deskew_ctrl.sv",
      "rtl/pte_top_deskew_write.sv",
      "rtl/pte_top_gate_enable.sv",
      "rtl/pte_top_lane_tap.sv",
      "rtl/pte_top_matcher.sv",
      "rtl/pte_top_predecode.sv",
      "rtl/pte_top_regs.sv",
      "rtl/pte_top_reset_stages.sv",
      "rtl/pte_top_timestamp.sv",
      "rtl/pte_top_transport.sv",
      "rtl/pte_top_trigger.sv",
      "models/fakeregfile_64x64.v",
      "models/fakeram_256x128.v",
      "tb/pte_tb_pkg.sv",
      "tb/pte_tb_clock.sv",
      "tb/pte_tb_lane_tx.sv",
      "tb/pte_tb_ahb.sv",
      "tb/pte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=usb_training",
      "+test=dp_training",
      "+test=skew_sweep",
      "+test=two_links",
      "+test=fallback",
      "+test=lock_loss",
      "+test=lane_resets",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=random_reset",
      "+test=config",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pte_model",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pte_lane/config.mk",
    "sdc": [
      "constraints/pte_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
