{
  "top": "dcmp_stream",
  "files": [
    "rtl/dcmp_stream.sv",
    "rtl/dcmp_dealer.sv",
    "rtl/dcmp_crc32c.sv",
    "rtl/dcmp_header_queue.sv",
    "rtl/dcmp_collector.sv",
    "rtl/dcmp_byte_funnel.sv",
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_beat_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "rtl/dcmp.sv",
      "rtl/dcmp_input_stage.sv",
      "rtl/dcmp_output_stage.sv",
      "rtl/dcmp_spine_deal.sv",
      "rtl/dcmp_spine_collect.sv",
      "rtl/dcmp_spine_control.sv",
      "rtl/dcmp_counters.sv",
      "rtl/dcmp_apb_regs.sv",
      "rtl/dcmp_reset_pipeline.sv",
      "rtl/dcmp_reset_sync.sv",
      "rtl/dcmp_sync.sv",
      "rtl/dcmp_compressor.sv",
      "rtl/dcmp_block_buffer.sv",
      "rtl/dcmp_tuple_reader.sv",
      "rtl/dcmp_dictionary.sv",
      "rtl/dcmp_encoder.sv",
      "rtl/dcmp_bit_packer.sv",
      "rtl/dcmp_output_queue.sv",
      "rtl/dcmp_lane_control.sv",
      "rtl/dcmp_sram_256x128.sv",
      "tb/dcmp_tb_pkg.sv",
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_stream",
    "plusargs": [
      "+test=workload",
      "+test=data",
      "+test=backpressure",
      "+test=framing",
      "+test=apb",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=sweep_counter",
      "+test=sweep_event"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcmp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcmp_stream/config.mk",
    "sdc": [
      "constraints/dcmp_stream_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
