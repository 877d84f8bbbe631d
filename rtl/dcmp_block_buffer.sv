// Writes dealt beats into the block buffer pair and shares its ports among the readers.
module dcmp_block_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  output logic         fill_done,
  output logic         fill_select,

  input  logic         read_valid,
  input  logic         read_select,
  input  logic [7:0]   read_address,
  output logic [127:0] read_word,

  input  logic         raw_read,
  input  logic         raw_select,
  input  logic [7:0]   raw_address,
  input  logic         raw_capture,
  input  logic         raw_capture_select,
  output logic [127:0] raw_word,

  output logic         bb0_ce,
  output logic         bb0_we,
  output logic [7:0]   bb0_addr,
  output logic         bb1_ce,
  output logic         bb1_we,
  output logic [7:0]   bb1_addr,
  output logic [127:0] bb_wdata,
  input  logic [127:0] bb0_rdata,
  input  logic [127:0] bb1_rdata
);

  // FILL
  logic [7:0] write_address;

  assign fill_done = beat_valid & beat_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_select <= 1'b0;
      write_address <= '0;
    end else if (beat_valid) begin
      fill_select <= fill_select ^ beat_last;
      write_address <= beat_last ? 8'd0 : write_address + 8'd1;
    end
  end

  // MACRO PORTS
  // The lane control gives each macro one owner at a time, so at most one of
  // the three requests hits a macro in any cycle.
  logic write0;
  logic write1;
  logic read0;
  logic read1;
  logic raw0;
  logic raw1;

  assign write0 = beat_valid & ~fill_select;
  assign write1 = beat_valid & fill_select;
  assign read0 = read_valid & ~read_select;
  assign read1 = read_valid & read_select;
  assign raw0 = raw_read & ~raw_select;
  assign raw1 = raw_read & raw_select;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (32'(write0) + 32'(read0) + 32'(raw0) <= 1);
      assert (32'(write1) + 32'(read1) + 32'(raw1) <= 1);
    end
  end

  assign bb0_ce = write0 | read0 | raw0;
  assign bb0_we = write0;
  assign bb0_addr = write0 ? write_address : (read0 ? read_address : raw_address);
  assign bb1_ce = write1 | read1 | raw1;
  assign bb1_we = write1;
  assign bb1_addr = write1 ? write_address : (read1 ? read_address : raw_address);
  assign bb_wdata = beat_data;

  // READ CAPTURE
  logic read_word_select;

  always_ff @(posedge clk) begin
    read_word_select <= read_select;
  end

  assign read_word = read_word_select ? bb1_rdata : bb0_rdata;

  always_ff @(posedge clk) begin
    if (raw_capture) begin
      raw_word <= raw_capture_select ? bb1_rdata : bb0_rdata;
    end
  end

endmodule
