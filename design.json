{
  "top": "bse",
  "files": [
    "rtl/bse_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/crc_unit.sv",
    "rtl/encoder_8b10b.sv",
    "rtl/sequencer.sv",
    "rtl/field_expander.sv",
    "rtl/line_encoder.sv",
    "rtl/response_monitor.sv",
    "rtl/engine.sv",
    "rtl/lane_crossbar.sv",
    "rtl/reply_crossbar.sv",
    "rtl/payload_store.sv",
    "rtl/descriptor_queue.sv",
    "rtl/axi_slave.sv",
    "rtl/register_file.sv",
    "rtl/host_interface.sv",
    "rtl/bse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_axi",
      "period_ns": 15.625,
      "target_ns": 15.625
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bse_tb",
    "files": [
      "tb/bse_model.sv",
      "tb/bse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=turnaround,rx_crc,crc_write,crc_start,crc_width_change",
      "+test=lines,width_lower",
      "+test=sequencer,lane_timing,payload_take0,payload_take1,payload_resend,payload_release,code_payload,payload_single,payload_held_busy",
      "+test=axi,payload_window",
      "+test=retry",
      "+test=descriptor",
      "+test=reset_bridge",
      "+test=collisions",
      "+test=reset_traffic",
      "+test=dispatch",
      "+test=capture_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bse_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bse_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}