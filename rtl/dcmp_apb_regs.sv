// APB3 register bank on pclk with the pclk side of the counter and event crossings.
module dcmp_apb_regs (
  input  logic        pclk,
  input  logic        preset_n_sync,
  input  logic        scan_en,

  // APB3
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // clk domain
  output logic        ctrl_enable,
  input  logic        clk_ready,
  output logic        snapshot_request,
  output logic [3:0]  snapshot_select,
  input  logic        snapshot_ack,
  input  logic [63:0] snapshot_value,
  input  logic        event_request,
  output logic        event_ack
);

  localparam logic [31:0] ID_VALUE = 32'h44434D50;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_FRAME_ERRORS = 10'h008;
  localparam logic [5:0] LANE_BLOCK = 6'h04;     // 0x100 to 0x13C
  localparam logic [1:0] KIND_BYTES_LOW = 2'd2;
  localparam logic [1:0] KIND_BYTES_HIGH = 2'd3;
  localparam logic [1:0] KIND_FRAME_ERRORS = 2'd3;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_DONE
  } read_state_t;

  logic        reset;
  logic        reset_held;
  logic        bank_clk;
  logic        clk_ready_sync;
  logic        ack_sync;
  logic        event_sync;

  logic        irq_enable;
  logic        irq_status;
  logic [31:0] bytes_high;
  logic [31:0] read_value;
  logic        read_error;
  read_state_t read_state;

  logic [9:0]  word;
  logic        lane_register;
  logic        counter_register;
  logic        mapped;
  logic        access;
  logic        counter_read;
  logic        write;
  logic        event_capture;
  logic        snapshot_take;
  logic        start_request;
  logic [31:0] register_data;

  // RESET AND SYNCHRONIZERS
  // The registers take the synchronizer's output as well as its registered
  // copy, so no event is acknowledged at an edge after presetn has fallen,
  // while the release stays one cycle after the synchronizer's. The bus
  // outputs follow the registered copy alone, to keep presetn's test mode
  // bypass off the output ports.
  always_ff @(posedge pclk) begin
    reset_held <= !preset_n_sync;
  end

  assign reset = reset_held || !preset_n_sync;

  dcmp_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (pclk),
    .d   ({clk_ready, snapshot_ack, event_request}),
    .q   ({clk_ready_sync, ack_sync, event_sync})
  );

  // DECODE
  assign word = apb_paddr[11:2];
  assign lane_register = apb_paddr[11:6] == LANE_BLOCK;
  assign counter_register = (lane_register && word[1:0] != KIND_BYTES_HIGH) || word == WORD_FRAME_ERRORS;
  assign access = apb_psel && apb_penable;
  assign counter_read = access && !apb_pwrite && counter_register;

  always_comb begin
    case (word)
      WORD_ID, WORD_CTRL, WORD_IRQ_ENABLE, WORD_IRQ_STATUS, WORD_STATUS, WORD_FRAME_ERRORS: mapped = 1'b1;
      default: mapped = lane_register;
    endcase
  end

  // COUNTER READ
  // A counter read holds the access until the clk side has copied the counter
  // and acknowledged. A request starts only once the previous handshake has
  // returned to zero, and any sign of a clk reset ends the read with an error.
  assign start_request = read_state == READ_IDLE && counter_read && clk_ready_sync && !ack_sync;
  assign snapshot_take = read_state == READ_WAIT && clk_ready_sync && ack_sync;

  always_ff @(posedge pclk) begin
    if (reset) begin
      read_state <= READ_IDLE;
      read_error <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (start_request) begin
            read_state <= READ_WAIT;
            snapshot_request <= 1'b1;
          end
        end
        READ_WAIT: begin
          if (!clk_ready_sync || ack_sync) begin
            read_state <= READ_DONE;
            read_error <= !clk_ready_sync;
            snapshot_request <= 1'b0;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
    if (start_request) begin
      snapshot_select <= lane_register ? word[3:0] : {2'b00, KIND_FRAME_ERRORS};
    end
  end

  // REGISTER BANK
  // The bank's clock runs only for a write, a status or snapshot capture,
  // and while the bank is in reset.
  assign write = access && apb_pwrite && !reset;
  assign event_capture = event_sync && !event_ack;

  dcmp_clock_gate u_bank_gate (
    .clk       (pclk),
    .enable    (write | event_capture | snapshot_take | reset),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (reset) begin
      ctrl_enable <= 1'b1;
      irq_enable <= 1'b0;
      irq_status <= 1'b0;
      bytes_high <= '0;
    end else begin
      if (write && word == WORD_CTRL) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (write && word == WORD_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[0];
      end
      if (event_capture) begin
        irq_status <= 1'b1;
      end else if (write && word == WORD_IRQ_STATUS && apb_pwdata[0]) begin
        irq_status <= 1'b0;
      end
      if (snapshot_take && snapshot_select[1:0] == KIND_BYTES_LOW) begin
        bytes_high <= snapshot_value[63:32];
      end
    end
    if (snapshot_take) begin
      read_value <= snapshot_value[31:0];
    end
  end

  // EVENT ACKNOWLEDGE AND INTERRUPT
  always_ff @(posedge pclk) begin
    if (reset) begin
      event_ack <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (event_capture) begin
        event_ack <= 1'b1;
      end else if (!event_sync) begin
        event_ack <= 1'b0;
      end
      irq <= irq_status && irq_enable;
    end
  end

  // READ DATA AND RESPONSE
  always_comb begin
    case (word)
      WORD_ID:         register_data = ID_VALUE;
      WORD_CTRL:       register_data = {31'h0, ctrl_enable};
      WORD_IRQ_ENABLE: register_data = {31'h0, irq_enable};
      WORD_IRQ_STATUS: register_data = {31'h0, irq_status};
      WORD_STATUS:     register_data = {31'h0, !clk_ready_sync};
      default:         register_data = (lane_register && word[1:0] == KIND_BYTES_HIGH) ? bytes_high : 32'h0;
    endcase
  end

  always_comb begin
    apb_pready = 1'b0;
    apb_pslverr = 1'b0;
    apb_prdata = '0;
    if (!reset_held) begin
      case (read_state)
        READ_IDLE: begin
          apb_pready = !counter_read || !clk_ready_sync;
          apb_pslverr = access && (!mapped || counter_read);
          apb_prdata = counter_read ? 32'h0 : register_data;
        end
        READ_DONE: begin
          apb_pready = 1'b1;
          apb_pslverr = read_error;
          apb_prdata = read_error ? 32'h0 : read_value;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
