{
  "top": "hodonin_roc",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/io_in.sv",
    "rtl/io_out.sv",
    "rtl/io_vdd.sv",
    "rtl/io_vss.sv",
    "rtl/io_iovdd.sv",
    "rtl/io_iovss.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_1p_1024x16.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/port_capture.sv",
    "rtl/port_assembler.sv",
    "rtl/timebin_counter.sv",
    "rtl/trigger_capture.sv",
    "rtl/link_frontend.sv",
    "rtl/trigger_fifo.sv",
    "rtl/write_capture.sv",
    "rtl/trigger_queue.sv",
    "rtl/read_arbiter.sv",
    "rtl/latency_buffer.sv",
    "rtl/peak_lane.sv",
    "rtl/hit_select.sv",
    "rtl/sample_compactor.sv",
    "rtl/sample_queue.sv",
    "rtl/packer.sv",
    "rtl/event_builder.sv",
    "rtl/derandomizer.sv",
    "rtl/output_link.sv",
    "rtl/readout_core.sv",
    "rtl/clock_reset.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_bridge.sv",
    "rtl/register_file.sv",
    "rtl/mbist.sv",
    "rtl/hodonin_roc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "link_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hodonin_roc_tb",
    "files": [
      "tb/digitizer_driver.sv",
      "tb/spi_driver.sv",
      "tb/output_monitor.sv",
      "tb/scoreboard.sv",
      "tb/hodonin_roc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overlap_busy",
      "+test=latency_range",
      "+test=kept_strips",
      "+test=resets",
      "+test=spi",
      "+test=bist",
      "+test=frame_offset",
      "+test=window_change",
      "+test=model_case",
      "+test=test_mode",
      "+test=spi_races"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hodonin_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hodonin_roc.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
