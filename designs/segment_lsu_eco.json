{
  "top": "segment_lsu",
  "files": [
    "build/eco/src/rtl/lsu_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/lane_unzip.sv",
    "build/eco/src/rtl/sram_64x64_1r1w.sv",
    "build/eco/src/rtl/staging_store.sv",
    "build/eco/src/rtl/store_data_queue.sv",
    "build/eco/src/rtl/writeback_queue.sv",
    "build/eco/src/rtl/lane_slice.sv",
    "build/eco/src/rtl/descriptor_queue.sv",
    "build/eco/src/rtl/byte_rotator.sv",
    "build/eco/src/rtl/fill_aligner.sv",
    "build/eco/src/rtl/l2_request_engine.sv",
    "build/eco/src/rtl/line_buffer.sv",
    "build/eco/src/rtl/store_aligner.sv",
    "build/eco/src/rtl/memory_port.sv",
    "build/eco/src/rtl/element_zip.sv",
    "build/eco/src/rtl/band_cell.sv",
    "build/eco/src/rtl/exchange.sv",
    "build/eco/src/rtl/lsu_config.sv",
    "build/eco/src/rtl/completion_queue.sv",
    "build/eco/src/rtl/scoreboard.sv",
    "build/eco/src/rtl/sequencer_context.sv",
    "build/eco/src/rtl/stall_counters.sv",
    "build/eco/src/rtl/uop_decode.sv",
    "build/eco/src/rtl/uop_intake.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/segment_lsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "axi_aclk",
      "period_ns": 2.13334,
      "target_ns": 2.13334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "segment_lsu_tb",
    "files": [
      "build/eco/src/tb/lsu_model.sv",
      "build/eco/src/tb/axi_lite_master.sv",
      "build/eco/src/tb/l2_slice_model.sv",
      "build/eco/src/tb/rf_lane_model.sv",
      "build/eco/src/tb/uop_port_model.sv",
      "build/eco/src/tb/segment_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=partial",
      "+test=unaligned",
      "+test=deadlock,mixed_order,row_reuse",
      "+test=ordering",
      "+test=rf_stall,done_stall",
      "+test=l2_pressure,partition_counter_edges",
      "+test=counters,counter_writes,counter_edges",
      "+test=reset_core,reset_axi,reset_beats,reset_only",
      "+test=serial_basic,serial_toggle,serial_resets,serial_register,serial_workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/lsu_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "lane_slice",
    "memory_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/segment_lsu.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
