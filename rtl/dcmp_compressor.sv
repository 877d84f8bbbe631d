// Compressor lane: two block buffers, the dictionary pipeline and two output queues.
module dcmp_compressor #(
  parameter int DICT_ENTRIES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,     // no reset synchronizer in this partition
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic [127:0] deal_data,
  input  logic         deal_valid,
  input  logic         deal_last,
  output logic         deal_credit,

  output logic         done_valid,
  output logic [12:0]  done_bytes,
  output logic         done_raw,

  input  logic         collect_credit,
  output logic [127:0] collect_data,
  output logic         collect_valid
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // PORT REGISTERS
  logic         reset;
  logic         beat_valid_port;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         word_request_port;
  logic         beat_valid;
  logic         word_request;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    beat_valid_port <= deal_valid;
    beat_last <= deal_last;
    beat_data <= deal_data;
    word_request_port <= collect_credit;
  end

  assign beat_valid = beat_valid_port & ~reset;
  assign word_request = word_request_port & ~reset;

  // LANE CLOCK
  logic lane_active;
  logic lane_clk;

  dcmp_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_active | reset),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // BLOCK BUFFERS
  logic         bb0_ce;
  logic         bb0_we;
  logic [7:0]   bb0_addr;
  logic [127:0] bb0_rdata;
  logic         bb1_ce;
  logic         bb1_we;
  logic [7:0]   bb1_addr;
  logic [127:0] bb1_rdata;
  logic [127:0] bb_wdata;

  dcmp_sram_256x128 u_bb0 (
    .clk   (clk),
    .ce    (bb0_ce),
    .we    (bb0_we),
    .addr  (bb0_addr),
    .wdata (bb_wdata),
    .rdata (bb0_rdata)
  );

  dcmp_sram_256x128 u_bb1 (
    .clk   (clk),
    .ce    (bb1_ce),
    .we    (bb1_we),
    .addr  (bb1_addr),
    .wdata (bb_wdata),
    .rdata (bb1_rdata)
  );

  logic         fill_done;
  logic         fill_select;
  logic         read_valid;
  logic         read_select;
  logic [7:0]   read_address;
  logic [127:0] read_word;
  logic         raw_read;
  logic         queue_read;
  logic         collect_select;
  logic [7:0]   collect_address;
  logic         raw_capture;
  logic         queue_capture;
  logic         capture_select;
  logic [127:0] raw_word;

  dcmp_block_buffer u_block_buffer (
    .clk                (lane_clk),
    .reset              (reset),
    .beat_valid         (beat_valid),
    .beat_last          (beat_last),
    .beat_data          (beat_data),
    .fill_done          (fill_done),
    .fill_select        (fill_select),
    .read_valid         (read_valid),
    .read_select        (read_select),
    .read_address       (read_address),
    .read_word          (read_word),
    .raw_read           (raw_read),
    .raw_select         (collect_select),
    .raw_address        (collect_address),
    .raw_capture        (raw_capture),
    .raw_capture_select (capture_select),
    .raw_word           (raw_word),
    .bb0_ce             (bb0_ce),
    .bb0_we             (bb0_we),
    .bb0_addr           (bb0_addr),
    .bb1_ce             (bb1_ce),
    .bb1_we             (bb1_we),
    .bb1_addr           (bb1_addr),
    .bb_wdata           (bb_wdata),
    .bb0_rdata          (bb0_rdata),
    .bb1_rdata          (bb1_rdata)
  );

  // TUPLE READER
  logic        block_start;
  logic        block_select;
  logic        reader_ready;
  logic        tuple_valid;
  logic        tuple_first;
  logic        tuple_last;
  logic [31:0] tuple;

  dcmp_tuple_reader u_tuple_reader (
    .clk          (lane_clk),
    .reset        (reset),
    .block_start  (block_start),
    .block_select (block_select),
    .ready        (reader_ready),
    .read_valid   (read_valid),
    .read_select  (read_select),
    .read_address (read_address),
    .read_word    (read_word),
    .tuple_valid  (tuple_valid),
    .tuple_first  (tuple_first),
    .tuple_last   (tuple_last),
    .tuple        (tuple)
  );

  // DICTIONARY
  logic        result_valid;
  logic        result_last;
  logic [1:0]  result_type;
  logic [5:0]  result_location;
  logic [6:0]  result_count;
  logic [31:0] result_tuple;

  dcmp_dictionary #(
    .DICT_ENTRIES (DICT_ENTRIES)
  ) u_dictionary (
    .clk             (lane_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .tuple_valid     (tuple_valid),
    .tuple_first     (tuple_first),
    .tuple_last      (tuple_last),
    .tuple           (tuple),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_type     (result_type),
    .result_location (result_location),
    .result_count    (result_count),
    .result_tuple    (result_tuple)
  );

  // ENCODER
  logic        code_valid;
  logic        code_last;
  logic [41:0] code_bits;
  logic [5:0]  code_length;

  dcmp_encoder u_encoder (
    .clk             (lane_clk),
    .reset           (reset),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_type     (result_type),
    .result_location (result_location),
    .result_count    (result_count),
    .result_tuple    (result_tuple),
    .code_valid      (code_valid),
    .code_last       (code_last),
    .code_bits       (code_bits),
    .code_length     (code_length)
  );

  // BIT PACKER
  logic         write_valid;
  logic         write_select;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         block_done;
  logic [12:0]  block_bytes;
  logic         block_raw;

  dcmp_bit_packer u_bit_packer (
    .clk           (lane_clk),
    .reset         (reset),
    .code_valid    (code_valid),
    .code_last     (code_last),
    .code_bits     (code_bits),
    .code_length   (code_length),
    .write_valid   (write_valid),
    .write_select  (write_select),
    .write_address (write_address),
    .write_data    (write_data),
    .block_done    (block_done),
    .block_bytes   (block_bytes),
    .block_raw     (block_raw)
  );

  // OUTPUT QUEUES
  logic         oq0_ce;
  logic         oq0_we;
  logic [7:0]   oq0_addr;
  logic [127:0] oq0_rdata;
  logic         oq1_ce;
  logic         oq1_we;
  logic [7:0]   oq1_addr;
  logic [127:0] oq1_rdata;
  logic [127:0] oq_wdata;
  logic [127:0] queue_word;

  dcmp_sram_256x128 u_oq0 (
    .clk   (clk),
    .ce    (oq0_ce),
    .we    (oq0_we),
    .addr  (oq0_addr),
    .wdata (oq_wdata),
    .rdata (oq0_rdata)
  );

  dcmp_sram_256x128 u_oq1 (
    .clk   (clk),
    .ce    (oq1_ce),
    .we    (oq1_we),
    .addr  (oq1_addr),
    .wdata (oq_wdata),
    .rdata (oq1_rdata)
  );

  // The packer and the collector never meet on one output queue.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_valid && queue_read && write_select == collect_select));
    end
  end

  dcmp_output_queue u_output_queue (
    .clk                  (lane_clk),
    .write_valid          (write_valid),
    .write_select         (write_select),
    .write_address        (write_address),
    .write_data           (write_data),
    .queue_read           (queue_read),
    .queue_select         (collect_select),
    .queue_address        (collect_address),
    .queue_capture        (queue_capture),
    .queue_capture_select (capture_select),
    .queue_word           (queue_word),
    .oq0_ce               (oq0_ce),
    .oq0_we               (oq0_we),
    .oq0_addr             (oq0_addr),
    .oq1_ce               (oq1_ce),
    .oq1_we               (oq1_we),
    .oq1_addr             (oq1_addr),
    .oq_wdata             (oq_wdata),
    .oq0_rdata            (oq0_rdata),
    .oq1_rdata            (oq1_rdata)
  );

  // LANE CONTROL
  logic send_valid;
  logic send_raw;

  dcmp_lane_control u_lane_control (
    .clk            (clk),
    .reset          (reset),
    .beat_valid     (beat_valid),
    .fill_done      (fill_done),
    .fill_select    (fill_select),
    .reader_ready   (reader_ready),
    .block_start    (block_start),
    .block_select   (block_select),
    .block_done     (block_done),
    .block_bytes    (block_bytes),
    .block_raw      (block_raw),
    .word_request   (word_request),
    .raw_read       (raw_read),
    .queue_read     (queue_read),
    .read_select    (collect_select),
    .read_address   (collect_address),
    .raw_capture    (raw_capture),
    .queue_capture  (queue_capture),
    .capture_select (capture_select),
    .send_valid     (send_valid),
    .send_raw       (send_raw),
    .deal_credit    (deal_credit),
    .done_valid     (done_valid),
    .done_bytes     (done_bytes),
    .done_raw       (done_raw),
    .lane_active    (lane_active)
  );

  // COLLECT OUTPUT
  // The top merges the lanes with an OR, so the data is zero without a word.
  always_ff @(posedge clk) begin
    if (reset) begin
      collect_valid <= 1'b0;
      collect_data <= '0;
    end else begin
      collect_valid <= send_valid;
      collect_data <= send_valid ? (send_raw ? raw_word : queue_word) : '0;
    end
  end

endmodule
