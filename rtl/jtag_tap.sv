// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST control and status registers.
// The controller and its registers run on tck and are reset asynchronously by trst_n, and TDO is
// driven from a falling-edge flop. MBIST starts reach clk as a one-tck-period request through a
// synchronizer, and the MBIST status comes back through a toggle handshake that refreshes a tck copy.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        clk,
  input  logic        rst,
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [1:0]  mbist_owner,
  input  logic        mbist_pass,
  input  logic [11:0] mbist_fail
);

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A71_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        start_request;

  logic        status_request;
  logic        status_request_synced;
  logic        status_ack;
  logic        status_ack_synced;
  logic [16:0] status_clk;
  logic [16:0] status_hold;
  logic [16:0] status_tck;
  logic        start_synced;
  logic        start_seen;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      // UPDATE_IR
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end
      if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end
    end
  end

  // data registers share one shift register, shifted at the length of the selected one
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {15'h0000, status_tck};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[16:0] <= {tdi, dr_shift[16:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST_CTRL update, high for one tck period
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= state == UPDATE_DR && instruction == IR_MBIST_CTRL && dr_shift[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // start request into clk
  sync_2ff u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      start_seen <= start_synced;
      mbist_start <= start_synced && !start_seen;
    end
  end

  // Status into tck. The clk side loads status_hold and toggles status_request whenever the
  // last toggle has come back, so status_hold is steady while tck copies it.
  assign status_clk = {mbist_fail, mbist_pass, mbist_owner, mbist_done, mbist_busy};

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
      status_hold <= '0;
    end else if (status_ack_synced == status_request) begin
      status_request <= !status_request;
      status_hold <= status_clk;
    end
  end

  sync_2ff u_request_sync (
    .clk (tck),
    .d   (status_request),
    .q   (status_request_synced)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_ack <= 1'b0;
      status_tck <= '0;
    end else begin
      status_ack <= status_request_synced;
      if (status_request_synced != status_ack) begin
        status_tck <= status_hold;
      end
    end
  end

endmodule
