// Dumfries-CMP engine top: spine, input and output stages, registers, counters and resets.
module dcmp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Input stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  // Output stream
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  // APB3
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [27:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [27:0]  scan_out
);

  logic         top_reset;
  logic         port_reset;
  logic         stream_rst_n;
  logic [3:0]   compressor_rst_n;
  logic         clk_ready;
  logic         preset_n_sync;

  logic [127:0] in_data;
  logic         in_last;
  logic         in_valid;
  logic         in_credit;
  logic [127:0] out_data;
  logic [15:0]  out_keep;
  logic         out_last;
  logic         out_valid;
  logic         out_credit;

  logic [127:0] stream_deal_data;
  logic         stream_deal_last;
  logic [3:0]   stream_deal_valid;
  logic [3:0]   stream_deal_credit;
  logic [3:0]   stream_done_valid;
  logic [51:0]  stream_done_bytes;
  logic [3:0]   stream_done_raw;
  logic [3:0]   stream_collect_credit;
  logic [127:0] stream_collect_data;
  logic         stream_collect_valid;
  logic         event_frame_error;

  logic [127:0] lane_deal_data [4];
  logic [3:0]   lane_deal_last;
  logic [3:0]   lane_deal_valid;
  logic [3:0]   lane_deal_credit;
  logic [3:0]   lane_done_valid;
  logic [51:0]  lane_done_bytes;
  logic [3:0]   lane_done_raw;
  logic [3:0]   lane_collect_credit;
  logic [511:0] lane_collect_data;
  logic [3:0]   lane_collect_valid;

  logic         ctrl_enable_pclk;
  logic         ctrl_enable_sync;
  logic         stream_ctrl_enable;
  logic         snapshot_request;
  logic [3:0]   snapshot_select;
  logic         snapshot_ack;
  logic [63:0]  snapshot_value;
  logic         event_request;
  logic         event_ack;

  // The top's own chains are stitched after placement.
  assign scan_out[27:22] = 6'b000000;

  // RESETS
  dcmp_reset_pipeline u_clk_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .top_reset        (top_reset),
    .port_reset       (port_reset),
    .stream_rst_n     (stream_rst_n),
    .compressor_rst_n (compressor_rst_n),
    .clk_ready        (clk_ready)
  );

  dcmp_reset_sync u_pclk_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (preset_n_sync)
  );

  // WEST INPUT STAGE
  dcmp_input_stage u_input_stage (
    .clk           (clk),
    .reset         (top_reset),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .input_enable  (clk_ready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .in_data       (in_data),
    .in_last       (in_last),
    .in_valid      (in_valid),
    .in_credit     (in_credit)
  );

  // EAST OUTPUT STAGE
  dcmp_output_stage u_output_stage (
    .clk           (clk),
    .reset         (top_reset),
    .port_reset    (port_reset),
    .scan_en       (scan_en),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_last      (out_last),
    .out_valid     (out_valid),
    .out_credit    (out_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // STREAM PARTITION
  dcmp_stream u_stream (
    .clk               (clk),
    .rst_n             (stream_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[21:16]),
    .scan_out          (scan_out[21:16]),
    .ctrl_enable       (stream_ctrl_enable),
    .in_data           (in_data),
    .in_last           (in_last),
    .in_valid          (in_valid),
    .in_credit         (in_credit),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_valid         (out_valid),
    .out_credit        (out_credit),
    .deal_data         (stream_deal_data),
    .deal_last         (stream_deal_last),
    .deal_valid        (stream_deal_valid),
    .deal_credit       (stream_deal_credit),
    .done_valid        (stream_done_valid),
    .done_bytes        (stream_done_bytes),
    .done_raw          (stream_done_raw),
    .collect_credit    (stream_collect_credit),
    .collect_data      (stream_collect_data),
    .collect_valid     (stream_collect_valid),
    .event_frame_error (event_frame_error)
  );

  // SPINE
  for (genvar lane = 0; lane < 4; lane++) begin : g_spine_deal
    dcmp_spine_deal u_spine_deal (
      .clk          (clk),
      .reset        (top_reset),
      .stream_data  (stream_deal_data),
      .stream_last  (stream_deal_last),
      .stream_valid (stream_deal_valid[lane]),
      .lane_data    (lane_deal_data[lane]),
      .lane_last    (lane_deal_last[lane]),
      .lane_valid   (lane_deal_valid[lane])
    );
  end

  dcmp_spine_control u_spine_control (
    .clk                   (clk),
    .reset                 (top_reset),
    .lane_deal_credit      (lane_deal_credit),
    .lane_done_valid       (lane_done_valid),
    .lane_done_bytes       (lane_done_bytes),
    .lane_done_raw         (lane_done_raw),
    .stream_deal_credit    (stream_deal_credit),
    .stream_done_valid     (stream_done_valid),
    .stream_done_bytes     (stream_done_bytes),
    .stream_done_raw       (stream_done_raw),
    .stream_collect_credit (stream_collect_credit),
    .lane_collect_credit   (lane_collect_credit)
  );

  dcmp_spine_collect u_spine_collect (
    .clk          (clk),
    .reset        (top_reset),
    .lane_data    (lane_collect_data),
    .lane_valid   (lane_collect_valid),
    .stream_data  (stream_collect_data),
    .stream_valid (stream_collect_valid)
  );

  // COMPRESSORS
  dcmp_compressor u_compressor_0 (
    .clk            (clk),
    .rst_n          (compressor_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .deal_data      (lane_deal_data[0]),
    .deal_valid     (lane_deal_valid[0]),
    .deal_last      (lane_deal_last[0]),
    .deal_credit    (lane_deal_credit[0]),
    .done_valid     (lane_done_valid[0]),
    .done_bytes     (lane_done_bytes[12:0]),
    .done_raw       (lane_done_raw[0]),
    .collect_credit (lane_collect_credit[0]),
    .collect_data   (lane_collect_data[127:0]),
    .collect_valid  (lane_collect_valid[0])
  );

  dcmp_compressor u_compressor_1 (
    .clk            (clk),
    .rst_n          (compressor_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .deal_data      (lane_deal_data[1]),
    .deal_valid     (lane_deal_valid[1]),
    .deal_last      (lane_deal_last[1]),
    .deal_credit    (lane_deal_credit[1]),
    .done_valid     (lane_done_valid[1]),
    .done_bytes     (lane_done_bytes[25:13]),
    .done_raw       (lane_done_raw[1]),
    .collect_credit (lane_collect_credit[1]),
    .collect_data   (lane_collect_data[255:128]),
    .collect_valid  (lane_collect_valid[1])
  );

  dcmp_compressor u_compressor_2 (
    .clk            (clk),
    .rst_n          (compressor_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .deal_data      (lane_deal_data[2]),
    .deal_valid     (lane_deal_valid[2]),
    .deal_last      (lane_deal_last[2]),
    .deal_credit    (lane_deal_credit[2]),
    .done_valid     (lane_done_valid[2]),
    .done_bytes     (lane_done_bytes[38:26]),
    .done_raw       (lane_done_raw[2]),
    .collect_credit (lane_collect_credit[2]),
    .collect_data   (lane_collect_data[383:256]),
    .collect_valid  (lane_collect_valid[2])
  );

  dcmp_compressor u_compressor_3 (
    .clk            (clk),
    .rst_n          (compressor_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .deal_data      (lane_deal_data[3]),
    .deal_valid     (lane_deal_valid[3]),
    .deal_last      (lane_deal_last[3]),
    .deal_credit    (lane_deal_credit[3]),
    .done_valid     (lane_done_valid[3]),
    .done_bytes     (lane_done_bytes[51:39]),
    .done_raw       (lane_done_raw[3]),
    .collect_credit (lane_collect_credit[3]),
    .collect_data   (lane_collect_data[511:384]),
    .collect_valid  (lane_collect_valid[3])
  );

  // CTRL.ENABLE CROSSING
  dcmp_sync u_ctrl_enable_sync (
    .clk (clk),
    .d   (ctrl_enable_pclk),
    .q   (ctrl_enable_sync)
  );

  always_ff @(posedge clk) begin
    stream_ctrl_enable <= ctrl_enable_sync;
  end

  // COUNTERS
  dcmp_counters u_counters (
    .clk               (clk),
    .reset             (top_reset),
    .crossing_reset    (port_reset),
    .done_valid        (stream_done_valid),
    .done_bytes        (stream_done_bytes),
    .done_raw          (stream_done_raw),
    .event_frame_error (event_frame_error),
    .snapshot_request  (snapshot_request),
    .snapshot_select   (snapshot_select),
    .snapshot_ack      (snapshot_ack),
    .snapshot_value    (snapshot_value),
    .event_request     (event_request),
    .event_ack         (event_ack)
  );

  // APB REGISTERS
  dcmp_apb_regs u_apb_regs (
    .pclk             (pclk),
    .preset_n_sync    (preset_n_sync),
    .scan_en          (scan_en),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .ctrl_enable      (ctrl_enable_pclk),
    .clk_ready        (clk_ready),
    .snapshot_request (snapshot_request),
    .snapshot_select  (snapshot_select),
    .snapshot_ack     (snapshot_ack),
    .snapshot_value   (snapshot_value),
    .event_request    (event_request),
    .event_ack        (event_ack)
  );

endmodule
