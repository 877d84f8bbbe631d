// Packs codes into 128-bit output queue words and sizes each block.
module dcmp_bit_packer (
  input  logic         clk,
  input  logic         reset,

  input  logic         code_valid,
  input  logic         code_last,      // only with valid
  input  logic [41:0]  code_bits,
  input  logic [5:0]   code_length,

  output logic         write_valid,
  output logic         write_select,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  output logic         block_done,
  output logic [12:0]  block_bytes,
  output logic         block_raw
);

  localparam logic [15:0] CUTOFF_BITS = 16'd32256;

  // Byte k of a queue word holds stream bits 8k to 8k+7, first bit in bit 7.
  function automatic logic [127:0] stream_to_word(input logic [127:0] stream);
    logic [127:0] word;
    for (int k = 0; k < 16; k++) begin
      word[8*k +: 8] = stream[127-8*k -: 8];
    end
    stream_to_word = word;
  endfunction

  // PACKING STATE
  logic [127:0] residue;        // first bit at bit 127
  logic [6:0]   fill;
  logic [15:0]  room;           // bits left before the cutoff
  logic         over;           // the block has passed the cutoff
  logic         flush;          // the previous cycle took a block's last code
  logic         tail_write;     // and left a partial word to write
  logic [15:0]  last_room;
  logic         last_over;
  logic         queue_select;
  logic [7:0]   word_address;

  // MERGE
  // Fill and room restart at a block's last code. Only the residue is kept
  // one more cycle, because its tail is written while the next block packs.
  logic [127:0] base_residue;
  logic [169:0] window;
  logic [7:0]   total;
  logic         word_ready;
  logic         over_next;
  logic [15:0]  room_next;

  assign base_residue = flush ? '0 : residue;
  assign window = {base_residue, 42'd0} | ({code_bits, 128'd0} >> fill);
  assign total = {1'b0, fill} + {2'b00, code_length};
  assign word_ready = total[7];
  assign over_next = over | (room < {10'd0, code_length});
  assign room_next = room - {10'd0, code_length};

  always_ff @(posedge clk) begin
    if (reset || code_last) begin
      fill <= '0;
      room <= CUTOFF_BITS;
      over <= 1'b0;
    end else if (code_valid) begin
      fill <= total[6:0];
      room <= room_next;
      over <= over_next;
    end
  end

  // Bits past the fill are kept at zero, because the merge ORs the code in.
  always_ff @(posedge clk) begin
    if (reset) begin
      residue <= '0;
    end else if (code_valid) begin
      residue <= word_ready ? {window[41:0], 86'd0} : window[169:42];
    end else if (flush) begin
      residue <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush <= 1'b0;
      tail_write <= 1'b0;
    end else begin
      flush <= code_last;
      tail_write <= code_last && total[6:0] != 7'd0 && !over_next;
    end
  end

  always_ff @(posedge clk) begin
    if (code_last) begin
      last_room <= room_next;
      last_over <= over_next;
    end
  end

  // QUEUE WRITES
  // Past the cutoff the block leaves raw, so no further word is written.
  logic flush_write;
  logic merge_write;

  assign flush_write = flush & tail_write;
  assign merge_write = code_valid & word_ready & ~over_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      queue_select <= 1'b0;
      word_address <= '0;
    end else begin
      write_valid <= flush_write | merge_write;
      if (flush) begin
        queue_select <= ~queue_select;
        word_address <= '0;
      end else if (merge_write) begin
        word_address <= word_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_select <= queue_select;
    write_address <= word_address;
    write_data <= stream_to_word(flush ? residue : window[169:42]);
  end

  // BLOCK REPORT
  always_ff @(posedge clk) begin
    if (reset) begin
      block_done <= 1'b0;
    end else begin
      block_done <= flush;
    end
  end

  always_ff @(posedge clk) begin
    block_raw <= last_over;
    if (last_over) begin
      block_bytes <= 13'd4096;
    end else begin
      block_bytes <= 13'((CUTOFF_BITS + 16'd7 - last_room) >> 3);
    end
  end

endmodule
