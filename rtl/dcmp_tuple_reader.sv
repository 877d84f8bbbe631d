// Reads a block buffer one word in four cycles and issues one tuple a cycle.
module dcmp_tuple_reader (
  input  logic         clk,
  input  logic         reset,

  input  logic         block_start,
  input  logic         block_select,
  output logic         ready,

  output logic         read_valid,
  output logic         read_select,
  output logic [7:0]   read_address,
  input  logic [127:0] read_word,

  output logic         tuple_valid,
  output logic         tuple_first,
  output logic         tuple_last,
  output logic [31:0]  tuple
);

  // READ SCHEDULE
  // The phase runs freely, so a block that starts while the last word of the
  // previous one is being unloaded keeps the tuple stream without a gap.
  logic [1:0] phase;
  logic       busy;
  logic       buffer_select;
  logic [7:0] word_address;
  logic       issue;

  assign issue = busy && phase == 2'd0;
  assign ready = ~busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      buffer_select <= 1'b0;
      word_address <= '0;
    end else if (block_start && !busy) begin
      busy <= 1'b1;
      buffer_select <= block_select;
      word_address <= '0;
    end else if (issue) begin
      busy <= word_address != 8'd255;
      word_address <= word_address + 8'd1;
    end
  end

  // READ REQUEST
  logic read_first;
  logic read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= buffer_select;
    read_address <= word_address;
    read_first <= word_address == 8'd0;
    read_last <= word_address == 8'd255;
  end

  // WORD CAPTURE
  logic         data_ready;
  logic         data_first;
  logic         data_last;
  logic [127:0] word;
  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [1:0]   word_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_first <= read_first;
    data_last <= read_last;
  end

  always_ff @(posedge clk) begin
    if (data_ready) begin
      word <= read_word;
      word_first <= data_first;
      word_last <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_index <= '0;
    end else if (data_ready) begin
      word_valid <= 1'b1;
      word_index <= '0;
    end else if (word_valid) begin
      word_valid <= word_index != 2'd3;
      word_index <= word_index + 2'd1;
    end
  end

  // TUPLE OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      tuple_valid <= 1'b0;
      tuple_first <= 1'b0;
      tuple_last <= 1'b0;
    end else begin
      tuple_valid <= word_valid;
      tuple_first <= word_valid && word_first && word_index == 2'd0;
      tuple_last <= word_valid && word_last && word_index == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    tuple <= word[32*word_index +: 32];
  end

endmodule
