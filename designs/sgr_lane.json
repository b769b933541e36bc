{
  "top": "sgr_lane",
  "files": [
    "rtl/common/sgr_sync.sv",
    "rtl/common/sgr_reset_sync.sv",
    "rtl/common/sgr_icg.sv",
    "rtl/common/sgr_async_flag.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rx_clk",
      "period_ns": 5.1194,
      "target_ns": 5.1194
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_reset",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "sgr_top_tb",
    "files": [
      "rtl/common/sgr_sram.sv",
      "rtl/order/*.sv",
      "rtl/top/*.sv",
      "tb/sgr_tb_pkg.sv",
      "tb/sgr_tb_lane_tx.sv",
      "tb/sgr_tb_order_source.sv",
      "tb/sgr_tb_host_monitor.sv",
      "tb/sgr_tb_resend_monitor.sv",
      "tb/sgr_tb_ring_master.sv",
      "tb/sgr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench/*.hex"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=function",
      "+test=sequence",
      "+test=resets",
      "+test=powerup"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/behaviour.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgr_lane/config.mk",
    "sdc": [
      "constraints/sgr_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
