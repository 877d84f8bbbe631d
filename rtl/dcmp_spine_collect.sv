// Spine stages that merge the payload words of the four lanes onto one bus.
module dcmp_spine_collect (
  input  logic         clk,
  input  logic         reset,
  input  logic [511:0] lane_data,
  input  logic [3:0]   lane_valid,
  output logic [127:0] stream_data,
  output logic         stream_valid
);

  logic [127:0] lane_data_q [4];
  logic [3:0]   lane_valid_q;
  logic [127:0] merged;

  // LANE STAGE
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_data_q[lane] <= lane_data[128*lane +: 128];
    end
    if (reset) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= lane_valid;
    end
  end

  // MERGE
  // An OR merges the lanes. A lane drives zero data while its valid is low,
  // and the collector never has two lanes answering in one cycle.
  assign merged = lane_data_q[0] | lane_data_q[1] | lane_data_q[2] | lane_data_q[3];

  // Two lanes answering in one cycle would corrupt the merged word.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((lane_valid_q & (lane_valid_q - 4'd1)) == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= merged;
    if (reset) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= |lane_valid_q;
    end
  end

endmodule
