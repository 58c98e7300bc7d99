{
  "top": "drtx_chip",
  "files": [
    "rtl/drtx_coef_pkg.sv",
    "rtl/drtx_adc_capture.sv",
    "rtl/drtx_bist_control.sv",
    "rtl/drtx_bist_engine.sv",
    "rtl/drtx_cfg_transfer.sv",
    "rtl/drtx_chip.sv",
    "rtl/drtx_clock_gate.sv",
    "rtl/drtx_compressor.sv",
    "rtl/drtx_core.sv",
    "rtl/drtx_crc32.sv",
    "rtl/drtx_decimator.sv",
    "rtl/drtx_event_counter.sv",
    "rtl/drtx_frame_builder.sv",
    "rtl/drtx_gray_to_binary.sv",
    "rtl/drtx_lane.sv",
    "rtl/drtx_lane_buffer.sv",
    "rtl/drtx_packer.sv",
    "rtl/drtx_pad_in.sv",
    "rtl/drtx_pad_out.sv",
    "rtl/drtx_regfile.sv",
    "rtl/drtx_reset_sync.sv",
    "rtl/drtx_ring.sv",
    "rtl/drtx_scan_out.sv",
    "rtl/drtx_sram.sv",
    "rtl/drtx_status_transfer.sv",
    "rtl/drtx_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "line_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "adc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drtx_tb",
    "files": [
      "tb/drtx_check_pkg.sv",
      "tb/drtx_model_pkg.sv",
      "tb/drtx_lane_monitor.sv",
      "tb/drtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=hold",
      "+test=hold_short",
      "+test=registers",
      "+test=bist",
      "+test=bist +sram_fault=A +sram_lane=1",
      "+test=bist +sram_fault=B_descending +sram_lane=0",
      "+test=golden"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/drtx_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/drtx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
