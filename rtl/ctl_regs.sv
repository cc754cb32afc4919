// Control and status registers on the AXI4-Lite port.
// Write address and data are taken in either order and held, and the write is done in the cycle
// after both are held. A read is answered from the registers as they are at its address handshake,
// so a read accepted with a write returns the value before the write. Settings are staged and
// copied to the committed set by COMMIT, which the core loader takes at its next slot start.
module ctl_regs #(
  parameter int LANES = 4,
  parameter int GROUPS = 128
) (
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        ctl_rst_n,

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  output logic [15:0] noise_var,
  output logic [3:0]  group_size_m1,
  output logic [1:0]  modulation,
  output logic        commit_pending,
  input  logic        commit_take_toggle,
  input  logic [1:0]  active_slot,
  input  logic [7:0]  active_count,

  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [1:0]  mbist_owner,
  input  logic        mbist_pass,
  input  logic [11:0] mbist_fail,

  input  logic [15:0] err_wgt_set,
  input  logic [15:0] err_re_frame,
  input  logic [15:0] err_re_badgroup,
  input  logic [15:0] err_re_oversize,
  output logic [3:0]  err_clear
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_NOISE_VAR = 10'h004;
  localparam logic [9:0] ADDR_GROUP_SIZE = 10'h005;
  localparam logic [9:0] ADDR_MODULATION = 10'h006;
  localparam logic [9:0] ADDR_COMMIT = 10'h007;
  localparam logic [9:0] ADDR_ACTIVE = 10'h008;
  localparam logic [9:0] ADDR_MBIST_CTRL = 10'h00C;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h00D;
  localparam logic [9:0] ADDR_ERR_WGT_SET = 10'h010;
  localparam logic [9:0] ADDR_ERR_RE_FRAME = 10'h011;
  localparam logic [9:0] ADDR_ERR_RE_BADGROUP = 10'h012;
  localparam logic [9:0] ADDR_ERR_RE_OVERSIZE = 10'h013;
  localparam logic [9:0] ADDR_ERR_CLEAR = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h574C_0100;
  localparam logic [3:0] CONFIG_LANES = LANES[3:0];
  localparam logic [7:0] CONFIG_GROUPS = GROUPS[7:0];

  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        address_handshake;
  logic        data_handshake;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        awready_reg;
  logic        wready_reg;
  logic        bvalid_reg;

  logic        read_handshake;
  logic [9:0]  read_address;
  logic        rvalid_next;
  logic        arready_reg;
  logic        rvalid_reg;
  logic [31:0] read_value;

  logic [15:0] staging_noise_var;
  logic [3:0]  staging_group_size_m1;
  logic [1:0]  staging_modulation;
  logic        commit_write;
  logic        commit_recent;
  logic        take_seen;
  logic        take_changed;

  // write channels
  assign address_handshake = axil_awvalid && awready_reg;
  assign data_handshake = axil_wvalid && wready_reg;
  assign write_fire = write_address_held && write_data_held;

  assign address_held_next = !write_fire && (write_address_held || address_handshake);
  assign data_held_next = !write_fire && (write_data_held || data_handshake);
  assign bvalid_next = write_fire || (bvalid_reg && !axil_bready);

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      awready_reg <= 1'b0;
      wready_reg <= 1'b0;
      bvalid_reg <= 1'b0;
    end else begin
      write_address_held <= address_held_next;
      write_data_held <= data_held_next;
      awready_reg <= !address_held_next && !bvalid_next;
      wready_reg <= !data_held_next && !bvalid_next;
      bvalid_reg <= bvalid_next;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      if (address_handshake) begin
        write_address <= axil_awaddr[11:2];
      end
      if (data_handshake) begin
        write_data <= axil_wdata;
        write_strobe <= axil_wstrb;
      end
    end
  end

  // The reset pin holds the ready and valid outputs low from its fall, also at power-up, until the
  // synchronized reset has cleared their flops. The handshakes use the flops, so that the pin
  // reaches no flop here.
  assign axil_awready = awready_reg && ctl_rst_n;
  assign axil_wready = wready_reg && ctl_rst_n;
  assign axil_bvalid = bvalid_reg && ctl_rst_n;
  assign axil_bresp = 2'b00;

  // staging settings
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      staging_noise_var <= '0;
      staging_group_size_m1 <= '0;
      staging_modulation <= '0;
    end else if (write_fire) begin
      if (write_address == ADDR_NOISE_VAR && write_strobe[0]) begin
        staging_noise_var[7:0] <= write_data[7:0];
      end
      if (write_address == ADDR_NOISE_VAR && write_strobe[1]) begin
        staging_noise_var[15:8] <= write_data[15:8];
      end
      if (write_address == ADDR_GROUP_SIZE && write_strobe[0]) begin
        staging_group_size_m1 <= write_data[3:0];
      end
      if (write_address == ADDR_MODULATION && write_strobe[0]) begin
        staging_modulation <= write_data[1:0];
      end
    end
  end

  // committed set and pending flag
  assign commit_write = write_fire && write_address == ADDR_COMMIT && write_strobe[0] && write_data[0];
  assign take_changed = commit_take_toggle != take_seen;

  always_ff @(posedge ctl_clk) begin
    take_seen <= commit_take_toggle;
  end

  // A take seen in the ctl_clk cycle after a commit may have read the set from before it, because
  // the loader can take it on the commit's own core edge or on the next one and we cannot tell which
  // from here. Such a take leaves the commit pending, and the next slot takes the set again.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      noise_var <= '0;
      group_size_m1 <= '0;
      modulation <= '0;
      commit_pending <= 1'b0;
      commit_recent <= 1'b0;
    end else begin
      commit_recent <= commit_write;
      if (commit_write) begin
        noise_var <= staging_noise_var;
        group_size_m1 <= staging_group_size_m1;
        modulation <= staging_modulation;
        commit_pending <= 1'b1;
      end else if (take_changed && !commit_recent) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // command pulses
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      mbist_start <= 1'b0;
      err_clear <= '0;
    end else begin
      mbist_start <= write_fire && write_address == ADDR_MBIST_CTRL && write_strobe[0] && write_data[0];
      err_clear <= (write_fire && write_address == ADDR_ERR_CLEAR && write_strobe[0]) ? write_data[3:0] : 4'b0000;
    end
  end

  // read channel
  assign read_address = axil_araddr[11:2];

  always_comb begin
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = {16'h0000, CONFIG_GROUPS, 4'h0, CONFIG_LANES};
      ADDR_NOISE_VAR: read_value = {16'h0000, staging_noise_var};
      ADDR_GROUP_SIZE: read_value = {28'h0000000, staging_group_size_m1};
      ADDR_MODULATION: read_value = {30'h00000000, staging_modulation};
      ADDR_COMMIT: read_value = {31'h00000000, commit_pending};
      ADDR_ACTIVE: read_value = {16'h0000, active_count, 6'h00, active_slot};
      ADDR_MBIST_STATUS: read_value = {4'h0, mbist_fail, 11'h000, mbist_pass, mbist_owner, mbist_done, mbist_busy};
      ADDR_ERR_WGT_SET: read_value = {16'h0000, err_wgt_set};
      ADDR_ERR_RE_FRAME: read_value = {16'h0000, err_re_frame};
      ADDR_ERR_RE_BADGROUP: read_value = {16'h0000, err_re_badgroup};
      ADDR_ERR_RE_OVERSIZE: read_value = {16'h0000, err_re_oversize};
      default: read_value = 32'h00000000;
    endcase
  end

  assign read_handshake = axil_arvalid && arready_reg;
  assign rvalid_next = read_handshake || (rvalid_reg && !axil_rready);

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      arready_reg <= 1'b0;
      rvalid_reg <= 1'b0;
      axil_rdata <= '0;
    end else begin
      arready_reg <= !rvalid_next;
      rvalid_reg <= rvalid_next;
      if (read_handshake) begin
        axil_rdata <= read_value;
      end
    end
  end

  assign axil_arready = arready_reg && ctl_rst_n;
  assign axil_rvalid = rvalid_reg && ctl_rst_n;
  assign axil_rresp = 2'b00;

endmodule
