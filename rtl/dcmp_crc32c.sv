// CRC-32C of each dealt block, one 128-bit beat a cycle.
module dcmp_crc32c (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [1:0]   block_lane,
  input  logic         block_error,
  output logic         push,
  output logic [1:0]   push_lane,
  output logic         push_error,
  output logic [31:0]  push_crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // One bit of the reflected CRC with a zero data bit.
  function automatic logic [31:0] zero_step(input logic [31:0] state);
    zero_step = {1'b0, state[31:1]} ^ (state[0] ? POLYNOMIAL : 32'h0);
  endfunction

  // Bit i of the mask says whether beat bit i reaches CRC bit row. The low 32
  // bits also serve as the state mask, because a state bit k enters the
  // division like beat bit k.
  function automatic logic [127:0] row_mask(input logic [4:0] row);
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int position = 127; position >= 0; position--) begin
      row_mask[position] = column[row];
      column = zero_step(column);
    end
  endfunction

  logic        term_clk;
  logic        state_clk;
  logic [31:0] beat_term;
  logic [31:0] beat_term_q;
  logic [31:0] state_term;
  logic [31:0] crc_state;
  logic [31:0] state_in;
  logic        valid_q;
  logic        first_q;
  logic        last_q;
  logic [1:0]  lane_q;
  logic        error_q;

  // XOR NETWORKS
  assign state_in = first_q ? 32'hFFFFFFFF : crc_state;

  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [127:0] MASK = row_mask(5'(row));
    assign beat_term[row] = ^(beat_data & MASK);
    assign state_term[row] = ^(state_in & MASK[31:0]);
  end

  // CLOCK GATES
  dcmp_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (beat_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  dcmp_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // STAGE 1: BEAT TERM
  always_ff @(posedge term_clk) begin
    beat_term_q <= beat_term;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= beat_valid;
    end
    first_q <= beat_first;
    last_q <= beat_last;
    lane_q <= block_lane;
    error_q <= block_error;
  end

  // STAGE 2: STATE
  always_ff @(posedge state_clk) begin
    crc_state <= state_term ^ beat_term_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      push <= 1'b0;
    end else begin
      push <= valid_q && last_q;
    end
    push_lane <= lane_q;
    push_error <= error_q;
  end

  assign push_crc = ~crc_state;

endmodule
