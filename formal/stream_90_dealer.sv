// The dealer's first beat after a reset is the first beat of a block.
module stream_90_dealer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctrl_enable,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic         queue_full,
  input  logic [3:0]   deal_credit
);

  // RESET
  // The reset is left free.
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // DEALER
  logic crc_valid;
  logic crc_first;

  dcmp_dealer dealer (
    .clk               (clk),
    .reset             (reset),
    .ctrl_enable       (ctrl_enable),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_pop          (),
    .queue_full        (queue_full),
    .block_start       (),
    .crc_valid         (crc_valid),
    .crc_first         (crc_first),
    .crc_last          (),
    .crc_data          (),
    .crc_lane          (),
    .crc_error         (),
    .deal_data         (),
    .deal_last         (),
    .deal_valid        (),
    .deal_credit       (deal_credit),
    .event_frame_error ()
  );

  // PROPERTIES
  // block_open is the record of the CRC miter, taken here at the dealer.
  logic block_open = 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
    end else if (crc_valid && crc_first) begin
      block_open <= 1'b1;
    end
  end

  always_comb begin
    order: assert (reset || !crc_valid || crc_first || block_open);
    count: assert (dealer.beat_count == 8'd0 || block_open);
  end

endmodule
