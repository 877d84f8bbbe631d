// Scan shift through every chain of one level's netlist, in four states.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 10.0;      // shift clock, clk and pclk alike
  localparam int  COMPARED = 256;     // bits checked after the longest chain has filled
  localparam int  DEPTH = 4096;

`ifdef LEVEL_TOP
  localparam int CHAINS = 28;
`elsif LEVEL_STREAM
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 4;
`endif

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DEVICE
  // Functional inputs are left open on purpose. They float to Z, and a chain
  // that depends on any of them then shows unknown bits.
`ifdef LEVEL_TOP
  dcmp dut (
    .clk       (clk),
    .pclk      (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`elsif LEVEL_STREAM
  dcmp_stream dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  dcmp_compressor dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  logic [CHAINS-1:0] stimulus [DEPTH];
  logic [CHAINS-1:0] response [DEPTH];
  int                length [CHAINS];
  int                longest;
  int                total;
  int                report;

  // Icarus 13 gives $isunknown of a bit of an array element as 1, so bits
  // are compared with === instead.
  function automatic bit known(logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  // CHAIN LENGTHS
  // One line a chain: scan port index and flop count, from the chain lists.
  task automatic read_lengths();
    string path;
    int    file;
    int    index;
    int    count;
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "scan_shift: no +lengths file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: cannot read %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    while ($fscanf(file, "%d %d\n", index, count) == 2) begin
      if (index < 0 || index >= CHAINS || count <= 0) begin
        $fatal(1, "scan_shift: bad line %0d %0d in %s", index, count, path);
      end
      length[index] = count;
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $fatal(1, "scan_shift: no chain listed for scan_in[%0d]", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    total = longest + COMPARED;
    if (total >= DEPTH) begin
      $fatal(1, "scan_shift: chains of %0d flops need a deeper record", longest);
    end
  endtask

  // PATTERNS
  // Each chain gets 0011 pairs, then a single one walking at its own offset,
  // then random bits, so that swapped or merged chains differ.
  task automatic make_stimulus();
    int seed;
    seed = 20250101;
    for (int step = 0; step < total; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < 32) begin
          stimulus[step][chain] = step[1];
        end else if (step < 96) begin
          stimulus[step][chain] = (step - 32 == (chain * 2) % 64);
        end else begin
          stimulus[step][chain] = $random(seed);
        end
      end
    end
  endtask

  // SHIFT
  // The response after n rising edges is sampled at the falling edge that
  // follows, and the next bit is applied there.
  initial begin
    int failed_chains;
    int flops;
    string path;

    read_lengths();
    make_stimulus();
    if (!$value$plusargs("report=%s", path)) begin
      path = "scan_shift.txt";
    end
    report = $fopen(path, "w");

    scan_in = stimulus[0];
    for (int step = 1; step <= total; step++) begin
      @(negedge clk);
      response[step] = scan_out;
      if (step < total) begin
        scan_in = stimulus[step];
      end
    end

    // CHECK
    // A chain of n SDFH flops delays a bit by n edges and inverts it n times.
    // All flops start unknown, so the first known bit at scan_out also gives
    // the chain's real length.
    failed_chains = 0;
    flops = 0;
    $fdisplay(report, "chain  listed  first_known  compared  mismatches  unknown  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int compared;
      int mismatches;
      int unknown;
      logic inverted;
      first_known = -1;
      compared = 0;
      mismatches = 0;
      unknown = 0;
      inverted = length[chain] % 2;
      for (int step = 1; step <= total; step++) begin
        if (first_known < 0 && known(response[step][chain])) begin
          first_known = step;
        end
        if (step >= length[chain]) begin
          compared++;
          if (!known(response[step][chain])) begin
            unknown++;
          end else if (response[step][chain] !== (stimulus[step - length[chain]][chain] ^ inverted)) begin
            mismatches++;
          end
        end
      end
      flops += length[chain];
      if (first_known != length[chain] || mismatches != 0 || unknown != 0) begin
        failed_chains++;
      end
      $fdisplay(report, "%5d  %6d  %11d  %8d  %10d  %7d  %s", chain, length[chain], first_known,
                compared, mismatches, unknown,
                (first_known == length[chain] && mismatches == 0 && unknown == 0) ? "pass" : "FAIL");
    end
    $fclose(report);

    if (failed_chains == 0) begin
      $display("scan_shift: PASS %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, total);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains, see %s", failed_chains, CHAINS, path);
    end
    $finish;
  end

endmodule
