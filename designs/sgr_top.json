{
  "top": "sgr_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/order/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "rx_clk0",
      "period_ns": 5.1194,
      "target_ns": 5.1194
    },
    {
      "port": "rx_clk1",
      "period_ns": 5.1194,
      "target_ns": 5.1194
    },
    {
      "port": "rx_clk2",
      "period_ns": 5.1194,
      "target_ns": 5.1194
    },
    {
      "port": "rx_clk3",
      "period_ns": 5.1194,
      "target_ns": 5.1194
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgr_top_tb",
    "files": [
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
  "macros": [
    "fakeram_256x128",
    "sgr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sgr_top/config.mk",
    "sdc": [
      "constraints/sgr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_close_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
