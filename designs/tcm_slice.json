{
  "top": "tcm_slice",
  "files": [
    "rtl/tcm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_context.sv",
    "rtl/sram_level.sv",
    "rtl/tap_input.sv",
    "rtl/bip_fold.sv",
    "rtl/frame_context.sv",
    "rtl/overhead_extract.sv",
    "rtl/event_queue.sv",
    "rtl/level_defects.sv",
    "rtl/level_lane.sv",
    "rtl/level_engine.sv",
    "rtl/host_access.sv",
    "rtl/snapshot_port.sv",
    "rtl/slice_control.sv",
    "rtl/tcm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "tcm_bank_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_snapshot.sv",
      "rtl/tap_retime.sv",
      "rtl/through_bus.sv",
      "rtl/axi_slave.sv",
      "rtl/register_file.sv",
      "rtl/core_bridge.sv",
      "rtl/second_engine.sv",
      "rtl/irq_summary.sv",
      "rtl/tcm_bank.sv",
      "tb/tcm_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=crossing",
      "+test=envelope",
      "+test=levels",
      "+test=snapshot",
      "+test=through",
      "+test=short_frames",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcm_slice.toml",
    "sdc": [
      "constraints/tcm_slice.func.sdc"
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
