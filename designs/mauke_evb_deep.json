{
  "top": "mauke_evb_deep",
  "files": [
    "build/mauke_evb_deep-busy_tx/src/rtl/evb_pkg.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/sync_bit.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/reset_sync.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/clock_gate.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/fifo_reset_handshake.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/cdc_fifo.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/sram_bank.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/lane_receiver.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/deskew_buffer.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/header_parser.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/admission.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/queue_manager.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/port_counters.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/evb_port_deep.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/pad_in.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/pad_out.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/scan_out_mux.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/clock_forward.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/free_space.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/deskew_release.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/register_file.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/output_arbiter.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/output_path.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/output_serializer.sv",
    "build/mauke_evb_deep-busy_tx/src/rtl/mauke_evb_deep.sv"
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
      "build/mauke_evb_deep-busy_tx/src/tb/evb_model.sv",
      "build/mauke_evb_deep-busy_tx/src/tb/tb_mauke_evb.sv"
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
      "+test=status,busy_tx",
      "+test=hotspot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/mauke_evb_deep-busy_tx/src/tb/evb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "evb_port_deep"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mauke_evb_deep/setup.tcl",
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