{
  "top": "pte_lane",
  "files": [
    "build/release_1_4/src/rtl/pte_pkg.sv",
    "build/release_1_4/src/rtl/pte_clock_gate.sv",
    "build/release_1_4/src/rtl/pte_reset_sync.sv",
    "build/release_1_4/src/rtl/pte_sync.sv",
    "build/release_1_4/src/rtl/pte_lane.sv",
    "build/release_1_4/src/rtl/pte_lane_align.sv",
    "build/release_1_4/src/rtl/pte_lane_decode.sv",
    "build/release_1_4/src/rtl/pte_lane_descramble.sv",
    "build/release_1_4/src/rtl/pte_lane_ebuf_read.sv",
    "build/release_1_4/src/rtl/pte_lane_ebuf_write.sv",
    "build/release_1_4/src/rtl/pte_lane_ordered_set.sv",
    "build/release_1_4/src/rtl/pte_lane_pattern.sv",
    "build/release_1_4/src/rtl/pte_lane_record.sv",
    "build/release_1_4/src/rtl/pte_lane_regs.sv",
    "build/release_1_4/src/rtl/pte_lane_reset.sv",
    "build/release_1_4/src/rtl/pte_lane_status.sv",
    "build/release_1_4/src/rtl/pte_lane_symbol.sv",
    "build/release_1_4/src/rtl/pte_lane_train.sv"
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
    "top": "pte_lane_tb",
    "files": [
      "build/release_1_4/src/tb/lane/pte_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=usb_traffic",
      "+test=dp_traffic",
      "+test=resets",
      "+test=config",
      "+test=lock_loss",
      "+test=ctrl_running",
      "+test=request_held",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release_1_4/src/model/pte_model",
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
