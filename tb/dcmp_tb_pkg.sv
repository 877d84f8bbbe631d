// CRC, encoder and decoder of the block format, for the testbench.
package dcmp_tb_pkg;

  localparam int BLOCK_BYTES     = 4096;
  localparam int BLOCK_BEATS     = 256;
  localparam int TUPLES          = 1024;
  localparam int RAW_LIMIT_BYTES = 4032;
  localparam int HEADER_BYTES    = 8;
  localparam int RUN_LIMIT       = 64;
  localparam int MAX_ENTRIES     = 64;
  localparam int CODE_BYTES      = 4400;   // longest code stream, 1,024 misses and runs

  // REGISTERS
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] ADDR_STATUS       = 12'h010;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h020;
  localparam logic [11:0] ADDR_LANE_BLOCKS  = 12'h100;
  localparam logic [11:0] ADDR_LANE_RAW     = 12'h104;
  localparam logic [11:0] ADDR_LANE_BYTES_LO = 12'h108;
  localparam logic [11:0] ADDR_LANE_BYTES_HI = 12'h10C;
  localparam logic [31:0] ID_VALUE          = 32'h4443_4D50;

  typedef logic [7:0] block_t [BLOCK_BYTES];
  typedef logic [7:0] code_t [CODE_BYTES];

  // CRC-32C
  function automatic logic [31:0] crc32c(input block_t data);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < BLOCK_BYTES; index++) begin
      crc = crc ^ {24'd0, data[index]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
      end
    end
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  // PHASED BINARY
  function automatic int location_width(input int valid);
    int width;
    width = 0;
    while ((2 << width) <= valid) width++;
    return width;
  endfunction

  // ENCODER
  // Returns the length of the code stream in bits; payload holds its bytes, zero padded.
  function automatic int encode(input block_t data, input int entries, output code_t payload);
    logic [31:0] dictionary [MAX_ENTRIES];
    logic [31:0] value;
    int valid;
    int run;
    int bits;
    int score;
    int best_score;
    int best_location;
    int width;
    int threshold;
    int target;

    for (int index = 0; index < CODE_BYTES; index++) payload[index] = 8'd0;
    for (int index = 0; index < MAX_ENTRIES; index++) dictionary[index] = 32'd0;
    valid = 0;
    run = 0;
    bits = 0;

    for (int tuple = 0; tuple <= TUPLES; tuple++) begin
      if (tuple < TUPLES) begin
        value = {data[4*tuple], data[4*tuple+1], data[4*tuple+2], data[4*tuple+3]};

        // search
        best_score = 0;
        best_location = 0;
        for (int location = 0; location < valid; location++) begin
          if (dictionary[location][31:16] == value[31:16]) begin
            if (dictionary[location][15:8] != value[15:8]) score = 1;
            else if (dictionary[location][7:0] != value[7:0]) score = 2;
            else score = 3;
            if (score > best_score) begin
              best_score = score;
              best_location = location;
            end
          end
        end

        // run at location 0
        if (best_score == 3 && best_location == 0) begin
          run++;
          if (run == RUN_LIMIT) begin
            put(payload, bits, 2'b10, 2);
            put(payload, bits, RUN_LIMIT - 1, 6);
            run = 0;
          end
          continue;
        end
      end

      if (run != 0) begin
        put(payload, bits, 2'b10, 2);
        put(payload, bits, run - 1, 6);
        run = 0;
      end
      if (tuple == TUPLES) break;

      // tuple code
      width = location_width(valid);
      threshold = (2 << width) - valid;
      case (best_score)
        0: begin
          put(payload, bits, 2'b01, 2);
          put(payload, bits, int'(value), 32);
        end
        3: put(payload, bits, 2'b00, 2);
        2: put(payload, bits, 3'b110, 3);
        default: put(payload, bits, 3'b111, 3);
      endcase
      if (best_score != 0) begin
        if (best_location < threshold) put(payload, bits, best_location, width);
        else put(payload, bits, best_location + threshold, width + 1);
      end
      if (best_score == 2) put(payload, bits, int'(value[7:0]), 8);
      if (best_score == 1) put(payload, bits, int'(value[15:0]), 16);

      // move to front
      if (best_score != 0) target = best_location;
      else target = (valid < entries) ? valid : entries - 1;
      for (int location = target; location > 0; location--) dictionary[location] = dictionary[location-1];
      dictionary[0] = value;
      if (best_score == 0 && valid < entries) valid++;
    end
    return bits;
  endfunction

  function automatic void put(inout code_t payload, inout int bits, input int value, input int width);
    for (int position = width - 1; position >= 0; position--) begin
      if (bits < 8 * CODE_BYTES) payload[bits / 8][7 - bits % 8] = value[position];
      bits++;
    end
  endfunction

  // DECODER
  // Returns 0 when the payload decodes to a whole block with nothing but zero padding left, else a fault number.
  function automatic int decode(input code_t payload, input int length, input int entries, output block_t data);
    logic [31:0] dictionary [MAX_ENTRIES];
    logic [31:0] value;
    int valid;
    int position;
    int tuple;
    int count;
    int location;
    int width;
    int threshold;
    int kind;
    int target;
    int fault;

    for (int index = 0; index < BLOCK_BYTES; index++) data[index] = 8'd0;
    for (int index = 0; index < MAX_ENTRIES; index++) dictionary[index] = 32'd0;
    valid = 0;
    position = 0;
    tuple = 0;
    fault = 0;

    while (tuple < TUPLES) begin
      kind = take(payload, length, position, 2, fault);
      if (kind == 3) kind = 4 + take(payload, length, position, 1, fault);
      if (fault != 0) return fault;

      // run
      if (kind == 2) begin
        count = take(payload, length, position, 6, fault) + 1;
        if (valid == 0) return 4;
        if (tuple + count > TUPLES) return 5;
        for (int index = 0; index < count; index++) begin
          {data[4*tuple], data[4*tuple+1], data[4*tuple+2], data[4*tuple+3]} = dictionary[0];
          tuple++;
        end
        continue;
      end

      // location
      location = 0;
      if (kind != 1) begin
        if (valid == 0) return 6;
        width = location_width(valid);
        threshold = (2 << width) - valid;
        location = take(payload, length, position, width, fault);
        if (location >= threshold) location = 2 * location + take(payload, length, position, 1, fault) - threshold;
        if (location >= valid) return 2;
      end

      case (kind)
        0: begin
          if (location == 0) return 3;
          value = dictionary[location];
        end
        1: value = take(payload, length, position, 32, fault);
        4: begin
          value = {dictionary[location][31:8], 8'(take(payload, length, position, 8, fault))};
          if (value[7:0] == dictionary[location][7:0]) return 7;
        end
        default: begin
          value = {dictionary[location][31:16], 16'(take(payload, length, position, 16, fault))};
          if (value[15:8] == dictionary[location][15:8]) return 8;
        end
      endcase
      if (fault != 0) return fault;

      {data[4*tuple], data[4*tuple+1], data[4*tuple+2], data[4*tuple+3]} = value;
      tuple++;
      if (kind != 1) target = location;
      else target = (valid < entries) ? valid : entries - 1;
      for (int index = target; index > 0; index--) dictionary[index] = dictionary[index-1];
      dictionary[0] = value;
      if (kind == 1 && valid < entries) valid++;
    end

    // padding
    if (8 * length - position >= 8) return 9;
    while (position < 8 * length) begin
      if (take(payload, length, position, 1, fault) != 0) return 10;
    end
    return 0;
  endfunction

  function automatic int take(input code_t payload, input int length, inout int position, input int width, inout int fault);
    int value;
    value = 0;
    for (int index = 0; index < width; index++) begin
      if (position >= 8 * length) begin
        fault = 1;
        return 0;
      end
      value = (value << 1) | int'(payload[position / 8][7 - position % 8]);
      position++;
    end
    return value;
  endfunction

endpackage
