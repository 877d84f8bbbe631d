// Miter of the CRC against a copy whose beat-term clock gate has its reset term inverted.
module stream_90 #(
  parameter int RESET_CYCLES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [1:0]   block_lane,
  input  logic         block_error
);

  // RESET
  // The stream partition registers rst_n once before its units see it. rst_n
  // is low from power-up, and every reset lasts at least RESET_CYCLES cycles.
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

  // DEALER ORDER
  // After a reset the dealer starts with a block's first beat, which the
  // dealer task proves. Before the first reset any order is allowed.
  logic block_open = 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
    end else if (beat_valid && beat_first) begin
      block_open <= 1'b1;
    end
  end

  always_comb begin
    if (!reset && beat_valid && !beat_first) begin
      assume (block_open);
    end
  end

  // ORIGINAL
  logic        original_push;
  logic [1:0]  original_push_lane;
  logic        original_push_error;
  logic [31:0] original_push_crc;

  dcmp_crc32c original_crc (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .block_lane  (block_lane),
    .block_error (block_error),
    .push        (original_push),
    .push_lane   (original_push_lane),
    .push_error  (original_push_error),
    .push_crc    (original_push_crc)
  );

  // MUTANT
  logic        mutant_push;
  logic [1:0]  mutant_push_lane;
  logic        mutant_push_error;
  logic [31:0] mutant_push_crc;

  dcmp_crc32c_mutant mutant_crc (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .block_lane  (block_lane),
    .block_error (block_error),
    .push        (mutant_push),
    .push_lane   (mutant_push_lane),
    .push_error  (mutant_push_error),
    .push_crc    (mutant_push_crc)
  );

  // OUTPUTS
  // The header queue takes push_crc only with push, which the queue task
  // shows is all that it needs.
  logic outputs_equal;

  assign outputs_equal = original_push == mutant_push
                      && original_push_lane == mutant_push_lane
                      && original_push_error == mutant_push_error
                      && (!original_push || original_push_crc == mutant_push_crc);

  // REGISTERS
  // The beat term may differ when no beat is in stage 2, and the CRC state
  // from a reset until the first beat of a block has passed stage 2.
  logic crc_running = 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_running <= 1'b0;
    end else if (original_crc.valid_q && original_crc.first_q) begin
      crc_running <= 1'b1;
    end
  end

  logic registers_equal;

  assign registers_equal =
      (!original_crc.valid_q || original_crc.beat_term_q == mutant_crc.beat_term_q)
   && (!crc_running || original_crc.crc_state == mutant_crc.crc_state)
   && original_crc.valid_q == mutant_crc.valid_q
   && original_crc.first_q == mutant_crc.first_q
   && original_crc.last_q == mutant_crc.last_q
   && original_crc.lane_q == mutant_crc.lane_q
   && original_crc.error_q == mutant_crc.error_q
   && original_crc.push == mutant_crc.push
   && original_crc.push_lane == mutant_crc.push_lane
   && original_crc.push_error == mutant_crc.push_error
   && original_crc.u_state_gate.u_icg.enable_latch == mutant_crc.u_state_gate.u_icg.enable_latch;

  // PROPERTIES
  // The copies power up in one state.
  always_comb begin
    if (first_cycle) begin
      assume (registers_equal
              && original_crc.beat_term_q == mutant_crc.beat_term_q
              && original_crc.crc_state == mutant_crc.crc_state
              && original_crc.u_term_gate.u_icg.enable_latch == mutant_crc.u_term_gate.u_icg.enable_latch);
    end
    outputs: assert (outputs_equal);
    registers: assert (registers_equal);
    running: assert (!block_open || crc_running || (original_crc.valid_q && original_crc.first_q));
  end

endmodule
