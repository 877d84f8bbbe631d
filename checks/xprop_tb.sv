// Four-state reset of one level's netlist from an all-unknown start.
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_PHASE = 3.37;   // keeps pclk edges off the clk edges
  localparam int  RESET_CYCLES = 64;   // rst_n low, the specification's minimum
  localparam real PRESET_LOW = 40.0;   // presetn low, 4 pclk cycles
  localparam int  RUN_CYCLES = 400;    // clk cycles checked after release

  // CLOCKS AND RESETS
  // Nothing in the netlist is initialized. The flops, latches and SRAM words
  // start unknown, and only the resets may make them known.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b1;
  int   cycle = 0;
  int   release_cycle = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // OUTPUT CHECKS
  // An output is known when it is 0 or 1 on every bit. Each output is named
  // once, at the first cycle in which it is unknown.
  int   unknown_outputs = 0;
  logic reported [64];

  initial begin
    for (int port = 0; port < 64; port++) begin
      reported[port] = 1'b0;
    end
  end

  task automatic expect_known(input int port, input string name, input logic [127:0] value);
    if ((^value) === 1'bx) begin
      unknown_outputs++;
      if (!reported[port]) begin
        reported[port] = 1'b1;
        $display("xprop: %s unknown at cycle %0d after release (%h)", name, cycle - release_cycle, value);
      end
    end
  endtask

`ifdef LEVEL_TOP
  // TOP
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         s_axis_tready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [27:0]  scan_out;

  dcmp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (28'd0),
    .scan_out      (scan_out)
  );

  // Exempt: the beat's payload (m_axis_tdata, m_axis_tkeep, m_axis_tlast)
  // while m_axis_tvalid is low, because the interface specification defines
  // these per offered beat and AXI4-Stream leaves them open without TVALID.
  // apb_prdata with APB idle, because read data is defined only when
  // apb_pready is high in an access phase. scan_out in functional mode,
  // because it shows the last flop of a chain, which may hold unreset data.
  task automatic check_outputs();
    expect_known(0, "s_axis_tready", s_axis_tready);
    expect_known(1, "m_axis_tvalid", m_axis_tvalid);
    if (m_axis_tvalid === 1'b1) begin
      expect_known(2, "m_axis_tkeep", m_axis_tkeep);
      expect_known(3, "m_axis_tlast", m_axis_tlast);
      expect_known(4, "m_axis_tdata", m_axis_tdata);
    end
    expect_known(5, "apb_pready", apb_pready);
    expect_known(6, "apb_pslverr", apb_pslverr);
    expect_known(7, "irq", irq);
  endtask

  initial begin
    presetn = 1'b1;
    #(RESET_CYCLES * CLK_PERIOD - PRESET_LOW);
    presetn = 1'b0;
  end

`elsif LEVEL_STREAM
  // STREAM PARTITION
  logic         in_credit;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic         out_valid;
  logic [127:0] deal_data;
  logic         deal_last;
  logic [3:0]   deal_valid;
  logic [3:0]   collect_credit;
  logic         event_frame_error;
  logic [5:0]   scan_out;

  dcmp_stream dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (6'd0),
    .scan_out          (scan_out),
    .ctrl_enable       (1'b1),
    .in_data           (128'd0),
    .in_last           (1'b0),
    .in_valid          (1'b0),
    .in_credit         (in_credit),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_valid         (out_valid),
    .out_credit        (1'b0),
    .deal_data         (deal_data),
    .deal_last         (deal_last),
    .deal_valid        (deal_valid),
    .deal_credit       (4'd0),
    .done_valid        (4'd0),
    .done_raw          (4'd0),
    .done_bytes        (52'd0),
    .collect_credit    (collect_credit),
    .collect_data      (128'd0),
    .collect_valid     (1'b0),
    .event_frame_error (event_frame_error)
  );

  // Exempt: the payload of an output beat (out_data, out_keep, out_last)
  // while out_valid is low, and of a dealt beat (deal_data, deal_last) while
  // no bit of deal_valid is high, as at the top. scan_out in functional mode.
  task automatic check_outputs();
    expect_known(0, "in_credit", in_credit);
    expect_known(1, "out_valid", out_valid);
    if (out_valid === 1'b1) begin
      expect_known(2, "out_keep", out_keep);
      expect_known(3, "out_last", out_last);
      expect_known(4, "out_data", out_data);
    end
    expect_known(5, "deal_valid", deal_valid);
    if (deal_valid !== 4'd0) begin
      expect_known(6, "deal_last", deal_last);
      expect_known(7, "deal_data", deal_data);
    end
    expect_known(8, "collect_credit", collect_credit);
    expect_known(9, "event_frame_error", event_frame_error);
  endtask

`else
  // COMPRESSOR PARTITION
  logic         deal_credit;
  logic         done_valid;
  logic [12:0]  done_bytes;
  logic         done_raw;
  logic [127:0] collect_data;
  logic         collect_valid;
  logic [3:0]   scan_out;

  dcmp_compressor dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .deal_data      (128'd0),
    .deal_valid     (1'b0),
    .deal_last      (1'b0),
    .deal_credit    (deal_credit),
    .done_valid     (done_valid),
    .done_bytes     (done_bytes),
    .done_raw       (done_raw),
    .collect_credit (1'b0),
    .collect_data   (collect_data),
    .collect_valid  (collect_valid)
  );

  // Exempt: the done report (done_bytes, done_raw) while done_valid is low.
  // collect_data is checked in every cycle, because the interface
  // specification makes it 0 without collect_valid. scan_out in functional
  // mode, as at the top.
  task automatic check_outputs();
    expect_known(0, "deal_credit", deal_credit);
    expect_known(1, "done_valid", done_valid);
    if (done_valid === 1'b1) begin
      expect_known(2, "done_raw", done_raw);
      expect_known(3, "done_bytes", done_bytes);
    end
    expect_known(4, "collect_valid", collect_valid);
    expect_known(5, "collect_data", collect_data);
  endtask
`endif

  // FLOPS IN RESET
  // The reset value of each flop comes from the level's reset state (see
  // reset_flops.tcl). At the end of the minimum reset every reset flop must
  // hold that value, and at the end of the run every gated reset flop must
  // still be known. Flops without a reset may stay unknown and are counted.
  logic at_release;
  int   reset_flops;
  int   reset_wrong;
  int   gated_reset;
  int   gated_unknown;
  int   other_flops;
  int   other_unknown;

  task automatic check_flop(input logic value, input string name, input logic expected, input bit gated);
    logic known;
    known = value === 1'b0 || value === 1'b1;
    if (expected === 1'bx) begin
      other_flops++;
      other_unknown += !known;
    end else if (at_release) begin
      reset_flops++;
      gated_reset += gated;
      if (value !== expected) begin
        reset_wrong++;
        if (reset_wrong <= 20) begin
          $display("xprop: %s%s QN is %b in reset, %b expected", gated ? "gated flop " : "flop ", name, value,
                   expected);
        end
      end
    end else if (gated) begin
      gated_reset++;
      if (!known) begin
        gated_unknown++;
        if (gated_unknown <= 20) begin
          $display("xprop: gated flop %s unknown at cycle %0d after release", name, cycle - release_cycle);
        end
      end
    end
  endtask

  task automatic check_flops(input logic release_point);
    at_release = release_point;
    reset_flops = 0;
    reset_wrong = 0;
    gated_reset = 0;
    gated_unknown = 0;
    other_flops = 0;
    other_unknown = 0;
`include "reset_flops.svh"
  endtask

  // RUN
  // rst_n is held for its minimum of 64 clk cycles. presetn is asserted late
  // enough that its minimum of 4 pclk cycles ends in the same cycle, so both
  // domains are checked in reset at once, before either is released.
  initial begin
    int failures;
    int reset_checked;
    int gated_checked;
    failures = 0;
    release_cycle = RESET_CYCLES;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    check_flops(1'b1);
    $display("xprop: in reset, %0d of %0d reset flops (%0d gated) wrong, %0d of %0d other flops unknown",
             reset_wrong, reset_flops, gated_reset, other_unknown, other_flops);
    failures += reset_wrong;
    reset_checked = reset_flops;
    gated_checked = gated_reset;
    rst_n = 1'b1;
    presetn = 1'b1;

    repeat (RUN_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end
    check_flops(1'b0);
    $display("xprop: after %0d cycles, %0d of %0d gated reset flops unknown, %0d of %0d other flops unknown",
             RUN_CYCLES, gated_unknown, gated_reset, other_unknown, other_flops);
    failures += gated_unknown + unknown_outputs;

    if (reset_checked == 0) begin
      $display("xprop: FAIL no reset flop to check");
    end else if (failures == 0) begin
      $display("xprop: PASS %0d reset flops (%0d gated) at their reset values, outputs known for %0d cycles",
               reset_checked, gated_checked, RUN_CYCLES);
    end else begin
      $display("xprop: FAIL %0d flops wrong in reset, %0d gated flops unknown, %0d unknown output cycles",
               failures - gated_unknown - unknown_outputs, gated_unknown, unknown_outputs);
    end
    $finish;
  end

endmodule
