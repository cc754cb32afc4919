// Walnut-LLR slice top level
module walnut_llr
  import walnut_llr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_phase,
  input  logic         ctl_rst_n,

  input  logic [63:0]  smp_tdata,
  input  logic         smp_tvalid,
  output logic         smp_tready,
  input  logic         smp_tlast,
  input  logic [3:0]   smp_tuser,

  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tvalid,
  output logic         wgt_tready,
  input  logic         wgt_tlast,

  output logic [127:0] llr_tdata,
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic         llr_tlast,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic ctl_phase_q;
  logic ctl_clk;
  logic core_rst;
  logic ctl_rst;
  logic rst;

  // control
  logic [15:0]      commit_noise_var;
  logic [3:0]       commit_group_size_m1;
  logic [1:0]       commit_modulation;
  logic             commit_pending;
  logic             commit_take_toggle;
  logic [1:0]       active_slot;
  logic [7:0]       active_count;
  logic             mbist_start_axil;
  logic             mbist_start_tap;
  logic             mbist_start_accepted;
  logic             mbist_busy;
  logic             mbist_done;
  logic [1:0]       mbist_owner;
  logic             mbist_pass;
  logic [11:0]      mbist_fail;
  logic [3:0]       error_pulse;
  logic [3:0]       error_clear;
  logic [3:0][15:0] error_count;

  // MBIST port
  logic                  bist_en;
  logic                  bist_ce;
  logic                  bist_we;
  logic                  bist_ren;
  logic                  bist_wen;
  logic [7:0]            bist_addr;
  logic                  bist_wdata_bit;
  logic [7:0][127:0]     bist_weight_rdata;
  logic [1:0][63:0]      bist_table_rdata;
  logic [1:0][63:0]      bist_fifo_rdata;

  // loader
  logic                  loader_locked;
  logic [1:0]            loader_first_slot;
  logic [3:0]            lost_slots;
  logic [3:0]            lost_clear;
  logic [1:0]            buffer_open;
  logic [1:0][1:0]       buffer_slot;
  logic [1:0][3:0]       buffer_group_size_m1;
  logic [1:0][1:0]       buffer_modulation;
  logic                  lookup_buffer;
  logic [6:0]            lookup_group;
  logic                  lookup_known;
  logic                  lookup_valid;
  logic                  release_valid;
  logic                  release_buffer;

  // weight macros
  logic [3:0]            read_layer;
  logic                  read_buffer;
  logic [7:0]            read_address;
  logic [3:0][1:0]       wmem_ce;
  logic [3:0][1:0]       wmem_we;
  logic [3:0][1:0][7:0]  wmem_address;
  logic [3:0][127:0]     wmem_wdata;
  logic [3:0][1:0][127:0] wmem_rdata;

  // SINR unit and table
  logic                  sinr_start;
  logic [63:0]           sinr_dterms;
  logic [6:0]            sinr_group;
  logic                  sinr_buffer;
  logic [15:0]           sinr_noise_var;
  logic [1:0]            sinr_modulation;
  logic                  sinr_done;
  logic [6:0]            sinr_done_group;
  logic                  sinr_done_buffer;
  logic                  table_we;
  logic                  table_write_buffer;
  logic [6:0]            table_write_address;
  logic [63:0]           table_wdata;
  logic [63:0]           table_wmask;
  logic [1:0]            table_read;
  logic [6:0]            table_read_address;
  logic [1:0][63:0]      table_rdata;

  // ingress to combiner
  logic                  re_ready;
  logic                  re_entry;
  logic                  re_buffer;
  logic [6:0]            re_group;
  logic                  re_zero;
  logic                  re_slot_end;
  logic                  re_take;
  logic [1:0]            entry_release;
  logic [1:0][255:0]     entry_data;

  // lanes
  logic                    word_load;
  logic [LANES-1:0][127:0] lane_word;
  logic                    lane_valid;
  logic                    lane_first;
  logic                    lane_last;
  logic [1:0]              lane_beam;
  logic [15:0]             lane_sample_i;
  logic [15:0]             lane_sample_q;
  logic [LANES-1:0]        lane_out_valid;
  logic [LANES-1:0][15:0]  lane_y_i;
  logic [LANES-1:0][15:0]  lane_y_q;

  // LLR path
  logic                  issue_valid;
  logic                  issue_zero;
  logic                  issue_buffer;
  logic [6:0]            issue_group;
  logic                  issue_slot_end;
  logic                  fifo_write;
  logic [127:0]          fifo_wdata;
  logic                  fifo_wlast;
  logic                  fifo_read_valid;
  logic [127:0]          fifo_read_data;
  logic                  fifo_read_last;
  logic                  egress_pop;

  // control clock
  always_ff @(posedge clk) begin
    ctl_phase_q <= ctl_phase;
  end

  clk_gate u_ctl_clk_gate (
    .clk         (clk),
    .enable      (ctl_phase_q),
    .test_enable (scan_en),
    .gclk        (ctl_clk)
  );

  rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  rst_sync u_ctl_rst_sync (
    .clk       (ctl_clk),
    .rst_n     (ctl_rst_n),
    .test_mode (test_mode),
    .rst       (ctl_rst)
  );

  // MBIST holds the datapath in reset from the cycle its start is accepted to the end of the run,
  // so that the stream ports are already held when busy rises.
  assign rst = core_rst || mbist_start_accepted || bist_en;

  // control and status
  ctl_regs #(
    .LANES  (LANES),
    .GROUPS (GROUPS)
  ) u_ctl_regs (
    .ctl_clk            (ctl_clk),
    .ctl_rst            (ctl_rst),
    .ctl_rst_n          (ctl_rst_n),
    .axil_awaddr        (axil_awaddr),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_bresp         (axil_bresp),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_araddr        (axil_araddr),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .noise_var          (commit_noise_var),
    .group_size_m1      (commit_group_size_m1),
    .modulation         (commit_modulation),
    .commit_pending     (commit_pending),
    .commit_take_toggle (commit_take_toggle),
    .active_slot        (active_slot),
    .active_count       (active_count),
    .mbist_start        (mbist_start_axil),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_owner        (mbist_owner),
    .mbist_pass         (mbist_pass),
    .mbist_fail         (mbist_fail),
    .err_wgt_set        (error_count[0]),
    .err_re_frame       (error_count[1]),
    .err_re_badgroup    (error_count[2]),
    .err_re_oversize    (error_count[3]),
    .err_clear          (error_clear)
  );

  event_counters u_event_counters (
    .clk   (clk),
    .rst   (core_rst),
    .pulse (error_pulse),
    .clear (error_clear),
    .count (error_count)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk            (clk),
    .rst            (core_rst),
    .start_axil     (mbist_start_axil),
    .start_tap      (mbist_start_tap),
    .start_accepted (mbist_start_accepted),
    .busy           (mbist_busy),
    .done           (mbist_done),
    .owner          (mbist_owner),
    .pass           (mbist_pass),
    .fail           (mbist_fail),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_ren       (bist_ren),
    .bist_wen       (bist_wen),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .weight_rdata   (bist_weight_rdata),
    .table_rdata    (bist_table_rdata),
    .fifo_rdata     (bist_fifo_rdata)
  );

  jtag_tap u_jtag_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .clk          (clk),
    .rst          (core_rst),
    .mbist_start  (mbist_start_tap),
    .mbist_busy   (mbist_busy),
    .mbist_done   (mbist_done),
    .mbist_owner  (mbist_owner),
    .mbist_pass   (mbist_pass),
    .mbist_fail   (mbist_fail)
  );

  // sample ingress
  smp_ingress u_smp_ingress (
    .clk                  (clk),
    .rst                  (rst),
    .core_rst             (core_rst),
    .ctl_rst              (ctl_rst),
    .scan_en              (scan_en),
    .smp_tdata            (smp_tdata),
    .smp_tvalid           (smp_tvalid),
    .smp_tready           (smp_tready),
    .smp_tlast            (smp_tlast),
    .smp_tuser            (smp_tuser),
    .loader_locked        (loader_locked),
    .loader_first_slot    (loader_first_slot),
    .lost_slots           (lost_slots),
    .lost_clear           (lost_clear),
    .buffer_open          (buffer_open),
    .buffer_slot          (buffer_slot),
    .buffer_group_size_m1 (buffer_group_size_m1),
    .lookup_buffer        (lookup_buffer),
    .lookup_group         (lookup_group),
    .lookup_known         (lookup_known),
    .lookup_valid         (lookup_valid),
    .re_ready             (re_ready),
    .re_entry             (re_entry),
    .re_buffer            (re_buffer),
    .re_group             (re_group),
    .re_zero              (re_zero),
    .re_slot_end          (re_slot_end),
    .re_take              (re_take),
    .entry_release        (entry_release),
    .entry_data           (entry_data),
    .event_frame          (error_pulse[1]),
    .event_badgroup       (error_pulse[2]),
    .event_oversize       (error_pulse[3])
  );

  // weight loader
  wgt_loader u_wgt_loader (
    .clk                  (clk),
    .rst                  (rst),
    .core_rst             (core_rst),
    .ctl_rst              (ctl_rst),
    .scan_en              (scan_en),
    .wgt_tdata            (wgt_tdata),
    .wgt_tvalid           (wgt_tvalid),
    .wgt_tready           (wgt_tready),
    .wgt_tlast            (wgt_tlast),
    .lost_slots           (lost_slots),
    .lost_clear           (lost_clear),
    .commit_noise_var     (commit_noise_var),
    .commit_group_size_m1 (commit_group_size_m1),
    .commit_modulation    (commit_modulation),
    .commit_pending       (commit_pending),
    .commit_take_toggle   (commit_take_toggle),
    .active_slot          (active_slot),
    .active_count         (active_count),
    .locked               (loader_locked),
    .first_slot           (loader_first_slot),
    .buffer_open          (buffer_open),
    .buffer_slot          (buffer_slot),
    .buffer_group_size_m1 (buffer_group_size_m1),
    .buffer_modulation    (buffer_modulation),
    .lookup_buffer        (lookup_buffer),
    .lookup_group         (lookup_group),
    .lookup_known         (lookup_known),
    .lookup_valid         (lookup_valid),
    .release_valid        (release_valid),
    .release_buffer       (release_buffer),
    .sinr_start           (sinr_start),
    .sinr_dterms          (sinr_dterms),
    .sinr_group           (sinr_group),
    .sinr_buffer          (sinr_buffer),
    .sinr_noise_var       (sinr_noise_var),
    .sinr_modulation      (sinr_modulation),
    .sinr_done            (sinr_done),
    .sinr_done_group      (sinr_done_group),
    .sinr_done_buffer     (sinr_done_buffer),
    .read_layer           (read_layer),
    .read_buffer          (read_buffer),
    .read_address         (read_address),
    .wmem_ce              (wmem_ce),
    .wmem_we              (wmem_we),
    .wmem_address         (wmem_address),
    .wmem_wdata           (wmem_wdata),
    .event_set            (error_pulse[0])
  );

  // weight macros, u_wmem[layer].u_slot[slot]
  for (genvar layer = 0; layer < 4; layer++) begin : u_wmem
    for (genvar slot = 0; slot < 2; slot++) begin : u_slot
      sram_256x128 u_sram (
        .clk        (clk),
        .ce         (wmem_ce[layer][slot]),
        .we         (wmem_we[layer][slot]),
        .addr       (wmem_address[layer][slot]),
        .wdata      (wmem_wdata[layer]),
        .rdata      (wmem_rdata[layer][slot]),
        .bist_en    (bist_en),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata ({128{bist_wdata_bit}})
      );

      assign bist_weight_rdata[2 * layer + slot] = wmem_rdata[layer][slot];
    end
  end

  // SINR unit and its table, one macro per buffer
  sinr_unit u_sinr_unit (
    .clk         (clk),
    .rst         (rst),
    .start       (sinr_start),
    .dterms      (sinr_dterms),
    .group       (sinr_group),
    .buffer      (sinr_buffer),
    .noise_var   (sinr_noise_var),
    .modulation  (sinr_modulation),
    .tbl_we      (table_we),
    .tbl_buffer  (table_write_buffer),
    .tbl_addr    (table_write_address),
    .tbl_wdata   (table_wdata),
    .tbl_wmask   (table_wmask),
    .done        (sinr_done),
    .done_group  (sinr_done_group),
    .done_buffer (sinr_done_buffer)
  );

  for (genvar b = 0; b < 2; b++) begin : u_sinr_table
    logic        write_enable;
    logic        read_enable;
    logic [63:0] rdata;

    assign write_enable = table_we && table_write_buffer == b;
    assign read_enable = table_read[b];

    sram_128x64 u_sram (
      .clk        (clk),
      .wen        (write_enable),
      .waddr      (table_write_address),
      .wdata      (table_wdata),
      .wmask      (table_wmask),
      .ren        (read_enable),
      .raddr      (table_read_address),
      .rdata      (rdata),
      .bist_en    (bist_en),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr[6:0]),
      .bist_wdata ({64{bist_wdata_bit}})
    );

    assign table_rdata[b] = rdata;
    assign bist_table_rdata[b] = rdata;
  end

  // combiner
  combiner_seq u_combiner_seq (
    .clk               (clk),
    .rst               (rst),
    .re_ready          (re_ready),
    .re_entry          (re_entry),
    .re_buffer         (re_buffer),
    .re_group          (re_group),
    .re_zero           (re_zero),
    .re_slot_end       (re_slot_end),
    .re_take           (re_take),
    .entry_release     (entry_release),
    .entry_data        (entry_data),
    .buffer_modulation (buffer_modulation),
    .read_layer        (read_layer),
    .read_buffer       (read_buffer),
    .read_address      (read_address),
    .wmem_rdata        (wmem_rdata),
    .word_load         (word_load),
    .lane_word         (lane_word),
    .lane_valid        (lane_valid),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_beam         (lane_beam),
    .lane_sample_i     (lane_sample_i),
    .lane_sample_q     (lane_sample_q),
    .issue_valid       (issue_valid),
    .issue_zero        (issue_zero),
    .issue_buffer      (issue_buffer),
    .issue_group       (issue_group),
    .issue_slot_end    (issue_slot_end),
    .fifo_pop          (fifo_read_valid),
    .fifo_pop_last     (fifo_read_last)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    cmac_lane u_cmac_lane (
      .clk       (clk),
      .rst       (rst),
      .word_load (word_load),
      .word      (lane_word[k]),
      .in_valid  (lane_valid),
      .in_first  (lane_first),
      .in_last   (lane_last),
      .beam_sel  (lane_beam),
      .smp_i     (lane_sample_i),
      .smp_q     (lane_sample_q),
      .out_valid (lane_out_valid[k]),
      .y_i       (lane_y_i[k]),
      .y_q       (lane_y_q[k])
    );
  end

  // LLR generator, FIFO and egress
  llr_gen u_llr_gen (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_zero        (issue_zero),
    .issue_buffer      (issue_buffer),
    .issue_group       (issue_group),
    .issue_slot_end    (issue_slot_end),
    .lane_out_valid    (lane_out_valid[0]),
    .lane_y_i          (lane_y_i),
    .lane_y_q          (lane_y_q),
    .buffer_modulation (buffer_modulation),
    .table_read        (table_read),
    .table_address     (table_read_address),
    .table_rdata       (table_rdata),
    .fifo_write        (fifo_write),
    .fifo_wdata        (fifo_wdata),
    .fifo_wlast        (fifo_wlast),
    .release_valid     (release_valid),
    .release_buffer    (release_buffer)
  );

  llr_buffer u_llr_buffer (
    .clk            (clk),
    .rst            (rst),
    .write_valid    (fifo_write),
    .write_data     (fifo_wdata),
    .write_last     (fifo_wlast),
    .egress_pop     (egress_pop),
    .read_valid     (fifo_read_valid),
    .read_data      (fifo_read_data),
    .read_last      (fifo_read_last),
    .bist_en        (bist_en),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .bist_rdata     (bist_fifo_rdata)
  );

  llr_egress u_llr_egress (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .read_valid (fifo_read_valid),
    .read_data  (fifo_read_data),
    .read_last  (fifo_read_last),
    .egress_pop (egress_pop),
    .llr_tdata  (llr_tdata),
    .llr_tvalid (llr_tvalid),
    .llr_tready (llr_tready),
    .llr_tlast  (llr_tlast)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
