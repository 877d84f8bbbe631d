// Follows each block of the lane from its buffer to its read-out and returns the credits.
module dcmp_lane_control (
  input  logic        clk,
  input  logic        reset,

  input  logic        beat_valid,
  input  logic        fill_done,
  input  logic        fill_select,

  input  logic        reader_ready,
  output logic        block_start,
  output logic        block_select,

  input  logic        block_done,
  input  logic [12:0] block_bytes,
  input  logic        block_raw,

  input  logic        word_request,
  output logic        raw_read,
  output logic        queue_read,
  output logic        read_select,
  output logic [7:0]  read_address,
  output logic        raw_capture,
  output logic        queue_capture,
  output logic        capture_select,
  output logic        send_valid,
  output logic        send_raw,

  output logic        deal_credit,
  output logic        done_valid,
  output logic [12:0] done_bytes,
  output logic        done_raw,

  output logic        lane_active
);

  // BLOCK STATE
  // Index k is buffer pair member k. The block buffers and output queues are
  // both taken in strict alternation, so a block keeps one index throughout.
  logic [1:0] filled;           // whole block in the buffer, not started
  logic [1:0] queue_busy;       // output queue taken by a started block
  logic [1:0] finished;         // reported done, not yet read out
  logic [1:0] finished_raw;
  logic [7:0] last_word [2];
  logic [1:0] released;         // block buffer freed, credit not yet sent
  logic       start_pointer;
  logic       done_pointer;
  logic       read_pointer;
  logic       credit_pointer;
  logic [7:0] word_count;

  // EVENTS
  logic       read_go;
  logic       read_end;
  logic [1:0] fill_set;
  logic [1:0] start_set;
  logic [1:0] done_set;
  logic [1:0] read_clear;
  logic [1:0] credit_clear;

  assign block_select = start_pointer;
  assign block_start = reader_ready & filled[start_pointer] & ~queue_busy[start_pointer];

  assign read_go = word_request & finished[read_pointer];
  assign read_end = read_go && word_count == last_word[read_pointer];

  assign fill_set = fill_done ? 2'(1 << fill_select) : 2'b00;
  assign start_set = block_start ? 2'(1 << start_pointer) : 2'b00;
  assign done_set = block_done ? 2'(1 << done_pointer) : 2'b00;
  assign read_clear = read_end ? 2'(1 << read_pointer) : 2'b00;
  assign credit_clear = released[credit_pointer] ? 2'(1 << credit_pointer) : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
      queue_busy <= '0;
      finished <= '0;
      released <= '0;
      start_pointer <= 1'b0;
      done_pointer <= 1'b0;
      read_pointer <= 1'b0;
      credit_pointer <= 1'b0;
      word_count <= '0;
    end else begin
      filled <= (filled | fill_set) & ~start_set;
      queue_busy <= (queue_busy | start_set) & ~(done_set & {2{block_raw}}) & ~(read_clear & ~finished_raw);
      finished <= (finished | done_set) & ~read_clear;
      released <= (released | (done_set & {2{~block_raw}}) | (read_clear & finished_raw)) & ~credit_clear;
      start_pointer <= start_pointer ^ block_start;
      done_pointer <= done_pointer ^ block_done;
      read_pointer <= read_pointer ^ read_end;
      credit_pointer <= credit_pointer ^ released[credit_pointer];
      if (read_end) begin
        word_count <= '0;
      end else if (read_go) begin
        word_count <= word_count + 8'd1;
      end
    end
  end

  // A compressed block is read as ceil(bytes / 16) words, a raw one as 256.
  always_ff @(posedge clk) begin
    if (block_done) begin
      finished_raw[done_pointer] <= block_raw;
      last_word[done_pointer] <= block_raw ? 8'd255 : 8'((block_bytes - 13'd1) >> 4);
    end
  end

  // READ-OUT PIPELINE
  always_ff @(posedge clk) begin
    if (reset) begin
      raw_read <= 1'b0;
      queue_read <= 1'b0;
      raw_capture <= 1'b0;
      queue_capture <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      raw_read <= read_go & finished_raw[read_pointer];
      queue_read <= read_go & ~finished_raw[read_pointer];
      raw_capture <= raw_read;
      queue_capture <= queue_read;
      send_valid <= raw_capture | queue_capture;
    end
  end

  always_ff @(posedge clk) begin
    read_select <= read_pointer;
    read_address <= word_count;
    capture_select <= read_select;
    send_raw <= raw_capture;
  end

  // PORT REPORTS
  always_ff @(posedge clk) begin
    if (reset) begin
      deal_credit <= 1'b0;
      done_valid <= 1'b0;
      done_bytes <= '0;
      done_raw <= 1'b0;
    end else begin
      deal_credit <= released[credit_pointer];
      done_valid <= block_done;
      if (block_done) begin
        done_bytes <= block_bytes;
        done_raw <= block_raw;
      end
    end
  end

  assign lane_active = beat_valid | (|filled) | (|queue_busy) | (|finished)
                     | raw_read | queue_read | raw_capture | queue_capture;

endmodule
