// Spine stage that carries the deal broadcast to one lane.
module dcmp_spine_deal (
  input  logic         clk,
  input  logic         reset,
  input  logic [127:0] stream_data,
  input  logic         stream_last,
  input  logic         stream_valid,
  output logic [127:0] lane_data,
  output logic         lane_last,
  output logic         lane_valid
);

  // Each lane's copy loads only on that lane's own beats.
  always_ff @(posedge clk) begin
    if (stream_valid) begin
      lane_data <= stream_data;
      lane_last <= stream_last;
    end
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= stream_valid;
    end
  end

endmodule
