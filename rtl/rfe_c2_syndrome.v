// Column syndromes of C2 for one group, with a held copy for the solvers.
module rfe_c2_syndrome #(
  parameter LANES = 8
) (
  input  wire               sums_clk,        // ticks on every accumulated row
  input  wire               held_clk,        // ticks on the last row of a group
  input  wire               first,
  input  wire [8*LANES-1:0] data,
  input  wire [1:0]         pair,
  output wire [47:0]        even_syndromes,
  output wire [47:0]        odd_syndromes,
  output wire [LANES-1:0]   zero
);

  // CONSTANT MULTIPLIERS
  // Row i of the matrix of alpha^power holds bit i of alpha^(power + bit).
  // The rows are taken at elaboration, so a product is a fixed XOR network.
  function [63:0] alpha_rows;
    input integer power;
    integer bit_index;
    integer n;
    reg [7:0] column;
    begin
      alpha_rows = 64'd0;
      column = 8'h01;
      for (n = 0; n < power; n = n + 1)
        column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        for (n = 0; n < 8; n = n + 1)
          alpha_rows[8*n + bit_index] = column[n];
        column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
      end
    end
  endfunction

  function [7:0] times_rows;
    input [7:0] value;
    input [63:0] rows;
    integer n;
    begin
      for (n = 0; n < 8; n = n + 1)
        times_rows[n] = ^(value & rows[8*n +: 8]);
    end
  endfunction

  wire [48*LANES-1:0] held_all;
  reg  [LANES-1:0]    held_zero;

  genvar lane;
  genvar index;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg  [47:0] sums;
      reg  [47:0] held;
      wire [47:0] next_sums;
      wire [7:0]  symbol = data[8*lane +: 8];

      // HORNER STEP
      for (index = 0; index < 6; index = index + 1) begin : g_index
        localparam [63:0] ROOT = alpha_rows(index);
        wire [7:0] previous = first ? 8'h00 : sums[8*index +: 8];
        assign next_sums[8*index +: 8] = times_rows(previous, ROOT) ^ symbol;
      end

      always @(posedge sums_clk) begin
        sums <= next_sums;
      end

      always @(posedge held_clk) begin
        held <= next_sums;
        held_zero[lane] <= next_sums == 48'd0;
      end

      assign held_all[48*lane +: 48] = held;
    end
  endgenerate

  // COLUMN PAIR FOR THE SOLVERS
  assign even_syndromes = held_all[96*pair +: 48];
  assign odd_syndromes  = held_all[96*pair + 48 +: 48];
  assign zero = held_zero;

endmodule
