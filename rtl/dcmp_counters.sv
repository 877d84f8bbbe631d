// Per-lane block and byte counters with the clk side of the snapshot and framing-event crossings.
module dcmp_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        crossing_reset,    // synchronizer output, ahead of reset

  // Done reports at the spine stage
  input  logic [3:0]  done_valid,
  input  logic [51:0] done_bytes,
  input  logic [3:0]  done_raw,
  input  logic        event_frame_error,

  // Snapshot crossing
  input  logic        snapshot_request,
  input  logic [3:0]  snapshot_select,   // lane, then kind
  output logic        snapshot_ack,
  output logic [63:0] snapshot_value,

  // Framing-event crossing
  output logic        event_request,
  input  logic        event_ack
);

  localparam logic [1:0] KIND_BLOCKS = 2'd0;
  localparam logic [1:0] KIND_RAW = 2'd1;
  localparam logic [1:0] KIND_BYTES = 2'd2;

  logic        frame_event_q;
  logic [31:0] frame_errors;
  logic [31:0] blocks [4];
  logic [31:0] raw_blocks [4];
  logic [15:0] bytes_low [4];
  logic [3:0]  bytes_carry;
  logic [47:0] bytes_high [4];

  logic        request_sync;
  logic        event_ack_sync;
  logic        capture_pending;
  logic [3:0]  select_q;
  logic [1:0]  select_lane;
  logic [63:0] selected;

  // COUNTERS
  // The byte sum is split at bit 16 and the carry is added one cycle later,
  // to keep the 64-bit add out of a single cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_event_q <= 1'b0;
      frame_errors <= '0;
      bytes_carry <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        blocks[lane] <= '0;
        raw_blocks[lane] <= '0;
        bytes_low[lane] <= '0;
        bytes_high[lane] <= '0;
      end
    end else begin
      frame_event_q <= event_frame_error;
      if (frame_event_q) begin
        frame_errors <= frame_errors + 1'b1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (done_valid[lane]) begin
          blocks[lane] <= blocks[lane] + 1'b1;
          {bytes_carry[lane], bytes_low[lane]} <= {1'b0, bytes_low[lane]} + 17'(done_bytes[13*lane +: 13]);
        end else begin
          bytes_carry[lane] <= 1'b0;
        end
        if (done_valid[lane] && done_raw[lane]) begin
          raw_blocks[lane] <= raw_blocks[lane] + 1'b1;
        end
        bytes_high[lane] <= bytes_high[lane] + 48'(bytes_carry[lane]);
      end
    end
  end

  // SNAPSHOT
  // The select is held by the pclk side while the request is high. It is
  // captured one cycle before the snapshot so the counter mux stays in clk.
  dcmp_sync u_request_sync (
    .clk (clk),
    .d   (snapshot_request),
    .q   (request_sync)
  );

  assign select_lane = select_q[3:2];

  always_comb begin
    case (select_q[1:0])
      KIND_BLOCKS: selected = {32'h0, blocks[select_lane]};
      KIND_RAW:    selected = {32'h0, raw_blocks[select_lane]};
      KIND_BYTES:  selected = {bytes_high[select_lane] + 48'(bytes_carry[select_lane]), bytes_low[select_lane]};
      default:     selected = {32'h0, frame_errors};
    endcase
  end

  always_ff @(posedge clk) begin
    if (request_sync && !snapshot_ack && !capture_pending) begin
      select_q <= snapshot_select;
    end
    if (capture_pending) begin
      snapshot_value <= selected;
    end
    if (reset || crossing_reset) begin
      capture_pending <= 1'b0;
      snapshot_ack <= 1'b0;
    end else if (capture_pending) begin
      capture_pending <= 1'b0;
      snapshot_ack <= 1'b1;
    end else if (request_sync && !snapshot_ack) begin
      capture_pending <= 1'b1;
    end else if (!request_sync) begin
      snapshot_ack <= 1'b0;
    end
  end

  // FRAMING EVENT
  // An event stays pending until a new handshake can start, so one that
  // arrives while an earlier one is being handed over is not lost. Both
  // crossings stop at the first edge after rst_n falls, so no acknowledge
  // is taken or given once the clk reset is asserted.
  logic event_pending;

  dcmp_sync u_event_ack_sync (
    .clk (clk),
    .d   (event_ack),
    .q   (event_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (reset || crossing_reset) begin
      event_pending <= 1'b0;
      event_request <= 1'b0;
    end else if (event_pending && !event_request && !event_ack_sync) begin
      event_pending <= frame_event_q;
      event_request <= 1'b1;
    end else begin
      event_pending <= event_pending | frame_event_q;
      if (event_request && event_ack_sync) begin
        event_request <= 1'b0;
      end
    end
  end

endmodule
