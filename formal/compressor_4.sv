// Miter of the tuple reader against a copy in which tuple_first has lost its reset.
module compressor_4 #(
  parameter int RESET_CYCLES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_start,
  input  logic         block_select,
  input  logic [127:0] read_word
);

  // RESET
  // The compressor registers rst_n once before its units see it. rst_n is low
  // from power-up, and every reset lasts at least RESET_CYCLES cycles.
  logic       reset;
  logic       first_cycle = 1'b1;
  logic [6:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    first_cycle <= 1'b0;
    if (rst_n) begin
      low_cycles <= '0;
    end else if (low_cycles != 7'h7f) begin
      low_cycles <= low_cycles + 7'd1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
    if (low_cycles != 0 && low_cycles < RESET_CYCLES) begin
      assume (!rst_n);
    end
  end

  // ORIGINAL
  logic        original_ready;
  logic        original_read_valid;
  logic        original_read_select;
  logic [7:0]  original_read_address;
  logic        original_tuple_valid;
  logic        original_tuple_first;
  logic        original_tuple_last;
  logic [31:0] original_tuple;

  dcmp_tuple_reader original_reader (
    .clk          (clk),
    .reset        (reset),
    .block_start  (block_start),
    .block_select (block_select),
    .ready        (original_ready),
    .read_valid   (original_read_valid),
    .read_select  (original_read_select),
    .read_address (original_read_address),
    .read_word    (read_word),
    .tuple_valid  (original_tuple_valid),
    .tuple_first  (original_tuple_first),
    .tuple_last   (original_tuple_last),
    .tuple        (original_tuple)
  );

  // MUTANT
  logic        mutant_ready;
  logic        mutant_read_valid;
  logic        mutant_read_select;
  logic [7:0]  mutant_read_address;
  logic        mutant_tuple_valid;
  logic        mutant_tuple_first;
  logic        mutant_tuple_last;
  logic [31:0] mutant_tuple;

  dcmp_tuple_reader_mutant mutant_reader (
    .clk          (clk),
    .reset        (reset),
    .block_start  (block_start),
    .block_select (block_select),
    .ready        (mutant_ready),
    .read_valid   (mutant_read_valid),
    .read_select  (mutant_read_select),
    .read_address (mutant_read_address),
    .read_word    (read_word),
    .tuple_valid  (mutant_tuple_valid),
    .tuple_first  (mutant_tuple_first),
    .tuple_last   (mutant_tuple_last),
    .tuple        (mutant_tuple)
  );

  // OUTPUTS
  // tuple_first may differ only in a cycle with reset high and tuple_valid
  // low, which the dictionary task shows the dictionary ignores.
  logic outputs_equal;

  assign outputs_equal = original_ready == mutant_ready
                      && original_read_valid == mutant_read_valid
                      && original_read_select == mutant_read_select
                      && original_read_address == mutant_read_address
                      && original_tuple_valid == mutant_tuple_valid
                      && (original_tuple_first == mutant_tuple_first || (reset && !original_tuple_valid))
                      && original_tuple_last == mutant_tuple_last
                      && original_tuple == mutant_tuple;

  // REGISTERS
  logic registers_equal;

  assign registers_equal =
      original_reader.phase == mutant_reader.phase
   && original_reader.busy == mutant_reader.busy
   && original_reader.buffer_select == mutant_reader.buffer_select
   && original_reader.word_address == mutant_reader.word_address
   && original_reader.read_valid == mutant_reader.read_valid
   && original_reader.read_select == mutant_reader.read_select
   && original_reader.read_address == mutant_reader.read_address
   && original_reader.read_first == mutant_reader.read_first
   && original_reader.read_last == mutant_reader.read_last
   && original_reader.data_ready == mutant_reader.data_ready
   && original_reader.data_first == mutant_reader.data_first
   && original_reader.data_last == mutant_reader.data_last
   && original_reader.word == mutant_reader.word
   && original_reader.word_valid == mutant_reader.word_valid
   && original_reader.word_first == mutant_reader.word_first
   && original_reader.word_last == mutant_reader.word_last
   && original_reader.word_index == mutant_reader.word_index
   && original_reader.tuple_valid == mutant_reader.tuple_valid
   && original_reader.tuple_last == mutant_reader.tuple_last
   && original_reader.tuple == mutant_reader.tuple;

  // PROPERTIES
  // The copies power up in one state.
  always_comb begin
    if (first_cycle) begin
      assume (registers_equal && original_reader.tuple_first == mutant_reader.tuple_first);
    end
    outputs: assert (outputs_equal);
    registers: assert (registers_equal);
  end

endmodule
