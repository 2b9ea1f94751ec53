{
  "top": "ctu_top",
  "files": [
    "rtl/ctu_pkg.sv",
    "rtl/ctu_clock_gate.sv",
    "rtl/ctu_clock_mux.sv",
    "rtl/ctu_sync.sv",
    "rtl/ctu_reset_sync.sv",
    "rtl/lane_event_sync.sv",
    "rtl/lane_value_sync.sv",
    "rtl/lane_rx_pack.sv",
    "rtl/lane_ingress_buffer.sv",
    "rtl/lane_cell_tx.sv",
    "rtl/lane_servo.sv",
    "rtl/lane_regs.sv",
    "rtl/lane_tx_unpack.sv",
    "rtl/lane_tx_fifo.sv",
    "rtl/lane_tx_period.sv",
    "rtl/lane_tx_out.sv",
    "rtl/ctu_lane.sv",
    "rtl/sram_256x128.sv",
    "rtl/top_clock_reset.sv",
    "rtl/top_tod.sv",
    "rtl/top_fabric_rx.sv",
    "rtl/top_fabric_tx.sv",
    "rtl/top_ingress_arbiter.sv",
    "rtl/top_config.sv",
    "rtl/top_credit_return.sv",
    "rtl/top_scheduler.sv",
    "rtl/top_playout_buffer.sv",
    "rtl/top_control_buffer.sv",
    "rtl/ctu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "rx_clk1",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "rx_clk2",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "rx_clk3",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "rx_clk4",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "rx_clk5",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "rx_clk6",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "rx_clk7",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "tx_clk0",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "tx_clk1",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "tx_clk2",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "tx_clk3",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "tx_clk4",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "tx_clk5",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "tx_clk6",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "tx_clk7",
      "period_ns": 4.705,
      "target_ns": 4.705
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
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctu_top_tb",
    "files": [
      "tb/ctu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload,loopback_latency",
      "+test=aligned,startup_load",
      "+test=backpressure",
      "+test=servo,stale_period",
      "+test=lane_reset",
      "+test=credits,credit_zero,credit_reads,held_reads",
      "+test=core_reset",
      "+test=tod_load",
      "+test=errors,rx_resets",
      "+test=lost_cell,start_levels,rx_reset_latency",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=playout,due_pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctu_model.py",
  "macros": [
    "fakeram_256x128",
    "ctu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctu_top/setup.tcl",
    "sdc": [
      "constraints/ctu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
