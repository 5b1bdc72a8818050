{
  "top": "d2d_module",
  "files": [
    "build/eco/src/rtl/common/crc16_beat.sv",
    "build/eco/src/rtl/common/sram_256x64.sv",
    "build/eco/src/rtl/module/tx_flit.sv",
    "build/eco/src/rtl/module/retry_buffer.sv",
    "build/eco/src/rtl/module/tx_lanes.sv",
    "build/eco/src/rtl/module/rx_lanes.sv",
    "build/eco/src/rtl/module/rx_deskew.sv",
    "build/eco/src/rtl/module/rx_remap.sv",
    "build/eco/src/rtl/module/rx_flit.sv",
    "build/eco/src/rtl/module/link_fsm.sv",
    "build/eco/src/rtl/module/module_regs.sv",
    "build/eco/src/rtl/module/d2d_module.sv"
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
      "build/eco/src/rtl/common/clock_gate.sv",
      "build/eco/src/rtl/common/sram_256x256.sv",
      "build/eco/src/rtl/top/message_fifo.sv",
      "build/eco/src/rtl/top/reset_pipe.sv",
      "build/eco/src/rtl/top/fabric_ingress.sv",
      "build/eco/src/rtl/top/fabric_egress.sv",
      "build/eco/src/rtl/top/hold_queue.sv",
      "build/eco/src/rtl/top/sb_engine.sv",
      "build/eco/src/rtl/top/link_power_mgr.sv",
      "build/eco/src/rtl/top/reg_bus.sv",
      "build/eco/src/rtl/top/ahb_slave.sv",
      "build/eco/src/rtl/top/top_regs.sv",
      "build/eco/src/rtl/top/spine_slice.sv",
      "build/eco/src/rtl/top/d2d_adapter.sv",
      "build/eco/src/tb/models/fakeram7_256x256.v",
      "build/eco/src/tb/d2d_ref_model.sv",
      "build/eco/src/tb/d2d_lane_channel.sv",
      "build/eco/src/tb/d2d_sideband_link.sv",
      "build/eco/src/tb/d2d_link_partner.sv",
      "build/eco/src/tb/d2d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nak_phase",
      "+test=wake_drain",
      "+test=rx_stall",
      "+test=soft_reset",
      "+test=chip_reset",
      "+test=ahb",
      "+test=lane_errors",
      "+test=repair",
      "+test=skew",
      "+test=sleep_wake",
      "+test=link_reset,retrain_in_lane_test"
    ],
    "instance": "dut.u_module0"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/d2d_ref_model.sv",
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
