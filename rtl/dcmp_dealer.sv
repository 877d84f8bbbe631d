// Framing of input packets into 256-beat blocks and round-robin dealing to the lanes.
module dcmp_dealer (
  input  logic         clk,
  input  logic         reset,
  input  logic         ctrl_enable,

  // Input buffer
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  output logic         beat_pop,

  // Header queue
  input  logic         queue_full,
  output logic         block_start,

  // CRC
  output logic         crc_valid,
  output logic         crc_first,
  output logic         crc_last,
  output logic [127:0] crc_data,
  output logic [1:0]   crc_lane,
  output logic         crc_error,

  // Lanes
  output logic [127:0] deal_data,
  output logic         deal_last,
  output logic [3:0]   deal_valid,
  input  logic [3:0]   deal_credit,
  output logic         event_frame_error
);

  localparam logic [7:0] LAST_BEAT = 8'd255;

  logic       ctrl_enable_q;
  logic [3:0] deal_credit_q;
  logic       in_block;
  logic       padding;      // packet ended early, sending zero beats
  logic       discarding;   // packet ran long, dropping up to its TLAST
  logic [7:0] beat_count;
  logic [1:0] lane;
  logic       block_error;
  logic [1:0] credits [4];

  logic       lane_has_credit;
  logic       take_beat;
  logic       deal;
  logic       drop;
  logic       block_end;
  logic       short_packet;
  logic       long_packet;

  // PORT CAPTURE
  always_ff @(posedge clk) begin
    ctrl_enable_q <= ctrl_enable;
    if (reset) begin
      deal_credit_q <= '0;
    end else begin
      deal_credit_q <= deal_credit;
    end
  end

  // DEAL DECISION
  assign lane_has_credit = credits[lane] != 2'd0;
  assign block_start = !in_block && !discarding && ctrl_enable_q && beat_valid && lane_has_credit && !queue_full;
  assign take_beat = block_start || (in_block && !padding && beat_valid);
  assign deal = block_start || (in_block && (padding || beat_valid));
  assign drop = discarding && beat_valid;
  assign beat_pop = take_beat || drop;

  // FRAMING
  assign block_end = deal && beat_count == LAST_BEAT;
  assign short_packet = take_beat && beat_last && beat_count != LAST_BEAT;
  assign long_packet = take_beat && !beat_last && beat_count == LAST_BEAT;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_block <= 1'b0;
      padding <= 1'b0;
      discarding <= 1'b0;
      beat_count <= '0;
      lane <= '0;
      block_error <= 1'b0;
    end else begin
      if (block_start) begin
        in_block <= 1'b1;
      end else if (block_end) begin
        in_block <= 1'b0;
      end
      if (short_packet) begin
        padding <= 1'b1;
      end else if (block_end) begin
        padding <= 1'b0;
      end
      if (long_packet) begin
        discarding <= 1'b1;
      end else if (drop && beat_last) begin
        discarding <= 1'b0;
      end
      if (deal) begin
        beat_count <= beat_count + 1'b1;
      end
      if (block_end) begin
        lane <= lane + 1'b1;
      end
      if (block_end) begin
        block_error <= 1'b0;
      end else if (short_packet) begin
        block_error <= 1'b1;
      end
    end
  end

  // BLOCK-BUFFER CREDITS
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (reset) begin
        credits[index] <= 2'd2;
      end else if (deal_credit_q[index] && !(block_start && lane == 2'(index))) begin
        credits[index] <= credits[index] + 1'b1;
      end else if (!deal_credit_q[index] && block_start && lane == 2'(index)) begin
        credits[index] <= credits[index] - 1'b1;
      end
    end
  end

  // CRC FEED
  assign crc_valid = deal;
  assign crc_first = beat_count == 8'd0;
  assign crc_last = beat_count == LAST_BEAT;
  assign crc_data = padding ? '0 : beat_data;
  assign crc_lane = lane;
  assign crc_error = block_error || short_packet || long_packet;

  // DEAL REGISTERS
  always_ff @(posedge clk) begin
    deal_data <= crc_data;
    deal_last <= block_end;
    if (reset) begin
      deal_valid <= '0;
      event_frame_error <= 1'b0;
    end else begin
      deal_valid <= deal ? 4'b0001 << lane : 4'b0000;
      event_frame_error <= short_packet || long_packet;
    end
  end

endmodule
