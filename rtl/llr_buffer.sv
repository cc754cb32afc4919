// LLR FIFO of 256 beats over two 256 x 64 macros (low and high half), one access a cycle with
// the write first. The tlast flags are kept as the addresses of the closing beats in a short
// queue, which the sequencer never overfills because it holds a credit for every entry.
module llr_buffer
  import walnut_llr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_last,

  input  logic         egress_pop,
  output logic         read_valid,
  output logic [127:0] read_data,
  output logic         read_last,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata_bit,
  output logic [1:0][63:0] bist_rdata
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] count;
  logic [1:0] egress_credit;
  logic       read;
  logic       pop_last;

  logic       macro_ce;
  logic       macro_we;
  logic [7:0] macro_address;

  // closing beat addresses
  logic [LLR_LAST_DEPTH-1:0][7:0] last_address;
  logic [LLR_LAST_BITS-1:0]           last_head;
  logic [LLR_LAST_BITS-1:0]           last_tail;
  logic [LLR_LAST_BITS:0]             last_count;

  // The egress holds two beats, and a read is only issued against a free place there.
  assign read = !write_valid && count != 9'd0 && egress_credit != 2'd0;
  assign pop_last = read && last_count != '0 && last_address[last_head] == read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      egress_credit <= 2'd2;
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      count <= count + {8'd0, write_valid} - {8'd0, read};
      egress_credit <= egress_credit - {1'b0, read} + {1'b0, egress_pop};
      read_valid <= read;
      read_last <= pop_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_head <= '0;
      last_tail <= '0;
      last_count <= '0;
    end else begin
      if (write_valid && write_last) begin
        last_tail <= last_tail + 1'b1;
      end
      if (pop_last) begin
        last_head <= last_head + 1'b1;
      end
      last_count <= last_count + {{LLR_LAST_BITS{1'b0}}, write_valid && write_last} - {{LLR_LAST_BITS{1'b0}}, pop_last};
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_last) begin
      last_address[last_tail] <= write_pointer;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(write_valid && count == 9'(LLR_FIFO_DEPTH)));
  assert property (@(posedge clk) disable iff (rst) !(write_valid && write_last && last_count == (LLR_LAST_BITS+1)'(LLR_LAST_DEPTH)));

  // macros
  assign macro_ce = write_valid || read;
  assign macro_we = write_valid;
  assign macro_address = write_valid ? write_pointer : read_pointer;

  sram_256x64 u_sram_low (
    .clk        (clk),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_address),
    .wdata      (write_data[63:0]),
    .rdata      (read_data[63:0]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata_bit}})
  );

  sram_256x64 u_sram_high (
    .clk        (clk),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_address),
    .wdata      (write_data[127:64]),
    .rdata      (read_data[127:64]),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata_bit}})
  );

  assign bist_rdata[0] = read_data[63:0];
  assign bist_rdata[1] = read_data[127:64];

endmodule
