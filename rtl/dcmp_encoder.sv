// Turns search results into run, match and literal codes.
module dcmp_encoder (
  input  logic        clk,
  input  logic        reset,

  input  logic        result_valid,
  input  logic        result_last,
  input  logic [1:0]  result_type,
  input  logic [5:0]  result_location,
  input  logic [6:0]  result_count,
  input  logic [31:0] result_tuple,

  output logic        code_valid,
  output logic        code_last,
  output logic [41:0] code_bits,      // first bit at bit 41
  output logic [5:0]  code_length
);

  localparam logic [1:0] MATCH_NONE = 2'd0;
  localparam logic [1:0] MATCH_TWO = 2'd1;
  localparam logic [1:0] MATCH_THREE = 2'd2;
  localparam logic [1:0] MATCH_FULL = 2'd3;

  function automatic logic [2:0] floor_log2(input logic [6:0] value);
    logic [2:0] position;
    position = '0;
    for (int i = 1; i < 7; i++) begin
      if (value[i]) begin
        position = 3'(i);
      end
    end
    floor_log2 = position;
  endfunction

  // RUN COUNT
  logic       repeat_match;
  logic [5:0] run_count;     // pending full matches at location 0
  logic       run_emit;
  logic [5:0] run_value;

  assign repeat_match = result_type == MATCH_FULL && result_location == 6'd0;

  always_comb begin
    run_emit = 1'b0;
    run_value = run_count - 6'd1;
    if (repeat_match) begin
      run_emit = run_count == 6'd63 || result_last;
      run_value = run_count;
    end else if (run_count != 6'd0) begin
      run_emit = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_count <= '0;
    end else if (result_valid) begin
      if (repeat_match && !run_emit) begin
        run_count <= run_count + 6'd1;
      end else begin
        run_count <= '0;
      end
    end
  end

  // PHASED BINARY LOCATION
  // With k = floor(log2 V) and u = 2^(k+1) - V, u is -V kept to its low k+1 bits.
  logic [6:0] count_mask;
  logic [6:0] threshold;
  logic       location_short;
  logic [5:0] location_value;
  logic [2:0] location_length;

  assign count_mask = result_count | (result_count >> 1) | (result_count >> 2) | (result_count >> 3)
                    | (result_count >> 4) | (result_count >> 5) | (result_count >> 6);
  assign threshold = (7'd0 - result_count) & count_mask;
  assign location_short = {1'b0, result_location} < threshold;
  assign location_value = location_short ? result_location : result_location + threshold[5:0];
  assign location_length = floor_log2(result_count) + {2'b00, ~location_short};

  // STAGE E1 REGISTERS
  logic        stage_valid;
  logic        stage_last;
  logic        stage_own;
  logic [1:0]  stage_type;
  logic [5:0]  stage_location;
  logic [2:0]  stage_location_length;
  logic [31:0] stage_tuple;
  logic        stage_run;
  logic [5:0]  stage_run_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= result_last;
    stage_own <= ~repeat_match;
    stage_type <= result_type;
    stage_location <= location_value;
    stage_location_length <= location_length;
    stage_tuple <= result_tuple;
    stage_run <= run_emit;
    stage_run_value <= run_value;
  end

  // CODE ASSEMBLY
  // The location and the bytes after it are built right-aligned and then
  // shifted up, so every code leaves here with its first bit at bit 41.
  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [7:0]  byte2;
  logic [7:0]  byte3;
  logic [21:0] body;
  logic [21:0] body_left;
  logic [33:0] own_bits;
  logic [5:0]  own_length;

  assign byte0 = stage_tuple[7:0];
  assign byte1 = stage_tuple[15:8];
  assign byte2 = stage_tuple[23:16];
  assign byte3 = stage_tuple[31:24];

  always_comb begin
    case (stage_type)
      MATCH_TWO: body = {stage_location, byte2, byte3};
      MATCH_THREE: body = {stage_location, byte3, 8'd0};
      default: body = {stage_location, 16'd0};
    endcase
  end

  assign body_left = body << (3'd6 - stage_location_length);

  always_comb begin
    own_bits = '0;
    own_length = '0;
    if (stage_own) begin
      case (stage_type)
        MATCH_NONE: begin
          own_bits = {2'b01, byte0, byte1, byte2, byte3};
          own_length = 6'd34;
        end
        MATCH_TWO: begin
          own_bits = {3'b111, body_left, 9'd0};
          own_length = 6'd19 + {3'd0, stage_location_length};
        end
        MATCH_THREE: begin
          own_bits = {3'b110, body_left, 9'd0};
          own_length = 6'd11 + {3'd0, stage_location_length};
        end
        default: begin
          own_bits = {2'b00, body_left, 10'd0};
          own_length = 6'd2 + {3'd0, stage_location_length};
        end
      endcase
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      code_valid <= 1'b0;
      code_last <= 1'b0;
    end else begin
      code_valid <= stage_valid;
      code_last <= stage_valid & stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_run) begin
      code_bits <= {2'b10, stage_run_value, own_bits};
      code_length <= own_length + 6'd8;
    end else begin
      code_bits <= {own_bits, 8'd0};
      code_length <= own_length;
    end
  end

endmodule
