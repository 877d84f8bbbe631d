// Reset pipeline of the clk domain: top logic first, then the partitions, then the input port.
module dcmp_reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       top_reset,
  output logic       port_reset,
  output logic       stream_rst_n,
  output logic [3:0] compressor_rst_n,
  output logic       clk_ready
);

  logic       rst_n_sync;
  logic [1:0] partition_release;

  dcmp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // The port flops take the synchronizer's output directly to close both
  // stream ports at the first clk edge after rst_n falls.
  assign port_reset = !rst_n_sync;

  // TOP LOGIC AND READY
  // The input port opens two cycles after the partitions are released,
  // because each partition registers its reset once more.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      top_reset <= 1'b1;
      partition_release <= '0;
      clk_ready <= 1'b0;
    end else begin
      top_reset <= 1'b0;
      partition_release <= {partition_release[0], stream_rst_n};
      clk_ready <= partition_release[1];
    end
  end

  // PARTITION RESETS
  // The partitions leave reset one cycle after the top logic, which has the
  // output buffer ready for the reset marker. Each partition has its own flop
  // at its pins, and keep stops synthesis from merging the identical flops.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stream_rst_n <= 1'b0;
    end else begin
      stream_rst_n <= !top_reset;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_compressor
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        compressor_rst_n[lane] <= 1'b0;
      end else begin
        compressor_rst_n[lane] <= !top_reset;
      end
    end
  end

endmodule
