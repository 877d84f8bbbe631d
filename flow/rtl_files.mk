DCMP_COMMON_RTL = \
  dcmp_clock_gate.sv \
  dcmp_beat_fifo.sv

DCMP_COMPRESSOR_RTL = \
  dcmp_compressor.sv \
  dcmp_block_buffer.sv \
  dcmp_tuple_reader.sv \
  dcmp_dictionary.sv \
  dcmp_encoder.sv \
  dcmp_bit_packer.sv \
  dcmp_output_queue.sv \
  dcmp_lane_control.sv \
  dcmp_sram_256x128.sv \
  dcmp_clock_gate.sv

DCMP_STREAM_RTL = \
  dcmp_stream.sv \
  dcmp_dealer.sv \
  dcmp_crc32c.sv \
  dcmp_header_queue.sv \
  dcmp_collector.sv \
  dcmp_byte_funnel.sv \
  $(DCMP_COMMON_RTL)

# The partitions are black boxes at the top, read only for their ports.
DCMP_TOP_RTL = $(sort \
  dcmp.sv \
  dcmp_input_stage.sv \
  dcmp_output_stage.sv \
  dcmp_spine_deal.sv \
  dcmp_spine_collect.sv \
  dcmp_spine_control.sv \
  dcmp_counters.sv \
  dcmp_apb_regs.sv \
  dcmp_reset_pipeline.sv \
  dcmp_reset_sync.sv \
  dcmp_sync.sv \
  $(DCMP_COMMON_RTL) \
  $(DCMP_COMPRESSOR_RTL) \
  $(DCMP_STREAM_RTL))
