{
  "top": "kinnow_qdrc",
  "files": [
    "rtl/qdrc_pkg.sv",
    "rtl/qdrc_sync.sv",
    "rtl/qdrc_reset_sync.sv",
    "rtl/qdrc_clock_gate.sv",
    "rtl/qdrc_cmd_encode.sv",
    "rtl/qdrc_type_fifo.sv",
    "rtl/qdrc_cmd_queue.sv",
    "rtl/qdrc_scheduler.sv",
    "rtl/qdrc_wdata_encode.sv",
    "rtl/qdrc_rdata_decode.sv",
    "rtl/qdrc_capture_fifo.sv",
    "rtl/qdrc_replay.sv",
    "rtl/qdrc_return.sv",
    "rtl/qdrc_channel.sv",
    "rtl/qdrc_sram_64x64.sv",
    "rtl/qdrc_core_reset.sv",
    "rtl/qdrc_client_port.sv",
    "rtl/qdrc_error_log.sv",
    "rtl/qdrc_axi_regs.sv",
    "rtl/kinnow_qdrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "phy0_a_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy0_b_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy1_a_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy1_b_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy2_a_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy2_b_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy3_a_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy3_b_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy4_a_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy4_b_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy5_a_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy5_b_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy6_a_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy6_b_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy7_a_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy7_b_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kinnow_qdrc_tb",
    "files": [
      "tb/kinnow_qdrc_tb_pkg.sv",
      "tb/qdr4_device.sv",
      "tb/kinnow_client_agent.sv",
      "tb/kinnow_axi_master.sv",
      "tb/kinnow_qdrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reads +drift",
      "+test=writes +staging",
      "+test=order",
      "+test=streams +fence",
      "+test=parity +latency=14 +drift",
      "+test=parity +latency=10 +seed=2",
      "+test=fatal",
      "+test=ecc",
      "+test=core_reset +drift +reset_fall",
      "+test=registers",
      "+test=backpressure +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qdrc_codec.py",
  "macros": [
    "fakeregfile_64x64",
    "qdrc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/kinnow_qdrc/settings.tcl",
    "sdc": [
      "constraints/kinnow_qdrc_func.sdc",
      "constraints/kinnow_qdrc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_busy_min_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "EDN, QDR-IV address parity and data bus inversion (the part after 'QDR-IV bus inversion feature reduces switching noise')"
    ]
  }
}
