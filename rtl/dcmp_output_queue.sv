// Shares the output queue pair between the bit packer and the collector.
module dcmp_output_queue (
  input  logic         clk,

  input  logic         write_valid,
  input  logic         write_select,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         queue_read,
  input  logic         queue_select,
  input  logic [7:0]   queue_address,
  input  logic         queue_capture,
  input  logic         queue_capture_select,
  output logic [127:0] queue_word,

  output logic         oq0_ce,
  output logic         oq0_we,
  output logic [7:0]   oq0_addr,
  output logic         oq1_ce,
  output logic         oq1_we,
  output logic [7:0]   oq1_addr,
  output logic [127:0] oq_wdata,
  input  logic [127:0] oq0_rdata,
  input  logic [127:0] oq1_rdata
);

  // MACRO PORTS
  // A queue is read only after its block is reported done, so a write and a
  // read never meet on one macro.
  logic write0;
  logic write1;
  logic read0;
  logic read1;

  assign write0 = write_valid & ~write_select;
  assign write1 = write_valid & write_select;
  assign read0 = queue_read & ~queue_select;
  assign read1 = queue_read & queue_select;

  assign oq0_ce = write0 | read0;
  assign oq0_we = write0;
  assign oq0_addr = write0 ? write_address : queue_address;
  assign oq1_ce = write1 | read1;
  assign oq1_we = write1;
  assign oq1_addr = write1 ? write_address : queue_address;
  assign oq_wdata = write_data;

  // READ CAPTURE
  always_ff @(posedge clk) begin
    if (queue_capture) begin
      queue_word <= queue_capture_select ? oq1_rdata : oq0_rdata;
    end
  end

endmodule
