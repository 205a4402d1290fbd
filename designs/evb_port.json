{
  "top": "evb_port",
  "files": [
    "rtl/evb_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/fifo_reset_handshake.sv",
    "rtl/cdc_fifo.sv",
    "rtl/sram_bank.sv",
    "rtl/lane_receiver.sv",
    "rtl/deskew_buffer.sv",
    "rtl/header_parser.sv",
    "rtl/admission.sv",
    "rtl/queue_manager.sv",
    "rtl/port_counters.sv",
    "rtl/evb_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "lane_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mauke_evb",
    "files": [
      "rtl/pad_in.sv",
      "rtl/pad_out.sv",
      "rtl/scan_out_mux.sv",
      "rtl/clock_forward.sv",
      "rtl/free_space.sv",
      "rtl/deskew_release.sv",
      "rtl/register_file.sv",
      "rtl/output_arbiter.sv",
      "rtl/output_path.sv",
      "rtl/output_serializer.sv",
      "rtl/mauke_evb.sv",
      "tb/evb_model.sv",
      "tb/tb_mauke_evb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_tx",
      "+test=deskew",
      "+test=throttle",
      "+test=admission",
      "+test=abort",
      "+test=registers",
      "+test=drr"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/evb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/evb_port/setup.tcl",
    "sdc": [
      "constraints/evb_port.func.sdc"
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