{
  "top": "segment_lsu",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_unzip.sv",
    "rtl/sram_64x64_1r1w.sv",
    "rtl/staging_store.sv",
    "rtl/store_data_queue.sv",
    "rtl/writeback_queue.sv",
    "rtl/lane_slice.sv",
    "rtl/descriptor_queue.sv",
    "rtl/byte_rotator.sv",
    "rtl/fill_aligner.sv",
    "rtl/l2_request_engine.sv",
    "rtl/line_buffer.sv",
    "rtl/store_aligner.sv",
    "rtl/memory_port.sv",
    "rtl/element_zip.sv",
    "rtl/band_cell.sv",
    "rtl/exchange.sv",
    "rtl/lsu_config.sv",
    "rtl/completion_queue.sv",
    "rtl/scoreboard.sv",
    "rtl/sequencer_context.sv",
    "rtl/stall_counters.sv",
    "rtl/uop_decode.sv",
    "rtl/uop_intake.sv",
    "rtl/sequencer.sv",
    "rtl/segment_lsu.sv"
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
      "tb/lsu_model.sv",
      "tb/axi_lite_master.sv",
      "tb/l2_slice_model.sv",
      "tb/rf_lane_model.sv",
      "tb/uop_port_model.sv",
      "tb/segment_lsu_tb.sv"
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
      "+test=reset_core,reset_axi",
      "+test=reset_beats,reset_only"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsu_model.sv",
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
