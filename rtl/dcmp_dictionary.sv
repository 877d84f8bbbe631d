// Move-to-front dictionary that searches and updates once a cycle.
module dcmp_dictionary #(
  parameter int DICT_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        tuple_valid,
  input  logic        tuple_first,      // first and last only with valid
  input  logic        tuple_last,
  input  logic [31:0] tuple,

  output logic        result_valid,
  output logic        result_last,
  output logic [1:0]  result_type,      // 0 miss, 1 two bytes, 2 three bytes, 3 full
  output logic [5:0]  result_location,
  output logic [6:0]  result_count,     // valid entries that the search saw
  output logic [31:0] result_tuple
);

  localparam logic [1:0] MATCH_NONE = 2'd0;
  localparam logic [1:0] MATCH_TWO = 2'd1;
  localparam logic [1:0] MATCH_THREE = 2'd2;
  localparam logic [1:0] MATCH_FULL = 2'd3;
  localparam logic [6:0] FULL_COUNT = 7'(DICT_ENTRIES);

  // Inclusive prefix OR, log depth with fanout two at every node.
  function automatic logic [DICT_ENTRIES-1:0] prefix_or(input logic [DICT_ENTRIES-1:0] bits);
    logic [DICT_ENTRIES-1:0] span;
    span = bits;
    for (int distance = 1; distance < DICT_ENTRIES; distance = distance * 2) begin
      span = span | (span << distance);
    end
    prefix_or = span;
  endfunction

  function automatic logic [5:0] encode_location(input logic [DICT_ENTRIES-1:0] one_hot);
    logic [5:0] location;
    location = '0;
    for (int i = 0; i < DICT_ENTRIES; i++) begin
      location = location | ({6{one_hot[i]}} & 6'(i));
    end
    encode_location = location;
  endfunction

  // STAGE D FLAGS
  logic search_valid;
  logic search_first;
  logic search_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_valid <= 1'b0;
      search_first <= 1'b0;
      search_last <= 1'b0;
    end else begin
      search_valid <= tuple_valid;
      search_first <= tuple_first;
      search_last <= tuple_last;
    end
  end

  // BANK CLOCK
  logic bank_clk;

  dcmp_clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (tuple_valid | search_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  // DICTIONARY STATE
  logic [31:0]             entry [DICT_ENTRIES];
  logic [6:0]              entry_count;
  logic [DICT_ENTRIES-1:0] entry_valid;
  logic [31:0]             search_tuple;
  logic [DICT_ENTRIES-1:0] match_full;     // compares of the tuple in stage D
  logic [DICT_ENTRIES-1:0] match_three;
  logic [DICT_ENTRIES-1:0] match_two;

  for (genvar i = 0; i < DICT_ENTRIES; i++) begin : g_valid
    assign entry_valid[i] = entry_count > 7'(i);
  end

  // COMPARE STAGE
  // The tuple arriving for stage D is compared with the current entries and
  // with the tuple in stage D. The search loop then picks, for every
  // location, the compare of the entry that will stand there.
  logic                    tuple_open;
  logic                    keep_open;
  logic [DICT_ENTRIES-1:0] compare_full;
  logic [DICT_ENTRIES-1:0] compare_three;
  logic [DICT_ENTRIES-1:0] compare_two;
  logic                    front_low;
  logic                    front_byte2;
  logic                    front_byte3;
  logic                    front_full;
  logic                    front_three;
  logic                    front_two;

  assign tuple_open = tuple_valid & ~tuple_first;
  assign keep_open = tuple_open & ~search_first;

  for (genvar i = 0; i < DICT_ENTRIES; i++) begin : g_compare
    logic hit;
    logic equal_byte2;
    logic equal_byte3;

    assign hit = keep_open & entry_valid[i] & (tuple[15:0] == entry[i][15:0]);
    assign equal_byte2 = tuple[23:16] == entry[i][23:16];
    assign equal_byte3 = tuple[31:24] == entry[i][31:24];
    assign compare_full[i] = hit & equal_byte2 & equal_byte3;
    assign compare_three[i] = hit & equal_byte2 & ~equal_byte3;
    assign compare_two[i] = hit & ~equal_byte2;
  end

  assign front_low = tuple_open & (tuple[15:0] == search_tuple[15:0]);
  assign front_byte2 = tuple[23:16] == search_tuple[23:16];
  assign front_byte3 = tuple[31:24] == search_tuple[31:24];
  assign front_full = search_valid ? front_low & front_byte2 & front_byte3 : compare_full[0];
  assign front_three = search_valid ? front_low & front_byte2 & ~front_byte3 : compare_three[0];
  assign front_two = search_valid ? front_low & ~front_byte2 : compare_two[0];

  // SEARCH LOOP
  // Each class has its own prefix network, so the class select is the last
  // gate before the shift enables fan out to the bank.
  logic [DICT_ENTRIES-1:0] span_full;
  logic [DICT_ENTRIES-1:0] span_three;
  logic [DICT_ENTRIES-1:0] span_two;
  logic [DICT_ENTRIES-1:0] before_full;
  logic [DICT_ENTRIES-1:0] before_three;
  logic [DICT_ENTRIES-1:0] before_two;
  logic                    select_full;
  logic                    select_three;
  logic                    select_two;
  logic                    select_miss;
  logic [DICT_ENTRIES-1:0] grow;
  logic [DICT_ENTRIES-1:0] shift;

  assign span_full = prefix_or(match_full);
  assign span_three = prefix_or(match_three);
  assign span_two = prefix_or(match_two);
  assign before_full = span_full << 1;
  assign before_three = span_three << 1;
  assign before_two = span_two << 1;

  assign select_full = span_full[DICT_ENTRIES-1];
  assign select_three = ~span_full[DICT_ENTRIES-1] & span_three[DICT_ENTRIES-1];
  assign select_two = ~span_full[DICT_ENTRIES-1] & ~span_three[DICT_ENTRIES-1] & span_two[DICT_ENTRIES-1];
  assign select_miss = ~span_full[DICT_ENTRIES-1] & ~span_three[DICT_ENTRIES-1] & ~span_two[DICT_ENTRIES-1];

  // On a miss every valid entry moves down one place, and the last one drops out when full.
  assign grow = {entry_valid[DICT_ENTRIES-2:0], 1'b0} & {DICT_ENTRIES{search_valid & ~search_first}};

  assign shift = (~before_full & {DICT_ENTRIES{select_full}})
               | (~before_three & {DICT_ENTRIES{select_three}})
               | (~before_two & {DICT_ENTRIES{select_two}})
               | (grow & {DICT_ENTRIES{select_miss}});

  // BANK UPDATE
  always_ff @(posedge bank_clk) begin
    search_tuple <= tuple;

    if (search_valid) begin
      entry[0] <= search_tuple;
    end
    match_full[0] <= front_full;
    match_three[0] <= front_three;
    match_two[0] <= front_two;

    for (int i = 1; i < DICT_ENTRIES; i++) begin
      if (shift[i]) begin
        entry[i] <= entry[i-1];
        match_full[i] <= compare_full[i-1];
        match_three[i] <= compare_three[i-1];
        match_two[i] <= compare_two[i-1];
      end else begin
        match_full[i] <= compare_full[i];
        match_three[i] <= compare_three[i];
        match_two[i] <= compare_two[i];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      entry_count <= '0;
    end else if (search_first) begin
      entry_count <= 7'd1;
    end else if (search_valid && select_miss && entry_count != FULL_COUNT) begin
      entry_count <= entry_count + 7'd1;
    end
  end

  // RESULT REGISTERS
  logic [5:0] location_full;
  logic [5:0] location_three;
  logic [5:0] location_two;

  assign location_full = encode_location(match_full & ~before_full);
  assign location_three = encode_location(match_three & ~before_three);
  assign location_two = encode_location(match_two & ~before_two);

  always_ff @(posedge bank_clk) begin
    result_tuple <= search_tuple;
    result_count <= search_first ? 7'd0 : entry_count;
    if (select_full) begin
      result_type <= MATCH_FULL;
      result_location <= location_full;
    end else if (select_three) begin
      result_type <= MATCH_THREE;
      result_location <= location_three;
    end else if (select_two) begin
      result_type <= MATCH_TWO;
      result_location <= location_two;
    end else begin
      result_type <= MATCH_NONE;
      result_location <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
    end else begin
      result_valid <= search_valid;
      result_last <= search_last;
    end
  end

endmodule
