// Self-checking testbench of the engine at its ports.
`timescale 1ns/1ps

module dcmp_tb;
  import dcmp_tb_pkg::*;

  localparam int  STORE_BLOCKS = 64;
  localparam int  SET_BEATS    = 32768;
  localparam int  LANE_HISTORY = 128;
  localparam real PCLK_PERIOD  = 10.0;
  localparam real PCLK_PHASE   = 3.37;        // keeps pclk edges off the clk edges
  localparam real PRESET_LOW   = 40.0;        // 4 pclk cycles, and at least 4 clk cycles
  localparam int  READY_AFTER_RESET = 8;      // clk edges from rst_n rising to s_axis_tready
  localparam int  WAITS_AFTER_RESET = 2;      // wait states of an access in the first pclk cycle after presetn

  // CLOCKS AND RESETS
  real    clk_period;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  longint cycle;
  longint pcycle;

  // PORTS
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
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
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (28'd0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string  test_name;
  int     seed;
  int     dict_entries;
  bit     monitor_on;                         // outputs are judged only once reset has acted
  int     checks;

  // VECTORS
  logic [128:0] set_beats [SET_BEATS];
  logic [127:0] out_words [SET_BEATS];
  logic [31:0]  set_info [4];
  logic [31:0]  format_info [1];
  int           set_beat_count;
  int           out_bytes;

  // SOURCE
  logic [128:0] source_queue [$];
  bit     source_random;
  int     source_percent;
  bit     source_hold;
  bit     source_hold_at_boundary;
  int     source_accepted;
  int     packet_position;                    // beats of the source's packet accepted so far
  int     accepted_position;                  // position of the last accepted beat in its packet
  int     reset_request;                      // packet position after which rst_n falls, 0 for none
  bit     reset_hit;

  // FRAMING AND EXPECTED BLOCKS
  logic [127:0] store_words [STORE_BLOCKS * BLOCK_BEATS];
  bit     store_frame_error [STORE_BLOCKS];
  int     store_epoch [STORE_BLOCKS];
  int     store_index [STORE_BLOCKS];         // block number within its epoch
  int     epoch;
  int     epoch_blocks;
  int     epoch_frame_errors;
  int     frame_count;
  bit     frame_dropping;
  int     blocks_accepted;
  int     expect_head;
  int     blocks_checked;

  // THROUGHPUT
  longint lane_start [4];
  bit     lane_started [4];
  longint lane_interval_max;
  longint steady_first_cycle;
  longint steady_last_cycle;
  int     steady_blocks;
  int     steady_from;

  // SINK
  int     sink_mode;                          // 0 ready, 1 random, 2 stalled
  int     sink_percent;
  bit     marker_due;
  int     markers;
  bit     compare_on;
  int     stream_position;
  logic [7:0] rx_buffer [HEADER_BYTES + BLOCK_BYTES];
  int     rx_count;
  int     rx_length;
  bit     last_tlast;
  logic [15:0] last_keep;
  longint beats_taken;
  int     tlast_beats;
  bit     pending_beat;
  logic [144:0] pending_value;
  bit     reset_between;
  int     raw_blocks_seen;

  // LANE ACCOUNTING
  int     lane_blocks [4];
  int     lane_raw [4];
  longint lane_bytes [4];
  longint lane_prefix [4][LANE_HISTORY];

  // RESET MONITORS
  int     rst_low_cycles;
  bit     release_wait;
  int     release_cycles;
  int     presetn_low_cycles;

  // WORK ARRAYS
  block_t work_block;
  block_t decoded_block;
  code_t  work_code;
  code_t  received_code;

  // FAILURE AND VERDICT
  bit failed;

  // Only the first failure is printed, since the time step in which $finish is called still runs to its end.
  function automatic void fail(string text);
    if (failed) return;
    failed = 1'b1;
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected) fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
  endfunction

  // CLOCKS
  initial begin
    clk_period = 1.0;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period <= 0.0) clk_period = 1.0;
    end
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // SOURCE
  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      void'(source_queue.pop_front());
      source_accepted++;
      accepted_position = packet_position + 1;
      packet_position = s_axis_tlast ? 0 : packet_position + 1;
      accept_beat(s_axis_tdata, s_axis_tlast);
      if (reset_request != 0 && accepted_position == reset_request) begin
        reset_request = 0;
        reset_hit = 1'b1;
      end
    end
    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (source_queue.size() > 0 && !source_hold && !(source_hold_at_boundary && packet_position == 0)
          && (!source_random || $urandom_range(99) < source_percent)) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= source_queue[0][127:0];
        s_axis_tlast <= source_queue[0][128];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Beats taken in reset are dropped with the block they belong to.
  function automatic void accept_beat(logic [127:0] data, logic last);
    int slot;
    int lane;
    if (!rst_n || !monitor_on) return;
    if (frame_dropping) begin
      if (last) frame_dropping = 1'b0;
      return;
    end
    slot = blocks_accepted % STORE_BLOCKS;
    if (frame_count == 0) begin
      if (blocks_accepted - expect_head >= STORE_BLOCKS) fail("more blocks in flight than the bench can hold");
      lane = epoch_blocks % 4;
      if (lane_started[lane]) begin
        if (cycle - lane_start[lane] > lane_interval_max) lane_interval_max = cycle - lane_start[lane];
      end
      lane_start[lane] = cycle;
      lane_started[lane] = 1'b1;
      if (epoch_blocks == steady_from) steady_first_cycle = cycle;
      if (epoch_blocks > steady_from) begin
        steady_last_cycle = cycle;
        steady_blocks = epoch_blocks - steady_from;
      end
    end
    store_words[slot * BLOCK_BEATS + frame_count] = data;
    frame_count++;
    if (frame_count == BLOCK_BEATS) begin
      complete_block(!last);
      frame_dropping = !last;
    end else if (last) begin
      for (int index = frame_count; index < BLOCK_BEATS; index++) store_words[slot * BLOCK_BEATS + index] = 128'd0;
      complete_block(1'b1);
    end
  endfunction

  function automatic void complete_block(bit frame_error);
    int slot;
    slot = blocks_accepted % STORE_BLOCKS;
    store_frame_error[slot] = frame_error;
    store_epoch[slot] = epoch;
    store_index[slot] = epoch_blocks;
    if (frame_error) epoch_frame_errors++;
    epoch_blocks++;
    blocks_accepted++;
    frame_count = 0;
  endfunction

  // A reset of clk drops every block in flight and starts the next block afresh.
  always @(negedge rst_n) begin
    epoch++;
    epoch_blocks = 0;
    epoch_frame_errors = 0;
    frame_count = 0;
    frame_dropping = 1'b0;
    marker_due = 1'b1;
    compare_on = 1'b0;
    reset_between = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_started[lane] = 1'b0;
      lane_blocks[lane] = 0;
      lane_raw[lane] = 0;
      lane_bytes[lane] = 0;
      lane_prefix[lane][0] = 0;
    end
  end

  // SINK
  always @(posedge clk) begin
    case (sink_mode)
      0: m_axis_tready <= 1'b1;
      1: m_axis_tready <= ($urandom_range(99) < sink_percent);
      default: m_axis_tready <= 1'b0;
    endcase
    if (monitor_on) begin
      if (pending_beat && !reset_between && rst_n) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell before the beat was taken");
        if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} != pending_value) fail("output beat changed before it was taken");
      end
      pending_beat = m_axis_tvalid && !m_axis_tready;
      pending_value = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      reset_between = 1'b0;
      if (m_axis_tvalid && m_axis_tready) take_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast);
    end
  end

  function automatic void take_beat(logic [127:0] data, logic [15:0] keep, logic last);
    beats_taken++;
    if (keep == 16'd0) begin
      if (!last) fail("beat with no bytes and TLAST low");
      if (!marker_due) fail("reset marker without a reset of clk");
      marker_due = 1'b0;
      markers++;
      rx_count = 0;
      while (expect_head < blocks_accepted && store_epoch[expect_head % STORE_BLOCKS] < epoch) expect_head++;
      last_tlast = 1'b1;
      last_keep = keep;
      return;
    end
    if (marker_due && rst_n) fail("first output beat after a reset of clk is not the marker");
    if (!last && keep != 16'hFFFF) fail($sformatf("beat with TLAST low has TKEEP 0x%04h", keep));
    if (last && ((keep & (keep + 16'd1)) != 16'd0)) fail($sformatf("TKEEP 0x%04h is not a run of low bits", keep));
    for (int index = 0; index < 16; index++) begin
      if (keep[index]) take_byte(data[8*index +: 8]);
    end
    if (last && rx_count != 0) fail($sformatf("TLAST with %0d bytes of a block outstanding", rx_count));
    if (last) tlast_beats++;
    last_tlast = last;
    last_keep = keep;
  endfunction

  function automatic void take_byte(logic [7:0] value);
    logic [7:0] expected;
    if (compare_on) begin
      if (stream_position >= out_bytes) fail("output runs past the expected stream");
      expected = out_words[stream_position / 16][8 * (stream_position % 16) +: 8];
      if (value !== expected) fail($sformatf("stream byte %0d: expected 0x%02h, seen 0x%02h", stream_position, expected, value));
      stream_position++;
    end
    rx_buffer[rx_count] = value;
    rx_count++;
    if (rx_count == HEADER_BYTES) begin
      rx_length = {rx_buffer[1], rx_buffer[0]};
      if (rx_length == 0 || rx_length > BLOCK_BYTES) fail($sformatf("header LENGTH %0d", rx_length));
    end
    if (rx_count >= HEADER_BYTES && rx_count == HEADER_BYTES + rx_length) begin
      check_block();
      rx_count = 0;
    end
  endfunction

  // Every block is held to its input, to the bench's own encoder and decoder, and to its CRC.
  function automatic void check_block();
    int slot;
    int bits;
    int code_bytes;
    int fault;
    int lane;
    int count;
    bit raw;
    bit expected_raw;
    logic [31:0] crc;
    logic [31:0] seen_crc;
    logic [7:0] flags;
    logic [7:0] expected_byte;

    if (expect_head >= blocks_accepted) fail("output block with no input block outstanding");
    slot = expect_head % STORE_BLOCKS;
    for (int index = 0; index < BLOCK_BYTES; index++) work_block[index] = store_words[slot * BLOCK_BEATS + index / 16][8 * (index % 16) +: 8];
    flags = rx_buffer[2];
    raw = flags[0];
    seen_crc = {rx_buffer[7], rx_buffer[6], rx_buffer[5], rx_buffer[4]};
    if (flags[7:2] != 6'd0 || rx_buffer[3] != 8'd0) fail($sformatf("block %0d: FLAGS 0x%02h, reserved 0x%02h", expect_head, flags, rx_buffer[3]));
    if (raw != (rx_length == BLOCK_BYTES)) fail($sformatf("block %0d: RAW %0d with LENGTH %0d", expect_head, raw, rx_length));
    if (flags[1] != store_frame_error[slot]) fail($sformatf("block %0d: FRAME_ERROR %0d, expected %0d", expect_head, flags[1], store_frame_error[slot]));
    crc = crc32c(work_block);
    if (seen_crc != crc) fail($sformatf("block %0d: CRC 0x%08h, expected 0x%08h", expect_head, seen_crc, crc));

    bits = encode(work_block, dict_entries, work_code);
    code_bytes = (bits + 7) / 8;
    expected_raw = code_bytes > RAW_LIMIT_BYTES;
    if (raw != expected_raw) fail($sformatf("block %0d: RAW %0d, but its code stream is %0d bytes", expect_head, raw, code_bytes));
    if (!raw && rx_length != code_bytes) fail($sformatf("block %0d: LENGTH %0d, expected %0d", expect_head, rx_length, code_bytes));
    for (int index = 0; index < rx_length; index++) begin
      expected_byte = raw ? work_block[index] : work_code[index];
      if (rx_buffer[HEADER_BYTES + index] !== expected_byte)
        fail($sformatf("block %0d: payload byte %0d is 0x%02h, expected 0x%02h", expect_head, index, rx_buffer[HEADER_BYTES + index], expected_byte));
    end
    if (!raw) begin
      for (int index = 0; index < CODE_BYTES; index++) received_code[index] = (index < rx_length) ? rx_buffer[HEADER_BYTES + index] : 8'd0;
      fault = decode(received_code, rx_length, dict_entries, decoded_block);
      if (fault != 0) fail($sformatf("block %0d: payload does not decode (fault %0d)", expect_head, fault));
      if (decoded_block != work_block) fail($sformatf("block %0d: decodes to other data than its input", expect_head));
    end

    if (store_epoch[slot] == epoch) begin
      lane = store_index[slot] % 4;
      count = lane_blocks[lane];
      lane_blocks[lane]++;
      lane_raw[lane] += int'(raw);
      lane_bytes[lane] += rx_length;
      if (count + 1 < LANE_HISTORY) lane_prefix[lane][count + 1] = lane_bytes[lane];
    end
    raw_blocks_seen += int'(raw);
    blocks_checked++;
    expect_head++;
  endfunction

  // RESET MONITORS
  always @(posedge clk) begin
    if (!rst_n) begin
      rst_low_cycles++;
      release_wait = 1'b0;
    end else begin
      if (rst_low_cycles > 0) begin
        release_wait = 1'b1;
        release_cycles = 0;
      end
      rst_low_cycles = 0;
      if (release_wait && monitor_on) begin
        if (s_axis_tready) begin
          release_wait = 1'b0;
          if (release_cycles != READY_AFTER_RESET) fail($sformatf("s_axis_tready rose %0d clk cycles after rst_n, not %0d", release_cycles, READY_AFTER_RESET));
        end else begin
          release_cycles++;
          if (release_cycles > 16) fail("s_axis_tready still low 16 clk cycles after rst_n rose");
        end
      end
    end
    if (monitor_on && rst_low_cycles >= 16) begin
      if (s_axis_tready) fail("s_axis_tready high in reset");
      if (m_axis_tvalid) fail("m_axis_tvalid high in reset");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) presetn_low_cycles++;
    else presetn_low_cycles = 0;
    if (monitor_on && presetn_low_cycles >= 3) begin
      if (apb_pready) fail("apb_pready high in reset");
      if (irq) fail("irq high in reset");
    end
  end

  // RESET DRIVERS
  function automatic real clk_reset_length();
    return (64.0 * clk_period > 4.0 * PCLK_PERIOD + 1.0) ? 64.0 * clk_period : 4.0 * PCLK_PERIOD + 1.0;
  endfunction

  // Asserted just after a clk edge, so that the low time holds exactly its number of clk edges.
  task automatic pulse_rst_n(real low_ns);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(real low_ns);
    @(posedge pclk);
    #(1.3);
    presetn = 1'b0;
    #(low_ns);
    presetn = 1'b1;
  endtask

  task automatic pulse_both();
    real clk_low;
    clk_low = clk_reset_length();
    @(posedge pclk);
    #(1.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(PRESET_LOW);
    presetn = 1'b1;
    #(clk_low - PRESET_LOW);
    rst_n = 1'b1;
  endtask

  // APB MASTER
  // Inputs change 1 ns after the pclk edge, since a task in an initial block cannot use nonblocking assignments.
  // With now set, the setup phase starts at once instead of at the next pclk edge.
  longint apb_done_edge;
  realtime apb_done_time;

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] wdata, input bit now,
                            output logic [31:0] rdata, output bit error, output int waits, output bit aborted);
    rdata = 32'd0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    if (now) begin
      #(0.5);
    end else begin
      @(posedge pclk);
      #(1.0);
    end
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_done_edge = pcycle;
        apb_done_time = $realtime;
        break;
      end
      waits++;
      if (waits > 400) fail($sformatf("APB access to 0x%03h never completes", address));
    end
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    bit aborted;
    apb_access(address, 1'b0, 32'd0, 1'b0, data, error, waits, aborted);
    if (aborted) fail($sformatf("read of 0x%03h cut by presetn", address));
    if (is_counter(address) && !error && waits > 11) fail($sformatf("counter read of 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    int waits;
    bit aborted;
    apb_access(address, 1'b1, data, 1'b0, unused, error, waits, aborted);
    if (aborted) fail($sformatf("write of 0x%03h cut by presetn", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of 0x%03h ended with PSLVERR", address));
    expect_equal($sformatf("register 0x%03h", address), data, expected);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("write of 0x%03h ended with PSLVERR", address));
  endtask

  function automatic bit is_counter(logic [11:0] address);
    if (address[11:2] == ADDR_FRAME_ERRORS[11:2]) return 1'b1;
    if (address >= 12'h100 && address < 12'h140 && address[3:2] != 2'd3) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_counters();
    read_expect(ADDR_FRAME_ERRORS, epoch_frame_errors);
    for (int lane = 0; lane < 4; lane++) begin
      read_expect(ADDR_LANE_BLOCKS + 12'(16 * lane), lane_blocks[lane]);
      read_expect(ADDR_LANE_RAW + 12'(16 * lane), lane_raw[lane]);
      read_expect(ADDR_LANE_BYTES_LO + 12'(16 * lane), lane_bytes[lane][31:0]);
      read_expect(ADDR_LANE_BYTES_HI + 12'(16 * lane), lane_bytes[lane][63:32]);
    end
  endtask

  // VECTORS
  task automatic load_set(string name);
    for (int index = 0; index < 4; index++) set_info[index] = 32'd0;
    $readmemh({"tests/cases/", name, "_in.hex"}, set_beats);
    $readmemh({"tests/cases/", name, "_out.hex"}, out_words);
    $readmemh({"tests/cases/", name, "_info.hex"}, set_info);
    if (set_info[0] == 32'd0 || set_info[1] == 32'd0 || set_info[0] > SET_BEATS || set_info[1] > 16 * SET_BEATS)
      fail($sformatf("vectors of %s are missing or too large", name));
    set_beat_count = set_info[0];
    out_bytes = set_info[1];
    stream_position = 0;
  endtask

  task automatic push_beats(int first, int count);
    for (int index = first; index < first + count; index++) source_queue.push_back(set_beats[index % set_beat_count]);
  endtask

  function automatic int packet_end(int first);
    int index;
    index = first;
    while (index < set_beat_count && !set_beats[index][128]) index++;
    return index + 1;
  endfunction

  // WAITING
  function automatic bit idle();
    return (source_queue.size() == 0 || source_hold || source_hold_at_boundary) && !s_axis_tvalid && expect_head == blocks_accepted && rx_count == 0 && frame_count == 0;
  endfunction

  task automatic wait_idle(longint limit);
    longint start;
    start = cycle;
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("output not complete after %0d cycles: %0d blocks in, %0d out, %0d beats queued",
                       limit, blocks_accepted, expect_head, source_queue.size()));
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic check_quiet();
    if (m_axis_tvalid) fail("output valid with no block outstanding");
    if (!last_tlast) fail("output stopped without TLAST");
    if (rx_count != 0) fail("output stopped inside a block");
  endtask

  task automatic check_stream_done();
    if (stream_position != out_bytes) fail($sformatf("stream has %0d of %0d expected bytes", stream_position, out_bytes));
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_checked(int count, longint limit);
    int target;
    longint start;
    target = blocks_checked + count;
    start = cycle;
    while (blocks_checked < target) begin
      @(posedge clk);
      if (cycle - start > limit) fail($sformatf("fewer than %0d blocks out after %0d cycles", count, limit));
    end
  endtask

  task automatic wait_marker(longint limit);
    longint start;
    start = cycle;
    while (marker_due) begin
      @(posedge clk);
      if (cycle - start > limit) fail("no reset marker after a reset of clk");
    end
  endtask

  task automatic wait_irq(bit level, int limit);
    int count;
    count = 0;
    while (irq !== level) begin
      @(posedge pclk);
      count++;
      if (count > limit) fail($sformatf("irq not %0d after %0d pclk cycles", level, limit));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    load_set("workload");
    compare_on = 1'b1;
    steady_from = 8;
    push_beats(0, set_beat_count);
    wait_idle(64 * 1100);
    check_quiet();
    check_stream_done();
    if (steady_blocks < 40) fail("too few blocks at steady state");
    // A lane's time per block is taken at the ports, as the longest interval between first beats of its successive blocks with every lane busy.
    $display("FIGURE cycles_per_block %0.1f", real'(steady_last_cycle - steady_first_cycle) / real'(steady_blocks));
    $display("FIGURE lane_cycles_per_block %0d", lane_interval_max);
    $display("workload: %0d blocks, %0d raw, %0d output beats, %0d with TLAST", blocks_checked, raw_blocks_seen, beats_taken, tlast_beats);
  endtask

  // DATA
  task automatic test_data();
    int first_end;
    load_set("data");
    compare_on = 1'b1;

    // output ends on a full beat
    first_end = packet_end(0);
    push_beats(0, first_end);
    wait_idle(4000);
    check_quiet();
    expect_equal("TKEEP of the last beat", last_keep, 16'hFFFF);

    // the rest with gaps on both sides
    source_random = 1'b1;
    source_percent = 85;
    sink_mode = 1;
    sink_percent = 80;
    push_beats(first_end, set_beat_count - first_end);
    wait_idle(60 * 2000);
    check_quiet();
    check_stream_done();
    check_counters();
  endtask

  // BACKPRESSURE
  localparam int SWEEP_BLOCKS = 48;
  localparam int SWEEP_GAP    = 63;           // idle cycles before a swept block, one more every fourth block

  task automatic test_backpressure();
    int second_start;
    int count_before;
    int last_accepted;
    int stall_lengths [8];
    int small_taken;
    load_set("backpressure");
    compare_on = 1'b1;

    // raw and compressible blocks held behind the output
    second_start = 0;
    for (int packet = 0; packet < 12; packet++) second_start = packet_end(second_start);
    push_beats(0, second_start);
    wait_clk(1000);
    sink_mode = 2;
    wait_clk(3000);
    sink_mode = 0;
    wait_idle(20000);
    check_quiet();

    // output stalled at full input rate
    sink_mode = 2;
    count_before = blocks_accepted;
    push_beats(second_start, set_beat_count - second_start);
    wait_clk(9000);
    last_accepted = source_accepted;
    wait_clk(1000);
    if (source_accepted != last_accepted) fail("input still accepted after 9,000 cycles of stalled output");
    $display("backpressure: %0d blocks taken in while the output stalled", blocks_accepted - count_before);
    if (blocks_accepted - count_before < 16) fail("fewer than 16 compressible blocks taken in behind a stalled output");
    sink_mode = 0;
    wait_idle(40000);
    check_quiet();
    check_stream_done();
    check_counters();

    // stalls of odd and even length with every lane full
    compare_on = 1'b0;
    stall_lengths = '{1, 2, 5, 64, 255, 256, 1023, 1024};
    push_beats(second_start, set_beat_count - second_start);
    foreach (stall_lengths[index]) begin
      sink_mode = 2;
      wait_clk(stall_lengths[index]);
      sink_mode = 0;
      wait_clk(300 + 13 * index);
    end
    wait_idle(40000);
    check_quiet();

    // header pops against reservations
    // Each block starts one cycle later against the block four places before it, so that its
    // reservation sweeps over that block's header pop and falls in the same cycle at least once.
    for (int block = 0; block < SWEEP_BLOCKS; block++) begin
      while (source_queue.size() != 0) @(posedge clk);
      wait_clk(SWEEP_GAP + block / 4);
      push_marked_block(block);
    end
    wait_idle(20000);
    check_quiet();

    // header queue full behind a stalled output
    sink_mode = 2;
    count_before = blocks_accepted;
    for (int block = 0; block < 24; block++) push_marked_block(SWEEP_BLOCKS + block);
    wait_clk(24 * BLOCK_BEATS + 2000);
    small_taken = blocks_accepted - count_before;
    $display("backpressure: %0d small blocks taken in while the output stalled", small_taken);
    sink_mode = 0;
    wait_idle(20000);
    check_quiet();
    check_counters();
    if (small_taken >= 24) fail("every small block was taken in behind a stalled output, so the header queue never filled");
  endtask

  // Zero blocks with one marked beat code to a few words, and each has its own CRC.
  task automatic push_marked_block(int number);
    logic [127:0] mark;
    mark = {32'h4D41_524B, 32'(number), 32'(number * 7 + 1), 32'h0000_0001};
    for (int beat = 0; beat < BLOCK_BEATS; beat++)
      source_queue.push_back({beat == BLOCK_BEATS - 1, (beat == (number * 37) % BLOCK_BEATS) ? mark : 128'd0});
  endtask

  // FRAMING
  task automatic test_framing();
    int sweep_start;
    int position;
    int window;
    longint push_cycle;
    longint irq_latency;
    longint write_edge;
    longint rise_edge;
    longint fall_edge;
    longint irq_lag;
    logic [31:0] status;
    bit error;
    string summary;

    summary = "";
    load_set("framing");
    compare_on = 1'b1;
    write_ok(ADDR_IRQ_ENABLE, 32'h1);

    // bad packets at full rate
    sweep_start = 0;
    for (int packet = 0; packet < 16; packet++) sweep_start = packet_end(sweep_start);
    push_beats(0, sweep_start);
    wait_idle(40000);
    check_quiet();
    read_expect(ADDR_FRAME_ERRORS, epoch_frame_errors);
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    if (irq !== 1'b1) fail("irq low with FRAME_ERROR set and enabled");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);
    wait_irq(1'b0, 3);
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    wait_irq(1'b1, 3);

    // write 1 to clear
    write_ok(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    wait_irq(1'b0, 4);

    // irq latency
    position = sweep_start;
    for (int index = 0; index < 16; index++)
      if (!set_beats[sweep_start + index][128]) fail("framing vectors do not hold the one-beat packets that the bench expects");
    wait_pclk(1);
    push_cycle = cycle;
    push_beats(position, 1);
    position++;
    wait_irq(1'b1, 20);
    irq_latency = cycle - push_cycle;
    wait_idle(3000);

    // irq follows IRQ_STATUS by the same number of pclk edges when it rises and falls
    fork
      begin
        apb_write(ADDR_IRQ_STATUS, 32'h1, error);
        write_edge = apb_done_edge;
      end
      begin
        fall_edge = -1;
        repeat (8) begin
          @(posedge pclk);
          if (irq === 1'b0 && fall_edge < 0) fall_edge = pcycle;
        end
      end
    join
    irq_lag = fall_edge - write_edge;
    if (fall_edge < 0 || irq_lag < 1) fail("irq did not follow the clearing of IRQ_STATUS");

    // a clearing write swept over the setting of the bit
    for (int trial = 0; trial < 15; trial++) begin
      window = 20 - int'(irq_latency) + 5 * trial - 35;
      @(posedge pclk);
      fork
        begin
          if (window > 0) wait_clk(window);
          push_beats(position, 1);
        end
        begin
          if (window < 0) wait_clk(-window);
          apb_write(ADDR_IRQ_STATUS, 32'h1, error);
          write_edge = apb_done_edge;
        end
        begin
          rise_edge = -1;
          repeat (80) begin
            @(posedge pclk);
            if (irq === 1'b1 && rise_edge < 0) rise_edge = pcycle;
          end
        end
      join
      position++;
      if (rise_edge < 0) fail($sformatf("framing event lost to a clearing write (trial %0d)", trial));
      apb_read(ADDR_IRQ_STATUS, status, error);
      // The bit was set at the edge irq_lag before irq rose. Set at the write's own edge, it must stay set.
      if (rise_edge - irq_lag < write_edge && status != 32'h0)
        fail($sformatf("FRAME_ERROR set %0d pclk edges before the clearing write stayed set", write_edge - rise_edge + irq_lag));
      if (rise_edge - irq_lag >= write_edge && status != 32'h1)
        fail($sformatf("FRAME_ERROR set %0d pclk edges after the clearing write was lost", rise_edge - irq_lag - write_edge));
      summary = {summary, $sformatf(" %0d:%0d", rise_edge - irq_lag - write_edge, status)};
      write_ok(ADDR_IRQ_STATUS, 32'h1);
      wait_irq(1'b0, 4);
      wait_clk(300);
    end

    $display("framing: edge that set the bit less the clearing write's edge, and the bit left, per trial:%s", summary);

    push_beats(position, set_beat_count - position);
    wait_idle(40000);
    check_quiet();
    check_stream_done();
    check_counters();
    read_expect(ADDR_IRQ_STATUS, 32'h0);
  endtask

  // REGISTERS
  task automatic test_apb();
    logic [31:0] data;
    bit error;
    int accepted_at_stop;
    int partial;
    int found;
    int record_count;
    int record_lane [256];
    int record_kind [256];
    int record_low [256];
    int record_high [256];
    logic [31:0] record_value [256];
    logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h024, 12'h028, 12'h030, 12'h0FC,
                                   12'h140, 12'h144, 12'h200, 12'h800, 12'hFFC};

    // reset values
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CTRL, 32'h1);
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    check_counters();
    if (irq !== 1'b0) fail("irq high after reset");

    // read-write registers
    write_ok(ADDR_CTRL, 32'h0);
    read_expect(ADDR_CTRL, 32'h0);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFF);
    read_expect(ADDR_CTRL, 32'h1);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE);
    read_expect(ADDR_CTRL, 32'h0);
    write_ok(ADDR_CTRL, 32'h1);
    read_expect(ADDR_CTRL, 32'h1);
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(ADDR_IRQ_ENABLE, 32'h1);
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    read_expect(ADDR_IRQ_ENABLE, 32'h1);
    if (irq !== 1'b0) fail("irq high with no status bit set");
    write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_IRQ_STATUS, 32'h0);

    // read-only registers ignore writes without an error
    write_ok(ADDR_ID, 32'h0);
    write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDR_FRAME_ERRORS, 32'h1234_5678);
    for (int lane = 0; lane < 4; lane++) begin
      write_ok(ADDR_LANE_BLOCKS + 12'(16 * lane), 32'hFFFF_FFFF);
      write_ok(ADDR_LANE_RAW + 12'(16 * lane), 32'hFFFF_FFFF);
      write_ok(ADDR_LANE_BYTES_LO + 12'(16 * lane), 32'hFFFF_FFFF);
      write_ok(ADDR_LANE_BYTES_HI + 12'(16 * lane), 32'hFFFF_FFFF);
    end
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_STATUS, 32'h0);
    check_counters();

    // address bits 1:0 are ignored
    read_expect(12'h001, ID_VALUE);
    read_expect(12'h002, ID_VALUE);
    read_expect(12'h003, ID_VALUE);
    write_ok(12'h007, 32'h0);
    read_expect(ADDR_CTRL, 32'h0);
    write_ok(12'h005, 32'h1);
    read_expect(12'h006, 32'h1);

    // unmapped addresses
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data, error);
      if (!error) fail($sformatf("read of unmapped 0x%03h without PSLVERR", unmapped[index]));
      expect_equal($sformatf("read of unmapped 0x%03h", unmapped[index]), data, 0);
      apb_write(unmapped[index], 32'h0, error);
      if (!error) fail($sformatf("write of unmapped 0x%03h without PSLVERR", unmapped[index]));
    end
    read_expect(ADDR_CTRL, 32'h1);
    read_expect(ADDR_IRQ_ENABLE, 32'h1);
    read_expect(ADDR_IRQ_STATUS, 32'h0);

    // counters read while they move, judged once every block is out
    load_set("mixed");
    compare_on = 1'b1;
    push_beats(0, set_beat_count / 2);
    record_count = 0;
    while ((source_queue.size() > 0 || expect_head < blocks_accepted) && record_count < 240) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int kind = 0; kind < 2; kind++) begin
          record_lane[record_count] = lane;
          record_kind[record_count] = kind;
          record_low[record_count] = lane_blocks[lane];
          apb_read((kind == 0 ? ADDR_LANE_BYTES_LO : ADDR_LANE_BLOCKS) + 12'(16 * lane), data, error);
          if (error) fail("counter read ended with PSLVERR while clk runs");
          record_value[record_count] = data;
          record_high[record_count] = (epoch_blocks + 3 - lane) / 4;
          record_count++;
        end
        read_expect(ADDR_LANE_BYTES_HI + 12'(16 * lane), 32'h0);
      end
    end
    wait_idle(20000);
    check_counters();
    for (int index = 0; index < record_count; index++) begin
      found = 0;
      for (int count = record_low[index]; count <= record_high[index] && count < LANE_HISTORY; count++) begin
        if (record_kind[index] == 0 && lane_prefix[record_lane[index]][count] == longint'(record_value[index])) found = 1;
        if (record_kind[index] == 1 && count == int'(record_value[index])) found = 1;
      end
      if (!found)
        fail($sformatf("%s[%0d] read %0d, which no snapshot between %0d and %0d blocks done gives",
                       record_kind[index] == 0 ? "LANE_BYTES_LO" : "LANE_BLOCKS", record_lane[index], record_value[index],
                       record_low[index], record_high[index]));
      for (int later = index + 1; later < record_count; later++)
        if (record_lane[later] == record_lane[index] && record_kind[later] == record_kind[index] && record_value[later] < record_value[index])
          fail("a counter went down between two reads");
    end
    $display("apb: %0d counter reads taken while blocks moved", record_count);

    // ENABLE stops the dealer at a block boundary
    push_beats(set_beat_count / 2, set_beat_count - set_beat_count / 2);
    wait_clk(600);
    write_ok(ADDR_CTRL, 32'h0);
    wait_clk(3000);
    accepted_at_stop = source_accepted;
    wait_clk(2000);
    if (source_accepted != accepted_at_stop) fail("input still accepted with ENABLE 0");
    if (s_axis_tready) fail("s_axis_tready high with ENABLE 0 and the input buffer full");
    partial = (source_accepted - set_beat_count / 2) % BLOCK_BEATS;
    $display("apb: %0d beats of the next block taken in with ENABLE 0", partial);
    if (partial > 32) fail($sformatf("%0d beats of a new block taken in with ENABLE 0", partial));
    if (expect_head != blocks_accepted) fail("a block taken in before ENABLE fell did not come out");
    write_ok(ADDR_CTRL, 32'h1);
    wait_idle(40000);
    check_quiet();
    check_stream_done();
    check_counters();
    for (int lane = 0; lane < 4; lane++) if (lane_blocks[lane] == 0) fail("a lane took no block");
  endtask

  // RESET OF CLK
  task automatic reset_at_position(int position);
    reset_hit = 1'b0;
    reset_request = position;
    wait (reset_hit);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    #(clk_reset_length());
    rst_n = 1'b1;
  endtask

  task automatic test_reset_clk();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int checked_before;
    int positions [3] = '{1, 100, 256};

    load_set("mixed");
    compare_on = 1'b1;
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    push_beats(0, 2 * set_beat_count);

    // alone in mid-packet, with the source going on
    foreach (positions[index]) begin
      wait_checked(2, 8000);
      reset_at_position(positions[index]);
      wait_marker(200);
      wait_checked(3, 8000);
      if (positions[index] < BLOCK_BEATS) begin
        wait_clk(300);
        read_expect(ADDR_FRAME_ERRORS, epoch_frame_errors);
        expect_equal("framing errors after a reset in mid-packet", epoch_frame_errors, 1);
      end
    end
    read_expect(ADDR_IRQ_ENABLE, 32'h1);
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    write_ok(ADDR_IRQ_STATUS, 32'h1);

    // in the dropped tail of a long packet
    source_hold_at_boundary = 1'b1;
    wait_idle(20000);
    for (int index = 0; index < 300; index++) source_queue.push_back({index == 299, set_beats[index][127:0]});
    source_hold_at_boundary = 1'b0;
    push_beats(BLOCK_BEATS, set_beat_count - BLOCK_BEATS);
    reset_at_position(270);
    wait_marker(200);
    wait_checked(3, 8000);
    read_expect(ADDR_FRAME_ERRORS, epoch_frame_errors);
    expect_equal("framing errors after a reset in a dropped tail", epoch_frame_errors, 1);

    // in mid-block on the output, with every place in the engine full
    sink_mode = 2;
    wait_clk(6000);
    sink_mode = 0;
    while (!(rx_count > 100)) @(posedge clk);
    pulse_rst_n(clk_reset_length());
    wait_marker(200);
    wait_checked(2, 8000);

    // a long reset with ENABLE 0 held across it
    source_hold_at_boundary = 1'b1;
    wait_idle(20000);
    write_ok(ADDR_CTRL, 32'h0);
    checked_before = blocks_checked;
    fork
      pulse_rst_n(400.0 * clk_period);
      begin
        wait_pclk(4);
        read_expect(ADDR_STATUS, 32'h1);
        apb_read(ADDR_FRAME_ERRORS, data, error);
        if (!error || data != 32'd0) fail($sformatf("counter read in reset: PSLVERR %0d, data 0x%0h", error, data));
        apb_read(ADDR_LANE_BYTES_LO + 12'h10, data, error);
        if (!error || data != 32'd0) fail($sformatf("counter read in reset: PSLVERR %0d, data 0x%0h", error, data));
        read_expect(ADDR_CTRL, 32'h0);
      end
    join
    source_hold_at_boundary = 1'b0;
    wait_clk(16);
    wait_pclk(4);
    read_expect(ADDR_STATUS, 32'h0);
    wait_marker(200);
    wait_clk(3000);
    if (blocks_checked != checked_before) fail("a block came out with ENABLE 0");
    if (frame_count > 32) fail($sformatf("%0d beats taken in with ENABLE 0", frame_count));
    write_ok(ADDR_CTRL, 32'h1);
    wait_checked(4, 8000);

    // idle lanes with state left in them
    source_hold_at_boundary = 1'b1;
    wait_idle(20000);
    apb_read(ADDR_LANE_BLOCKS, data, error);
    if (data == 32'd0) fail("lane 0 counted no block before the idle reset");
    fork
      pulse_rst_n(clk_reset_length());
    join
    wait_marker(200);
    wait_clk(20);
    check_counters();

    // an access in the first cycle after each side of the reset
    source_hold_at_boundary = 1'b0;
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    #(clk_reset_length());
    rst_n = 1'b1;
    apb_access(ADDR_FRAME_ERRORS, 1'b0, 32'd0, 1'b1, data, error, waits, aborted);
    if (data != 32'd0) fail($sformatf("FRAME_ERRORS read 0x%0h as the reset ended", data));
    if (error) $display("reset_clk: counter read as rst_n rose ended with PSLVERR after %0d wait states", waits);
    wait_marker(200);
    wait_checked(4, 10000);

    source_hold_at_boundary = 1'b1;
    wait_idle(30000);
    check_quiet();
    check_counters();
  endtask

  // RESET OF PCLK
  task automatic test_reset_apb();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int accepted_at_stop;

    load_set("mixed");
    compare_on = 1'b1;
    source_random = 1'b1;
    source_percent = 95;
    sink_mode = 1;
    sink_percent = 90;
    push_beats(0, set_beat_count);

    // alone in mid-traffic, with an access in the first cycle after it
    for (int trial = 0; trial < 3; trial++) begin
      wait_clk(1500 + 700 * trial);
      write_ok(ADDR_IRQ_ENABLE, 32'h1);
      write_ok(ADDR_CTRL, trial == 1 ? 32'h0 : 32'h1);
      pulse_presetn(PRESET_LOW);
      apb_access(trial == 1 ? ADDR_CTRL : ADDR_IRQ_ENABLE, 1'b0, 32'd0, 1'b1, data, error, waits, aborted);
      if (aborted || error) fail("access after presetn failed");
      if (waits != WAITS_AFTER_RESET) fail($sformatf("access after presetn held for %0d wait states, not %0d", waits, WAITS_AFTER_RESET));
      expect_equal("register after presetn", data, trial == 1 ? 32'h1 : 32'h0);
      read_expect(ADDR_IRQ_ENABLE, 32'h0);
    end

    // ENABLE returns to 1 and the dealer follows
    if (source_queue.size() < 2 * BLOCK_BEATS) fail("too little input left for the ENABLE check");
    write_ok(ADDR_CTRL, 32'h0);
    wait_clk(3000);
    accepted_at_stop = source_accepted;
    wait_clk(500);
    if (source_accepted != accepted_at_stop) fail("input still accepted with ENABLE 0");
    pulse_presetn(PRESET_LOW);
    wait_clk(200);
    if (source_accepted == accepted_at_stop) fail("input not resumed after presetn returned ENABLE to 1");

    // an access cut by presetn
    fork
      apb_access(ADDR_LANE_BLOCKS, 1'b0, 32'd0, 1'b0, data, error, waits, aborted);
      begin
        wait_pclk(2);
        pulse_presetn(PRESET_LOW);
      end
    join
    if (!aborted && error) fail("counter read before presetn ended with PSLVERR");
    read_expect(ADDR_ID, ID_VALUE);

    wait_idle(60000);
    check_quiet();
    check_stream_done();
    check_counters();
    compare_on = 1'b0;

    // every register written, then presetn alone at its minimum length
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    source_queue.push_back({1'b1, 128'h5A});
    wait_irq(1'b1, 40);
    write_ok(ADDR_CTRL, 32'h0);
    write_ok(ADDR_IRQ_STATUS, 32'h0);
    write_ok(ADDR_ID, 32'h0);
    write_ok(ADDR_STATUS, 32'h1);
    write_ok(ADDR_FRAME_ERRORS, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      write_ok(ADDR_LANE_BLOCKS + 12'(16 * lane), 32'h0);
      write_ok(ADDR_LANE_RAW + 12'(16 * lane), 32'h0);
      write_ok(ADDR_LANE_BYTES_LO + 12'(16 * lane), 32'h0);
      write_ok(ADDR_LANE_BYTES_HI + 12'(16 * lane), 32'h1);
      apb_read(ADDR_LANE_BYTES_LO + 12'(16 * lane), data, error);
    end
    wait_pclk(20);
    pulse_presetn(PRESET_LOW);
    apb_access(ADDR_ID, 1'b0, 32'd0, 1'b1, data, error, waits, aborted);
    if (waits > 3 || error || aborted) fail("first access after presetn");
    expect_equal("ID after presetn", data, ID_VALUE);
    if (irq !== 1'b0) fail("irq high after presetn");
    read_expect(ADDR_CTRL, 32'h1);
    read_expect(ADDR_IRQ_ENABLE, 32'h0);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    for (int lane = 0; lane < 4; lane++) read_expect(ADDR_LANE_BYTES_HI + 12'(16 * lane), 32'h0);
    wait_idle(10000);
    check_counters();

    // an event raised while pclk is in reset is delivered after it
    fork
      pulse_presetn(300.0);
      begin
        wait_clk(10);
        source_queue.push_back({1'b1, 128'hA5});
      end
    join
    wait_pclk(12);
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    wait_pclk(20);
    read_expect(ADDR_IRQ_STATUS, 32'h0);

    // access held across presetn
    @(posedge pclk);
    #(1.0);
    apb_paddr = ADDR_ID;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(1.3);
    presetn = 1'b0;
    apb_penable = 1'b1;
    wait_pclk(5);
    if (apb_pready) fail("apb_pready high in reset");
    #(2.0);
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    read_expect(ADDR_ID, ID_VALUE);

    wait_idle(10000);
    check_quiet();
    check_counters();
  endtask

  // BOTH RESETS FROM A RANDOM STATE
  bit background_reads;
  bit background_busy;

  task automatic background_reader();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    logic [11:0] address;
    background_busy = 1'b1;
    while (background_reads) begin
      address = 12'h100 + 12'(16 * $urandom_range(3)) + 12'(4 * $urandom_range(3));
      if ($urandom_range(3) == 0) address = ADDR_FRAME_ERRORS;
      apb_access(address, 1'b0, 32'd0, 1'b0, data, error, waits, aborted);
      if (error && data != 32'd0) fail("counter read with PSLVERR returned data");
      if (!aborted && !error && waits > 11) fail($sformatf("counter read took %0d wait states", waits));
      wait_pclk($urandom_range(3));
    end
    background_busy = 1'b0;
  endtask

  task automatic test_reset_both();
    int kind;
    int position;
    int enable;

    load_set("mixed");
    position = 0;
    for (int trial = 0; trial < 9; trial++) begin
      // random state
      source_random = 1'($urandom_range(1));
      source_percent = 50 + $urandom_range(50);
      sink_mode = $urandom_range(2);
      sink_percent = 30 + $urandom_range(70);
      push_beats(position, 3 * BLOCK_BEATS);
      position += 3 * BLOCK_BEATS;
      enable = $urandom_range(1);
      write_ok(ADDR_IRQ_ENABLE, enable);
      background_reads = 1'b1;
      fork
        background_reader();
      join_none
      wait_clk(300 + $urandom_range(2500));

      // resets at their minimum length
      kind = trial % 3;
      case (kind)
        0: pulse_rst_n(clk_reset_length());
        1: pulse_presetn(PRESET_LOW);
        default: pulse_both();
      endcase
      wait_pclk(2);
      background_reads = 1'b0;
      wait (!background_busy);

      sink_mode = 0;
      if (kind != 0) begin
        read_expect(ADDR_CTRL, 32'h1);
        read_expect(ADDR_IRQ_ENABLE, 32'h0);
      end else begin
        read_expect(ADDR_IRQ_ENABLE, enable);
      end
      if (kind != 1) wait_marker(500);
    end
    source_random = 1'b0;
    sink_mode = 0;
    source_hold_at_boundary = 1'b1;
    wait_idle(60000);
    check_quiet();
    check_counters();
  endtask

  // RESETS SWEPT OVER A COUNTER READ
  task automatic test_sweep_counter();
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
    int step;
    int errors;
    int values;
    realtime fall_time;
    string summary;

    if (!$value$plusargs("step=%d", step)) step = 1;
    errors = 0;
    values = 0;
    summary = "";

    // rst_n from before the read to after it
    for (int offset = -12; offset <= 130; offset += step) begin
      source_queue.push_back({1'b1, 128'(offset + 5000)});
      wait_clk(60);
      read_expect(ADDR_FRAME_ERRORS, 32'h1);
      // Leave another value in the snapshot register, so that a stale one is told from the right one.
      read_expect(ADDR_LANE_RAW + 12'h30, 32'h0);
      @(posedge pclk);
      fork
        begin
          if (offset < 0) wait_clk(-offset);
          apb_access(ADDR_FRAME_ERRORS, 1'b0, 32'd0, 1'b1, data, error, waits, aborted);
        end
        begin
          if (offset > 0) wait_clk(offset);
          #(0.3 * clk_period);
          rst_n = 1'b0;
          fall_time = $realtime;
          #(clk_reset_length());
          rst_n = 1'b1;
        end
      join
      summary = {summary, $sformatf(" %0.0f:%0s", apb_done_time - fall_time, error ? "E" : "V")};
      if (error) begin
        errors++;
        if (data != 32'd0) fail($sformatf("counter read with PSLVERR returned 0x%0h (offset %0d)", data, offset));
      end else begin
        values++;
        if (data != 32'h1) fail($sformatf("counter read cut by rst_n returned 0x%0h, not 1 (offset %0d)", data, offset));
      end
      wait_marker(200);
      wait_clk(10);
    end
    $display("sweep_counter: rst_n sweep gave %0d errors and %0d values", errors, values);
    $display("sweep_counter: ns from rst_n falling to the end of the read, and its outcome:%s", summary);
    if (errors == 0 || values == 0) fail("the rst_n sweep did not cross the read");

    // presetn over the read
    source_queue.push_back({1'b1, 128'h1234});
    wait_clk(60);
    errors = 0;
    for (int offset = 0; offset <= 130; offset += step) begin
      read_expect(ADDR_LANE_RAW + 12'h30, 32'h0);
      @(posedge pclk);
      fork
        apb_access(ADDR_FRAME_ERRORS, 1'b0, 32'd0, 1'b1, data, error, waits, aborted);
        begin
          wait_clk(offset);
          #(0.3 * clk_period);
          presetn = 1'b0;
          #(PRESET_LOW);
          presetn = 1'b1;
        end
      join
      if (!aborted) begin
        if (error || data != 32'h1) fail($sformatf("counter read before presetn gave PSLVERR %0d, 0x%0h", error, data));
      end else begin
        errors++;
      end
      read_expect(ADDR_FRAME_ERRORS, 32'h1);
    end
    if (errors == 0) fail("the presetn sweep did not cross the read");
    wait_idle(20000);
    check_counters();
  endtask

  // RESETS SWEPT OVER A FRAMING EVENT
  task automatic push_event(logic [127:0] data);
    int count_before;
    count_before = source_accepted;
    source_queue.push_back({1'b1, data});
    wait (source_accepted > count_before);
  endtask

  // The beat is queued 1 ns after a pclk edge, so that with clk and pclk at 10:1 it is taken at the same
  // phase every time, and taken is in ps from that edge. A short packet is padded one beat a cycle and the
  // next packet's event waits for that padding, so launches are kept two blocks' time apart.
  longint event_cycle;

  task automatic launch_event(input logic [127:0] data, output realtime launch, output int taken);
    int count_before;
    while (cycle - event_cycle < 2 * BLOCK_BEATS) @(posedge clk);
    @(posedge pclk);
    launch = $realtime;
    #(1.0);
    count_before = source_accepted;
    source_queue.push_back({1'b1, data});
    wait (source_accepted > count_before);
    event_cycle = cycle;
    taken = $rtoi(($realtime - launch) * 1000.0 + 0.5);
  endtask

  // Run without a reset. set_edge counts pclk edges from the launch to the one that sets IRQ_STATUS,
  // which is irq's rising edge less irq's lag behind a clearing write.
  task automatic event_reference(input logic [127:0] data, output int set_edge, output int taken);
    realtime launch;
    realtime cleared;
    int rise_edge;
    if (irq !== 1'b0) fail("irq high before a reference event");
    launch_event(data, launch, taken);
    rise_edge = 0;
    while (irq !== 1'b1) begin
      @(negedge pclk);
      rise_edge = $rtoi(($realtime - launch) / PCLK_PERIOD);
      if (rise_edge > 40) fail("framing event never reached irq");
    end
    read_expect(ADDR_IRQ_STATUS, 32'h1);
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    cleared = apb_done_time;
    @(negedge pclk);
    while (irq !== 1'b0) begin
      @(negedge pclk);
      if ($realtime - cleared > 5.0 * PCLK_PERIOD) fail("irq did not follow the clearing of IRQ_STATUS");
    end
    set_edge = rise_edge - $rtoi(($realtime - cleared) / PCLK_PERIOD);
    wait_pclk(20);
    read_expect(ADDR_IRQ_STATUS, 32'h0);
  endtask

  task automatic test_sweep_event();
    logic [31:0] status;
    bit error;
    longint start;
    longint latency;
    longint latency_min;
    longint latency_max;
    int step;
    int set_edge;
    int edge_seen;
    int taken;
    int taken_seen;
    int falls_before;
    int falls_after;
    realtime launch;
    real fall_offset;
    string summary;

    if (!$value$plusargs("step=%d", step)) step = 1;

    // an event that the pclk side never took is cleared by a reset of clk
    fork
      pulse_presetn(600.0);
      begin
        wait_clk(20);
        push_event(128'h99);
        $display("sweep_event: presetn low, framing event's beat taken at clk cycle %0d", cycle);
        wait_clk(250);
        pulse_rst_n(clk_reset_length());
        $display("sweep_event: rst_n low for 64 clk cycles, up at clk cycle %0d", cycle);
      end
    join
    wait_marker(200);
    wait_pclk(12);
    apb_read(ADDR_IRQ_STATUS, status, error);
    if (status != 32'h0) fail("framing event cleared by rst_n before the pclk side took it was still delivered");
    write_ok(ADDR_IRQ_STATUS, 32'h1);
    wait_pclk(4);
    write_ok(ADDR_IRQ_ENABLE, 32'h1);

    // latency from the beat to irq
    latency_min = 1 << 30;
    latency_max = 0;
    for (int trial = 0; trial < 4; trial++) begin
      push_event(128'(trial + 77));
      start = cycle;
      while (irq !== 1'b1) begin
        @(posedge clk);
        if (cycle - start > 2000) fail("framing event never reached irq");
      end
      latency = cycle - start;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      write_ok(ADDR_IRQ_STATUS, 32'h1);
      wait_irq(1'b0, 4);
      wait_clk(137 * trial + 300);
    end
    $display("sweep_event: irq %0d to %0d clk cycles after the event's beat", latency_min, latency_max);
    if (latency_max > 120) fail($sformatf("irq %0d clk cycles after the event's beat", latency_max));

    // rst_n after the event's beat
    for (int offset = 0; offset <= latency_max + 10; offset += step) begin
      push_event(128'(offset + 1));
      wait_clk(offset);
      #(0.3 * clk_period);
      rst_n = 1'b0;
      #(clk_reset_length());
      rst_n = 1'b1;
      wait_marker(200);
      wait_pclk(10);
      apb_read(ADDR_IRQ_STATUS, status, error);
      if (status > 32'h1 || error) fail("IRQ_STATUS read after a reset of clk");
      if (offset >= latency_min && status != 32'h1) fail($sformatf("framing event lost to rst_n %0d cycles after its beat", offset));
      write_ok(ADDR_IRQ_STATUS, 32'h1);
      wait_pclk(30);
      read_expect(ADDR_IRQ_STATUS, 32'h0);
    end

    // presetn swept over the pclk edge that sets IRQ_STATUS
    // Each fall is 0.5 ns off a whole ns from that edge, so it never meets a clk or pclk edge.
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    event_reference(128'h3000, set_edge, taken);
    $display("sweep_event: beat taken %0d ps after the launching pclk edge, IRQ_STATUS set at pclk edge %0d", taken, set_edge);
    if (set_edge * PCLK_PERIOD - 20.5 <= taken / 1000.0) fail("IRQ_STATUS set too soon after the beat for the presetn sweep");
    falls_before = 0;
    falls_after = 0;
    summary = "";
    for (int offset = -21; offset <= 20; offset += step) begin
      event_reference(128'(offset + 3100), edge_seen, taken_seen);
      if (edge_seen != set_edge || taken_seen != taken)
        fail($sformatf("reference run moved: beat taken after %0d ps, IRQ_STATUS set at pclk edge %0d (offset %0d)", taken_seen, edge_seen, offset));
      launch_event(128'(offset + 3200), launch, taken_seen);
      if (taken_seen != taken) fail($sformatf("beat taken %0d ps after the launching pclk edge, not %0d", taken_seen, taken));
      fall_offset = real'(offset) + 0.5;
      #(launch + set_edge * PCLK_PERIOD + fall_offset - $realtime);
      presetn = 1'b0;
      #(PRESET_LOW);
      presetn = 1'b1;

      // delivered after the reset if presetn fell before the edge, and not set again if it fell after it
      wait_pclk(20);
      if (irq !== 1'b0) fail("irq high after presetn");
      apb_read(ADDR_IRQ_STATUS, status, error);
      if (status > 32'h1 || error) fail("IRQ_STATUS read after presetn");
      if (fall_offset < 0.0 && status != 32'h1)
        fail($sformatf("framing event lost to presetn %0.1f ns before the pclk edge that sets IRQ_STATUS", -fall_offset));
      if (fall_offset > 0.0 && status != 32'h0)
        fail($sformatf("framing event set again after presetn %0.1f ns after the pclk edge that set IRQ_STATUS", fall_offset));
      write_ok(ADDR_IRQ_ENABLE, 32'h1);
      if (fall_offset < 0.0) begin
        wait_irq(1'b1, 3);
        write_ok(ADDR_IRQ_STATUS, 32'h1);
        wait_irq(1'b0, 4);
      end

      // irq low from here on: after a fall past the edge with IRQ_STATUS never cleared
      repeat (30) begin
        @(negedge pclk);
        if (irq !== 1'b0) fail($sformatf("framing event delivered again after presetn %0.1f ns from the edge", fall_offset));
      end
      read_expect(ADDR_IRQ_STATUS, 32'h0);
      if (fall_offset < 0.0) falls_before++;
      else falls_after++;
      summary = {summary, $sformatf(" %0.1f:%0d", fall_offset, status)};
    end
    $display("sweep_event: presetn fell %0d times before the edge and %0d times after it", falls_before, falls_after);
    $display("sweep_event: ns from that edge to presetn falling, and FRAME_ERROR after the reset:%s", summary);

    wait_idle(30000);
    check_quiet();
    check_counters();
  endtask

  // MAIN

  initial begin
    real limit_us;

    // The design's own assertions are off until the power-up reset has
    // acted, since registers start from any state.
    $assertoff;

    // bench state
    failed = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    cycle = 0;
    pcycle = 0;
    monitor_on = 1'b0;
    checks = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 128'd0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    apb_paddr = 12'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'd0;
    source_queue.delete();
    source_random = 1'b0;
    source_percent = 100;
    source_hold = 1'b0;
    source_hold_at_boundary = 1'b0;
    source_accepted = 0;
    packet_position = 0;
    accepted_position = 0;
    reset_request = 0;
    reset_hit = 1'b0;
    epoch = 0;
    epoch_blocks = 0;
    epoch_frame_errors = 0;
    frame_count = 0;
    frame_dropping = 1'b0;
    blocks_accepted = 0;
    expect_head = 0;
    blocks_checked = 0;
    lane_interval_max = 0;
    steady_first_cycle = 0;
    steady_last_cycle = 0;
    steady_blocks = 0;
    steady_from = 8;
    sink_mode = 0;
    sink_percent = 100;
    marker_due = 1'b1;
    markers = 0;
    compare_on = 1'b0;
    stream_position = 0;
    out_bytes = 0;
    rx_count = 0;
    rx_length = 0;
    last_tlast = 1'b1;
    last_keep = 16'd0;
    beats_taken = 0;
    tlast_beats = 0;
    pending_beat = 1'b0;
    pending_value = '0;
    reset_between = 1'b0;
    raw_blocks_seen = 0;
    rst_low_cycles = 0;
    release_wait = 1'b0;
    release_cycles = 0;
    presetn_low_cycles = 0;
    background_reads = 1'b0;
    background_busy = 1'b0;
    apb_done_edge = 0;
    apb_done_time = 0.0;
    event_cycle = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_start[lane] = 0;
      lane_started[lane] = 1'b0;
      lane_blocks[lane] = 0;
      lane_raw[lane] = 0;
      lane_bytes[lane] = 0;
      lane_prefix[lane][0] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    format_info[0] = 32'd0;
    $readmemh("tests/cases/format.hex", format_info);
    dict_entries = int'(format_info[0]);
    if (dict_entries < 2 || dict_entries > MAX_ENTRIES) fail("tests/cases/format.hex is missing or wrong");

    // watchdog
    case (test_name)
      "workload":      limit_us = 120.0;
      "data":          limit_us = 200.0;
      "backpressure":  limit_us = 150.0;
      "framing":       limit_us = 150.0;
      "apb":           limit_us = 200.0;
      default:         limit_us = 400.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s has no verdict after %0.0f us", test_name, limit_us));
      end
    join_none

    // power-up reset of both domains
    #(clk_reset_length() / 2.0);
    monitor_on = 1'b1;
    #(clk_reset_length() / 2.0 + 0.37);
    presetn = 1'b1;
    #(1.1);
    rst_n = 1'b1;
    $asserton;
    wait_marker(200);
    wait_clk(20);

    case (test_name)
      "workload":      test_workload();
      "data":          test_data();
      "backpressure":  test_backpressure();
      "framing":       test_framing();
      "apb":           test_apb();
      "reset_clk":     test_reset_clk();
      "reset_apb":     test_reset_apb();
      "reset_both":    test_reset_both();
      "sweep_counter": test_sweep_counter();
      "sweep_event":   test_sweep_event();
      default:         fail({"unknown test ", test_name});
    endcase

    $display("%s: %0d blocks checked, %0d resets of clk seen, %0d register checks", test_name, blocks_checked, markers, checks);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
