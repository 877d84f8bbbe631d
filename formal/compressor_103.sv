// Miter of the tuple reader and block buffer against a copy whose word address resets to 0x20.
module compressor_103 (
  input  logic         clk,
  input  logic         reset,
  input  logic         block_start,
  input  logic         block_select,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic         raw_read,
  input  logic         raw_select,
  input  logic [7:0]   raw_address,
  input  logic         raw_capture,
  input  logic         raw_capture_select,
  input  logic [127:0] bb0_rdata,
  input  logic [127:0] bb1_rdata
);

  // ORIGINAL
  logic         original_ready;
  logic         original_read_valid;
  logic         original_read_select;
  logic [7:0]   original_read_address;
  logic [127:0] original_read_word;
  logic         original_tuple_valid;
  logic         original_tuple_first;
  logic         original_tuple_last;
  logic [31:0]  original_tuple;
  logic         original_fill_done;
  logic         original_fill_select;
  logic [127:0] original_raw_word;
  logic         original_bb0_ce;
  logic         original_bb0_we;
  logic [7:0]   original_bb0_addr;
  logic         original_bb1_ce;
  logic         original_bb1_we;
  logic [7:0]   original_bb1_addr;
  logic [127:0] original_bb_wdata;

  dcmp_tuple_reader original_reader (
    .clk          (clk),
    .reset        (reset),
    .block_start  (block_start),
    .block_select (block_select),
    .ready        (original_ready),
    .read_valid   (original_read_valid),
    .read_select  (original_read_select),
    .read_address (original_read_address),
    .read_word    (original_read_word),
    .tuple_valid  (original_tuple_valid),
    .tuple_first  (original_tuple_first),
    .tuple_last   (original_tuple_last),
    .tuple        (original_tuple)
  );

  dcmp_block_buffer original_buffer (
    .clk                (clk),
    .reset              (reset),
    .beat_valid         (beat_valid),
    .beat_last          (beat_last),
    .beat_data          (beat_data),
    .fill_done          (original_fill_done),
    .fill_select        (original_fill_select),
    .read_valid         (original_read_valid),
    .read_select        (original_read_select),
    .read_address       (original_read_address),
    .read_word          (original_read_word),
    .raw_read           (raw_read),
    .raw_select         (raw_select),
    .raw_address        (raw_address),
    .raw_capture        (raw_capture),
    .raw_capture_select (raw_capture_select),
    .raw_word           (original_raw_word),
    .bb0_ce             (original_bb0_ce),
    .bb0_we             (original_bb0_we),
    .bb0_addr           (original_bb0_addr),
    .bb1_ce             (original_bb1_ce),
    .bb1_we             (original_bb1_we),
    .bb1_addr           (original_bb1_addr),
    .bb_wdata           (original_bb_wdata),
    .bb0_rdata          (bb0_rdata),
    .bb1_rdata          (bb1_rdata)
  );

  // MUTANT
  logic         mutant_ready;
  logic         mutant_read_valid;
  logic         mutant_read_select;
  logic [7:0]   mutant_read_address;
  logic [127:0] mutant_read_word;
  logic         mutant_tuple_valid;
  logic         mutant_tuple_first;
  logic         mutant_tuple_last;
  logic [31:0]  mutant_tuple;
  logic         mutant_fill_done;
  logic         mutant_fill_select;
  logic [127:0] mutant_raw_word;
  logic         mutant_bb0_ce;
  logic         mutant_bb0_we;
  logic [7:0]   mutant_bb0_addr;
  logic         mutant_bb1_ce;
  logic         mutant_bb1_we;
  logic [7:0]   mutant_bb1_addr;
  logic [127:0] mutant_bb_wdata;

  dcmp_tuple_reader_mutant mutant_reader (
    .clk          (clk),
    .reset        (reset),
    .block_start  (block_start),
    .block_select (block_select),
    .ready        (mutant_ready),
    .read_valid   (mutant_read_valid),
    .read_select  (mutant_read_select),
    .read_address (mutant_read_address),
    .read_word    (mutant_read_word),
    .tuple_valid  (mutant_tuple_valid),
    .tuple_first  (mutant_tuple_first),
    .tuple_last   (mutant_tuple_last),
    .tuple        (mutant_tuple)
  );

  dcmp_block_buffer mutant_buffer (
    .clk                (clk),
    .reset              (reset),
    .beat_valid         (beat_valid),
    .beat_last          (beat_last),
    .beat_data          (beat_data),
    .fill_done          (mutant_fill_done),
    .fill_select        (mutant_fill_select),
    .read_valid         (mutant_read_valid),
    .read_select        (mutant_read_select),
    .read_address       (mutant_read_address),
    .read_word          (mutant_read_word),
    .raw_read           (raw_read),
    .raw_select         (raw_select),
    .raw_address        (raw_address),
    .raw_capture        (raw_capture),
    .raw_capture_select (raw_capture_select),
    .raw_word           (mutant_raw_word),
    .bb0_ce             (mutant_bb0_ce),
    .bb0_we             (mutant_bb0_we),
    .bb0_addr           (mutant_bb0_addr),
    .bb1_ce             (mutant_bb1_ce),
    .bb1_we             (mutant_bb1_we),
    .bb1_addr           (mutant_bb1_addr),
    .bb_wdata           (mutant_bb_wdata),
    .bb0_rdata          (bb0_rdata),
    .bb1_rdata          (bb1_rdata)
  );

  // OUTPUTS
  logic outputs_equal;

  assign outputs_equal = original_ready == mutant_ready
                      && original_tuple_valid == mutant_tuple_valid
                      && original_tuple_first == mutant_tuple_first
                      && original_tuple_last == mutant_tuple_last
                      && original_tuple == mutant_tuple
                      && original_fill_done == mutant_fill_done
                      && original_fill_select == mutant_fill_select
                      && original_raw_word == mutant_raw_word
                      && original_bb0_ce == mutant_bb0_ce
                      && original_bb0_we == mutant_bb0_we
                      && original_bb0_addr == mutant_bb0_addr
                      && original_bb1_ce == mutant_bb1_ce
                      && original_bb1_we == mutant_bb1_we
                      && original_bb1_addr == mutant_bb1_addr
                      && original_bb_wdata == mutant_bb_wdata;

  // REGISTERS
  // The word address and the registers loaded from it may differ while the
  // reader is idle, which is from reset until the next block starts.
  logic registers_equal;

  assign registers_equal =
      original_reader.phase == mutant_reader.phase
   && original_reader.busy == mutant_reader.busy
   && original_reader.buffer_select == mutant_reader.buffer_select
   && (!original_reader.busy || original_reader.word_address == mutant_reader.word_address)
   && original_reader.read_valid == mutant_reader.read_valid
   && original_reader.read_select == mutant_reader.read_select
   && (!original_reader.read_valid || original_reader.read_address == mutant_reader.read_address)
   && (!original_reader.read_valid || original_reader.read_first == mutant_reader.read_first)
   && (!original_reader.read_valid || original_reader.read_last == mutant_reader.read_last)
   && original_reader.data_ready == mutant_reader.data_ready
   && (!original_reader.data_ready || original_reader.data_first == mutant_reader.data_first)
   && (!original_reader.data_ready || original_reader.data_last == mutant_reader.data_last)
   && original_reader.word == mutant_reader.word
   && original_reader.word_valid == mutant_reader.word_valid
   && original_reader.word_first == mutant_reader.word_first
   && original_reader.word_last == mutant_reader.word_last
   && original_reader.word_index == mutant_reader.word_index
   && original_reader.tuple_valid == mutant_reader.tuple_valid
   && original_reader.tuple_first == mutant_reader.tuple_first
   && original_reader.tuple_last == mutant_reader.tuple_last
   && original_reader.tuple == mutant_reader.tuple
   && original_buffer.fill_select == mutant_buffer.fill_select
   && original_buffer.write_address == mutant_buffer.write_address
   && original_buffer.read_word_select == mutant_buffer.read_word_select
   && original_buffer.raw_word == mutant_buffer.raw_word;

  // PROPERTIES
  // The copies power up in one state, apart from the registers above that
  // may differ anyway. The reset is left free.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (registers_equal);
    end
    outputs: assert (outputs_equal);
    registers: assert (registers_equal);
  end

endmodule
