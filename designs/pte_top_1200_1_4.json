{
  "top": "pte_top",
  "files": [
    "build/release_1_4_1200/src/rtl/pte_pkg.sv",
    "build/release_1_4_1200/src/rtl/pte_clock_gate.sv",
    "build/release_1_4_1200/src/rtl/pte_clock_mux.sv",
    "build/release_1_4_1200/src/rtl/pte_lane.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_align.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_decode.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_descramble.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_ebuf_read.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_ebuf_write.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_ordered_set.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_pattern.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_record.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_regs.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_reset.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_status.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_symbol.sv",
    "build/release_1_4_1200/src/rtl/pte_lane_train.sv",
    "build/release_1_4_1200/src/rtl/pte_ram256x128.sv",
    "build/release_1_4_1200/src/rtl/pte_reset_sync.sv",
    "build/release_1_4_1200/src/rtl/pte_rf64x64.sv",
    "build/release_1_4_1200/src/rtl/pte_sync.sv",
    "build/release_1_4_1200/src/rtl/pte_top.sv",
    "build/release_1_4_1200/src/rtl/pte_top_ahb_bridge.sv",
    "build/release_1_4_1200/src/rtl/pte_top_ahb_slave.sv",
    "build/release_1_4_1200/src/rtl/pte_top_cfg_forward.sv",
    "build/release_1_4_1200/src/rtl/pte_top_cfg_master.sv",
    "build/release_1_4_1200/src/rtl/pte_top_cfg_return.sv",
    "build/release_1_4_1200/src/rtl/pte_top_clock_ctrl.sv",
    "build/release_1_4_1200/src/rtl/pte_top_deskew_ctrl.sv",
    "build/release_1_4_1200/src/rtl/pte_top_deskew_write.sv",
    "build/release_1_4_1200/src/rtl/pte_top_gate_enable.sv",
    "build/release_1_4_1200/src/rtl/pte_top_lane_tap.sv",
    "build/release_1_4_1200/src/rtl/pte_top_matcher.sv",
    "build/release_1_4_1200/src/rtl/pte_top_predecode.sv",
    "build/release_1_4_1200/src/rtl/pte_top_regs.sv",
    "build/release_1_4_1200/src/rtl/pte_top_reset_stages.sv",
    "build/release_1_4_1200/src/rtl/pte_top_timestamp.sv",
    "build/release_1_4_1200/src/rtl/pte_top_transport.sv",
    "build/release_1_4_1200/src/rtl/pte_top_trigger.sv",
    "models/fakeregfile_64x64.v",
    "models/fakeram_256x128.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "lane_clk1",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "lane_clk2",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "lane_clk3",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "lane_clk4",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "lane_clk5",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "lane_clk6",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "lane_clk7",
      "period_ns": 2.469,
      "target_ns": 2.469
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pte_tb",
    "files": [
      "build/release_1_4_1200/src/tb/pte_tb_pkg.sv",
      "build/release_1_4_1200/src/tb/pte_tb_clock.sv",
      "build/release_1_4_1200/src/tb/pte_tb_lane_tx.sv",
      "build/release_1_4_1200/src/tb/pte_tb_ahb.sv",
      "build/release_1_4_1200/src/tb/pte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
  "model": "build/release_1_4_1200/src/model/pte_model",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "pte_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pte_top/config.mk",
    "sdc": [
      "constraints/pte_top_1200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
