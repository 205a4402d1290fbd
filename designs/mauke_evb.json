{
  "top": "mauke_evb",
  "files": [
    "build/mauke_evb-status_read/src/rtl/evb_pkg.sv",
    "build/mauke_evb-status_read/src/rtl/sync_bit.sv",
    "build/mauke_evb-status_read/src/rtl/reset_sync.sv",
    "build/mauke_evb-status_read/src/rtl/clock_gate.sv",
    "build/mauke_evb-status_read/src/rtl/fifo_reset_handshake.sv",
    "build/mauke_evb-status_read/src/rtl/cdc_fifo.sv",
    "build/mauke_evb-status_read/src/rtl/sram_bank.sv",
    "build/mauke_evb-status_read/src/rtl/lane_receiver.sv",
    "build/mauke_evb-status_read/src/rtl/deskew_buffer.sv",
    "build/mauke_evb-status_read/src/rtl/header_parser.sv",
    "build/mauke_evb-status_read/src/rtl/admission.sv",
    "build/mauke_evb-status_read/src/rtl/queue_manager.sv",
    "build/mauke_evb-status_read/src/rtl/port_counters.sv",
    "build/mauke_evb-status_read/src/rtl/evb_port.sv",
    "build/mauke_evb-status_read/src/rtl/pad_in.sv",
    "build/mauke_evb-status_read/src/rtl/pad_out.sv",
    "build/mauke_evb-status_read/src/rtl/scan_out_mux.sv",
    "build/mauke_evb-status_read/src/rtl/clock_forward.sv",
    "build/mauke_evb-status_read/src/rtl/free_space.sv",
    "build/mauke_evb-status_read/src/rtl/deskew_release.sv",
    "build/mauke_evb-status_read/src/rtl/register_file.sv",
    "build/mauke_evb-status_read/src/rtl/output_arbiter.sv",
    "build/mauke_evb-status_read/src/rtl/output_path.sv",
    "build/mauke_evb-status_read/src/rtl/output_serializer.sv",
    "build/mauke_evb-status_read/src/rtl/mauke_evb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "in0_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "in1_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "in2_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "in3_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "tx_clk",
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
      "port": "in0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "in1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "in2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "in3_rst_n",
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
    "top": "tb_mauke_evb",
    "files": [
      "build/mauke_evb-status_read/src/tb/evb_model.sv",
      "build/mauke_evb-status_read/src/tb/tb_mauke_evb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=drr",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mauke_evb-status_read/src/tb/evb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "evb_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mauke_evb/setup.tcl",
    "sdc": [
      "constraints/mauke_evb.func.sdc"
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