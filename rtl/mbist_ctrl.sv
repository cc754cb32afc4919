// March C- engine for all twelve macros in parallel, first over an all-zeros background and then
// over all ones. Every macro sees the same sequence of operations on addresses 0 to 255, and the
// two SINR tables take part only while the address is below 128. A read is checked in the cycle
// after the macro samples it, and each macro has its own sticky fail bit for the run.
module mbist_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             start_axil,
  input  logic             start_tap,

  output logic             start_accepted,
  output logic             busy,
  output logic             done,
  output logic [1:0]       owner,
  output logic             pass,
  output logic [11:0]      fail,

  output logic             bist_en,
  output logic             bist_ce,
  output logic             bist_we,
  output logic             bist_ren,
  output logic             bist_wen,
  output logic [7:0]       bist_addr,
  output logic             bist_wdata_bit,

  input  logic [7:0][127:0] weight_rdata,
  input  logic [1:0][63:0]  table_rdata,
  input  logic [1:0][63:0]  fifo_rdata
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_AXIL = 2'd1;
  localparam logic [1:0] OWNER_TAP = 2'd2;

  // March C- elements
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  logic        axil_seen;
  logic        axil_request;

  logic        sweeping;
  logic [1:0]  drain;
  logic        background;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;

  logic        descending;
  logic        two_ops;
  logic        op_read;
  logic        op_write;
  logic        op_value;
  logic        last_op;
  logic        last_address;
  logic        next_descending;

  logic        read_issued;
  logic        check;
  logic        check_table;
  logic        check_expect;
  logic [11:0] mismatch;

  // A start from ctl_clk lasts two core cycles. Only its first cycle counts, so that a start
  // written while busy cannot begin a run in its second cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      axil_seen <= 1'b0;
    end else begin
      axil_seen <= start_axil;
    end
  end

  assign axil_request = start_axil && !axil_seen;
  assign start_accepted = !busy && (axil_request || start_tap);

  // operation decode
  assign descending = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0;
  assign two_ops = element != ELEMENT_W0 && element != ELEMENT_R0;
  assign op_read = element != ELEMENT_W0 && !second_op;
  assign op_write = element == ELEMENT_W0 || second_op;
  assign op_value = (element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R1_W0) ^ second_op;
  assign last_op = !two_ops || second_op;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign next_descending = element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R0_W1;

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      owner <= OWNER_NONE;
      pass <= 1'b0;
      sweeping <= 1'b0;
      drain <= '0;
      background <= 1'b0;
      element <= ELEMENT_W0;
      address <= '0;
      second_op <= 1'b0;
    end else if (!busy) begin
      if (start_accepted) begin
        busy <= 1'b1;
        owner <= axil_request ? OWNER_AXIL : OWNER_TAP;
        pass <= 1'b0;
        sweeping <= 1'b1;
        background <= 1'b0;
        element <= ELEMENT_W0;
        address <= '0;
        second_op <= 1'b0;
      end
    end else if (sweeping) begin
      second_op <= !last_op;
      if (last_op && !last_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
      if (last_op && last_address && element != ELEMENT_R0) begin
        element <= element + 3'd1;
        address <= next_descending ? 8'd255 : 8'd0;
      end
      if (last_op && last_address && element == ELEMENT_R0) begin
        element <= ELEMENT_W0;
        address <= 8'd0;
        background <= 1'b1;
        sweeping <= !background;
        drain <= 2'd3;
      end
    end else if (drain != 2'd1) begin
      // last read still in flight
      drain <= drain - 2'd1;
    end else begin
      busy <= 1'b0;
      done <= 1'b1;
      owner <= OWNER_NONE;
      pass <= fail == 12'h000;
    end
  end

  assign bist_en = busy;

  // macro operations
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_ren <= 1'b0;
      bist_wen <= 1'b0;
      bist_addr <= '0;
      bist_wdata_bit <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      bist_ce <= sweeping;
      bist_we <= sweeping && op_write;
      bist_ren <= sweeping && op_read && !address[7];
      bist_wen <= sweeping && op_write && !address[7];
      bist_addr <= address;
      bist_wdata_bit <= background ^ op_value;
      read_issued <= sweeping && op_read;
    end
  end

  // Read check. The data bit of a read is the value it expects, and the backgrounds are solid, so a
  // word passes when all its bits equal that bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
      check_table <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      check <= read_issued;
      check_table <= bist_ren;
      check_expect <= bist_wdata_bit;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_weight_compare
    assign mismatch[i] = check && (check_expect ? !(&weight_rdata[i]) : |weight_rdata[i]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_table_compare
    assign mismatch[8 + i] = check_table && (check_expect ? !(&table_rdata[i]) : |table_rdata[i]);
  end

  for (genvar i = 0; i < 2; i++) begin : g_fifo_compare
    assign mismatch[10 + i] = check && (check_expect ? !(&fifo_rdata[i]) : |fifo_rdata[i]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail <= '0;
    end else if (start_accepted) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
