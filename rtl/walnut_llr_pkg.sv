// Walnut-LLR sizes and unit latencies
package walnut_llr_pkg;

  // lanes, 2 or 4
  parameter int LANES = 2;
  parameter int GROUPS = 128;

  // cycles from in_last of cmac_lane to its out_valid
  localparam int CMAC_LATENCY = 7;

  // cycles from in_valid of llr_calc to its out_valid
  localparam int LLR_LATENCY = 8;

  // most cycles from start of sinr_unit to done
  localparam int SINR_LATENCY = 22;

  // cycles of one RE in the combiner
  localparam int RE_CYCLES = 32 / LANES;

  // LLR FIFO beats, and slot ends it can hold
  localparam int LLR_FIFO_DEPTH = 256;
  localparam int LLR_LAST_DEPTH = 8;
  localparam int LLR_LAST_BITS = 3;

  // most cycles from the last weight beat of a set to its SINR table entry
  localparam int SINR_DEADLINE = 18;

endpackage
