{
  "top": "ctu_lane",
  "files": [
    "rtl/ctu_pkg.sv",
    "rtl/ctu_clock_gate.sv",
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
    "rtl/ctu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "rx_clk",
      "period_ns": 4.705,
      "target_ns": 4.705
    },
    {
      "port": "tx_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctu_lane_tb",
    "files": [
      "tb/ctu_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=registers",
      "+test=status,ingress,egress,fifo",
      "+test=servo",
      "+test=resets +verilator+rand+reset+2",
      "+test=start_loss,arrival_pause,arrival_pairs",
      "+test=far_restart,stall_age",
      "+test=loss_walk,pause_bound,stall_overflow,pause_walk,short_pauses,drop_loss",
      "+test=ontime_spread",
      "+test=ontime_losses,period_after_reset,step_load_wrap,long_step_lag,stale_period",
      "+test=rate_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ctu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctu_lane/setup.tcl",
    "sdc": [
      "constraints/ctu_lane.func.sdc"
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
