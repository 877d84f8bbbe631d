// Spine stage for the credits and done reports between the lanes and the stream partition.
module dcmp_spine_control (
  input  logic        clk,
  input  logic        reset,

  // From the lanes
  input  logic [3:0]  lane_deal_credit,
  input  logic [3:0]  lane_done_valid,
  input  logic [51:0] lane_done_bytes,
  input  logic [3:0]  lane_done_raw,

  // To the stream partition and the counters
  output logic [3:0]  stream_deal_credit,
  output logic [3:0]  stream_done_valid,
  output logic [51:0] stream_done_bytes,
  output logic [3:0]  stream_done_raw,

  // Word requests
  input  logic [3:0]  stream_collect_credit,
  output logic [3:0]  lane_collect_credit
);

  always_ff @(posedge clk) begin
    stream_done_bytes <= lane_done_bytes;
    stream_done_raw <= lane_done_raw;
    if (reset) begin
      stream_deal_credit <= '0;
      stream_done_valid <= '0;
      lane_collect_credit <= '0;
    end else begin
      stream_deal_credit <= lane_deal_credit;
      stream_done_valid <= lane_done_valid;
      lane_collect_credit <= stream_collect_credit;
    end
  end

endmodule
