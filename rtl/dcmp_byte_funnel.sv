// Byte funnel that packs headers and payload back to back into output beats.
module dcmp_byte_funnel (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Chunks from the collector
  input  logic         chunk_valid,
  input  logic [127:0] chunk_data,
  input  logic [4:0]   chunk_bytes,
  input  logic         chunk_end,
  input  logic         next_ready,
  output logic         chunk_accept,

  // Output buffer of the top
  output logic [127:0] out_data,
  output logic [15:0]  out_keep,
  output logic         out_last,
  output logic         out_valid,
  input  logic         out_credit
);

  localparam logic [3:0] OUTPUT_SLOTS = 4'd8;

  logic         out_credit_q;
  logic [3:0]   credits;
  logic         marker_pending;
  logic [127:0] residue;
  logic [3:0]   residue_bytes;
  logic         at_boundary;   // residue ends with the last byte of a block

  logic         residue_clk;
  logic         output_clk;
  logic         credit_ready;
  logic         send_marker;
  logic         flush;
  logic         emit_full;
  logic         emit;
  logic [4:0]   total;
  logic [15:0]  residue_keep;
  logic [15:0]  beat_keep;
  logic [127:0] rotate_1;
  logic [127:0] rotate_2;
  logic [127:0] rotate_4;
  logic [127:0] rotated;
  logic [127:0] merged;
  logic [127:0] beat_mask;

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_credit_q <= 1'b0;
      credits <= OUTPUT_SLOTS;
    end else begin
      out_credit_q <= out_credit;
      if (emit && !out_credit_q) begin
        credits <= credits - 1'b1;
      end else if (out_credit_q && !emit) begin
        credits <= credits + 1'b1;
      end
    end
  end

  // BEAT DECISION
  assign credit_ready = credits != 4'd0;
  assign send_marker = marker_pending && credit_ready;
  assign chunk_accept = chunk_valid && credit_ready && !marker_pending;
  assign total = {1'b0, residue_bytes} + chunk_bytes;
  assign emit_full = chunk_accept && total[4];
  assign flush = at_boundary && !chunk_valid && !next_ready && credit_ready;
  assign emit = emit_full || flush || send_marker;

  // ROTATOR
  assign rotate_1 = residue_bytes[0] ? {chunk_data[119:0], chunk_data[127:120]} : chunk_data;
  assign rotate_2 = residue_bytes[1] ? {rotate_1[111:0], rotate_1[127:112]} : rotate_1;
  assign rotate_4 = residue_bytes[2] ? {rotate_2[95:0], rotate_2[127:96]} : rotate_2;
  assign rotated = residue_bytes[3] ? {rotate_4[63:0], rotate_4[127:64]} : rotate_4;

  // MERGE
  assign residue_keep = ~(16'hFFFF << residue_bytes);

  for (genvar index = 0; index < 16; index++) begin : g_byte
    assign merged[8*index +: 8] = residue_keep[index] ? residue[8*index +: 8] : rotated[8*index +: 8];
    assign beat_mask[8*index +: 8] = {8{beat_keep[index]}};
  end

  assign beat_keep = emit_full ? 16'hFFFF : (flush ? residue_keep : 16'h0000);

  // CLOCK GATES
  dcmp_clock_gate u_residue_gate (
    .clk       (clk),
    .enable    (chunk_accept | reset),
    .scan_en   (scan_en),
    .gated_clk (residue_clk)
  );

  dcmp_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (emit | reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // RESIDUE
  always_ff @(posedge residue_clk) begin
    residue <= total[4] ? rotated : merged;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      residue_bytes <= '0;
      at_boundary <= 1'b0;
      marker_pending <= 1'b1;
    end else begin
      if (chunk_accept) begin
        residue_bytes <= total[3:0];
        at_boundary <= chunk_end && total[3:0] != 4'd0;
      end else if (flush) begin
        residue_bytes <= '0;
        at_boundary <= 1'b0;
      end
      if (send_marker) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // OUTPUT BEAT
  // A beat that ends a block is closed with TLAST when no next header is
  // ready. The reset marker is a TLAST beat with no bytes.
  always_ff @(posedge output_clk) begin
    out_data <= merged & beat_mask;
    out_keep <= beat_keep;
    out_last <= send_marker || flush || (chunk_end && total == 5'd16 && !next_ready);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
    end
  end

endmodule
