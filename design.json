{
  "top": "brookite",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_point.sv",
    "rtl/scan_mux.sv",
    "rtl/pad_in.sv",
    "rtl/pad_tri.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/sram_dp_1024x32.sv",
    "rtl/sram_sp_1024x64.sv",
    "rtl/frame_timer.sv",
    "rtl/rx_stream.sv",
    "rtl/rx_slot.sv",
    "rtl/rx_writer.sv",
    "rtl/data_memory.sv",
    "rtl/connection_memory.sv",
    "rtl/mbist.sv",
    "rtl/tx_engine.sv",
    "rtl/tx_fifo.sv",
    "rtl/fifo_pointer.sv",
    "rtl/tx_stream.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_bridge.sv",
    "rtl/registers.sv",
    "rtl/brookite_core.sv",
    "rtl/brookite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "c16i",
      "period_ns": 61.035,
      "target_ns": 61.035
    },
    {
      "port": "sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brookite_tb",
    "files": [
      "tb/brookite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter_spread",
      "+test=quarter_grouped",
      "+test=idle",
      "+test=delay_edges",
      "+test=swap_pending",
      "+test=resets",
      "+test=bist",
      "+test=spi_timing",
      "+test=enables",
      "+test=crosscheck",
      "+test=test_passthrough"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brookite_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_frame",
    "claimed": 8192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
