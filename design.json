{
  "top": "mauke_evb",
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
    "rtl/evb_port.sv",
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
    "rtl/mauke_evb.sv"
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
      "tb/evb_model.sv",
      "tb/tb_mauke_evb.sv"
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
      "+test=drr"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/evb_model.sv",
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