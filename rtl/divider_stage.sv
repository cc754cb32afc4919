// Radix-4 restoring division step with its pipeline register
module divider_stage #(
  parameter int WIDTH = 16,
  parameter int DIVIDEND_WIDTH = 22,
  parameter int QUOTIENT_WIDTH = 22
) (
  input  logic                      clk,
  input  logic [WIDTH-1:0]          remainder_in,
  input  logic [DIVIDEND_WIDTH-1:0] dividend_in,
  input  logic [QUOTIENT_WIDTH-1:0] quotient_in,
  input  logic [WIDTH-1:0]          divisor_in,
  input  logic [WIDTH+1:0]          triple_in,
  output logic [WIDTH-1:0]          remainder_out,
  output logic [DIVIDEND_WIDTH-1:0] dividend_out,
  output logic [QUOTIENT_WIDTH-1:0] quotient_out,
  output logic [WIDTH-1:0]          divisor_out,
  output logic [WIDTH+1:0]          triple_out
);

  logic [WIDTH+1:0] shifted;
  logic [WIDTH+2:0] less_one;
  logic [WIDTH+2:0] less_two;
  logic [WIDTH+2:0] less_three;
  logic [1:0]       digit;
  logic [WIDTH-1:0] remainder_next;

  // three trial subtractions in parallel
  assign shifted = {remainder_in, dividend_in[DIVIDEND_WIDTH-1 -: 2]};
  assign less_one = {1'b0, shifted} - {3'b000, divisor_in};
  assign less_two = {1'b0, shifted} - {2'b00, divisor_in, 1'b0};
  assign less_three = {1'b0, shifted} - {1'b0, triple_in};

  // largest digit that leaves a remainder of at least zero
  assign digit = !less_three[WIDTH+2] ? 2'd3
               : !less_two[WIDTH+2] ? 2'd2
               : !less_one[WIDTH+2] ? 2'd1
               : 2'd0;

  assign remainder_next = !less_three[WIDTH+2] ? less_three[WIDTH-1:0]
                        : !less_two[WIDTH+2] ? less_two[WIDTH-1:0]
                        : !less_one[WIDTH+2] ? less_one[WIDTH-1:0]
                        : shifted[WIDTH-1:0];

  always_ff @(posedge clk) begin
    remainder_out <= remainder_next;
    dividend_out <= dividend_in << 2;
    quotient_out <= {quotient_in[QUOTIENT_WIDTH-3:0], digit};
    divisor_out <= divisor_in;
    triple_out <= triple_in;
  end

endmodule
