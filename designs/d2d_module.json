{
  "top": "d2d_module",
  "files": [
    "rtl/common/crc16_beat.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/module/tx_flit.sv",
    "rtl/module/retry_buffer.sv",
    "rtl/module/tx_lanes.sv",
    "rtl/module/rx_lanes.sv",
    "rtl/module/rx_deskew.sv",
    "rtl/module/rx_remap.sv",
    "rtl/module/rx_flit.sv",
    "rtl/module/link_fsm.sv",
    "rtl/module/module_regs.sv",
    "rtl/module/d2d_module.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "d2d_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/sram_256x256.sv",
      "rtl/top/message_fifo.sv",
      "rtl/top/reset_pipe.sv",
      "rtl/top/fabric_ingress.sv",
      "rtl/top/fabric_egress.sv",
      "rtl/top/hold_queue.sv",
      "rtl/top/sb_engine.sv",
      "rtl/top/link_power_mgr.sv",
      "rtl/top/reg_bus.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/reg_stage.sv",
      "rtl/top/spine_slice.sv",
      "rtl/top/d2d_adapter.sv",
      "tb/models/fakeram7_256x256.v",
      "tb/d2d_ref_model.sv",
      "tb/d2d_lane_channel.sv",
      "tb/d2d_sideband_link.sv",
      "tb/d2d_link_partner.sv",
      "tb/d2d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nak_phase",
      "+test=wake_drain",
      "+test=rx_stall,nak_after_stall",
      "+test=soft_reset,short_reset_flits",
      "+test=chip_reset,chip_reset_ports",
      "+test=ahb",
      "+test=lane_errors",
      "+test=repair",
      "+test=skew",
      "+test=sleep_wake,sleep_after_refusal",
      "+test=link_reset,retrain_in_lane_test,retrain_windows"
    ],
    "instance": "dut.u_module0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/d2d_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/d2d_module_flow.sdc"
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
