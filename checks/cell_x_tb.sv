// Unknown inputs must reach the outputs of the cell models that the netlists use.
`timescale 1ns/1ps

module cell_x_tb;

  logic select;
  logic select_n;
  logic mux_out;
  logic clk = 1'b0;
  logic d;
  logic scan_enable;
  logic scan_input;
  logic scan_qn;
  logic gate_enable;
  logic gated_clk;
  logic reset_n;
  logic reset_qn;
  logic ram_enable;
  logic ram_write;
  logic [127:0] ram_out;
  int   failures = 0;

  INVx1_ASAP7_75t_L u_inv (.A(select), .Y(select_n));
  AO22x1_ASAP7_75t_L u_mux (.A1(select), .A2(1'b1), .B1(select_n), .B2(1'b0), .Y(mux_out));
  SDFHx1_ASAP7_75t_L u_scan_flop (.CLK(clk), .D(d), .SE(scan_enable), .SI(scan_input), .QN(scan_qn));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(gate_enable), .SE(1'b0), .GCLK(gated_clk));
  DFFASRHQNx1_ASAP7_75t_L u_reset_flop (.CLK(clk), .D(d), .RESETN(reset_n), .SETN(1'b1), .QN(reset_qn));
  fakeram_256x128 u_ram (.clk(clk), .ce_in(ram_enable), .we_in(ram_write), .addr_in(8'd0), .wd_in(128'd0),
                         .rd_out(ram_out));

  task automatic expect_value(input string name, input logic [127:0] value, input logic expected);
    logic unknown;
    unknown = (^value) === 1'bx;
    if (expected === 1'bx ? !unknown : (unknown || value[0] !== expected)) begin
      failures++;
      $display("cell_x: FAIL %s is %b, %b expected", name, value[0], expected);
    end
  endtask

  initial begin
    // MUX WITH UNKNOWN SELECT
    select = 1'b0;
    #1 expect_value("AO22 mux, select 0", mux_out, 1'b0);
    select = 1'b1;
    #1 expect_value("AO22 mux, select 1", mux_out, 1'b1);
    select = 1'bx;
    #1 expect_value("AO22 mux, select x", mux_out, 1'bx);

    // FLOPS FROM KNOWN STATES
    d = 1'b1;
    scan_enable = 1'b0;
    scan_input = 1'b0;
    reset_n = 1'b1;
    gate_enable = 1'b0;
    ram_enable = 1'b1;
    ram_write = 1'b1;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    ram_write = 1'b0;
    expect_value("SDFH, D 1", scan_qn, 1'b0);
    expect_value("DFFASRHQN, D 1", reset_qn, 1'b0);
    expect_value("ICG, enable 0", gated_clk, 1'b0);

    // SCAN ENABLE UNKNOWN WITH D AND SI APART
    scan_enable = 1'bx;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    expect_value("SDFH, scan enable x", scan_qn, 1'bx);

    // CLOCK EDGE TO UNKNOWN
    scan_enable = 1'b0;
    d = 1'b0;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    expect_value("SDFH, D 0", scan_qn, 1'b1);
    d = 1'b1;
    #1 clk = 1'bx;
    #1 expect_value("SDFH, clock to x", scan_qn, 1'bx);
    clk = 1'b0;

    // CLOCK GATE WITH UNKNOWN ENABLE
    gate_enable = 1'bx;
    #1 clk = 1'b1;
    #1 expect_value("ICG, enable x", gated_clk, 1'bx);
    clk = 1'b0;

    // ASYNCHRONOUS RESET UNKNOWN
    reset_n = 1'bx;
    #1 expect_value("DFFASRHQN, reset x", reset_qn, 1'bx);

    // SRAM READ WITH UNKNOWN ENABLE
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    expect_value("fakeram, read", ram_out, 1'b0);
    ram_enable = 1'bx;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    expect_value("fakeram, enable x", ram_out, 1'bx);

    if (failures == 0) begin
      $display("cell_x: PASS 13 cases");
    end else begin
      $display("cell_x: FAIL %0d of 13 cases", failures);
    end
    $finish;
  end

endmodule
