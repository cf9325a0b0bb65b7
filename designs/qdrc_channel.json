{
  "top": "qdrc_channel",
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
    "rtl/qdrc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_a_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_b_rclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kinnow_qdrc_tb",
    "files": [
      "rtl/qdrc_sram_64x64.sv",
      "rtl/qdrc_core_reset.sv",
      "rtl/qdrc_client_port.sv",
      "rtl/qdrc_error_log.sv",
      "rtl/qdrc_axi_regs.sv",
      "rtl/kinnow_qdrc.sv",
      "tb/kinnow_qdrc_tb_pkg.sv",
      "tb/qdr4_device.sv",
      "tb/kinnow_client_agent.sv",
      "tb/kinnow_axi_master.sv",
      "tb/kinnow_qdrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=reads +drift",
      "+test=writes",
      "+test=order",
      "+test=streams +fence",
      "+test=parity +latency=14 +drift",
      "+test=parity +latency=10 +seed=2",
      "+test=fatal",
      "+test=ecc",
      "+test=core_reset +drift",
      "+test=registers",
      "+test=backpressure +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qdrc_codec.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qdrc_channel/settings.tcl",
    "sdc": [
      "constraints/qdrc_channel_func.sdc",
      "constraints/qdrc_channel_shift.sdc"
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
