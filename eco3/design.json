{
  "top": "brookite",
  "files": [
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/synchronizer.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/scan_point.sv",
    "build/eco3/src/rtl/scan_mux.sv",
    "build/eco3/src/rtl/pad_in.sv",
    "build/eco3/src/rtl/pad_tri.sv",
    "build/eco3/src/rtl/pad_vdd.sv",
    "build/eco3/src/rtl/pad_vss.sv",
    "build/eco3/src/rtl/pad_iovdd.sv",
    "build/eco3/src/rtl/pad_iovss.sv",
    "build/eco3/src/rtl/sram_dp_1024x32.sv",
    "build/eco3/src/rtl/sram_sp_1024x64.sv",
    "build/eco3/src/rtl/frame_timer.sv",
    "build/eco3/src/rtl/rx_stream.sv",
    "build/eco3/src/rtl/rx_slot.sv",
    "build/eco3/src/rtl/rx_writer.sv",
    "build/eco3/src/rtl/data_memory.sv",
    "build/eco3/src/rtl/connection_memory.sv",
    "build/eco3/src/rtl/mbist.sv",
    "build/eco3/src/rtl/tx_engine.sv",
    "build/eco3/src/rtl/tx_fifo.sv",
    "build/eco3/src/rtl/fifo_pointer.sv",
    "build/eco3/src/rtl/tx_stream.sv",
    "build/eco3/src/rtl/spi_slave.sv",
    "build/eco3/src/rtl/spi_bridge.sv",
    "build/eco3/src/rtl/registers.sv",
    "build/eco3/src/rtl/brookite_core.sv",
    "build/eco3/src/rtl/brookite.sv"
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
      "build/eco3/src/tb/brookite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter_spread,fpi_quiet",
      "+test=quarter_grouped,mfi_free_run",
      "+test=idle,swap_cancel,reset_writes",
      "+test=delay_edges,fpi_enable_pair",
      "+test=swap_pending",
      "+test=resets",
      "+test=bist",
      "+test=spi_timing,fpi_slot_edge",
      "+test=enables",
      "+test=crosscheck,crosscheck_cancel",
      "+test=test_passthrough,fpi_enables"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/brookite_model.py",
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
