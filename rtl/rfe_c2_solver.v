// Errata key-equation solver of one C2 column, reformulated inversionless Berlekamp-Massey.
module rfe_c2_solver (
  input  wire         clk,
  input  wire         load,
  input  wire         step,
  input  wire         erasure,
  input  wire [7:0]   locator,
  input  wire [47:0]  syndromes,
  output wire [103:0] result,
  output wire [3:0]   result_balance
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

  reg  [103:0] delta;
  reg  [103:0] theta;
  reg  [7:0]   gamma;
  reg  [3:0]   balance;  // r - 2L, two's complement

  wire [103:0] next_delta;
  wire [103:0] next_theta;
  wire [103:0] initial_delta;

  // INITIAL ARRAY
  // Syndromes are scaled by alpha^(-31 i) so that row r has locator alpha^(-r)
  // and the Chien registers start at row 0 without a multiplier.
  genvar index;
  generate
    for (index = 0; index < 6; index = index + 1) begin : g_initial
      localparam [63:0] SCALE = alpha_rows((255 - 31 * index) % 255);
      assign initial_delta[8*index +: 8] = times_rows(syndromes[8*index +: 8], SCALE);
    end
  endgenerate
  assign initial_delta[95:48]  = 48'd0;
  assign initial_delta[103:96] = 8'h01;

  // STEP CONTROL
  wire [7:0] discrepancy = delta[7:0];
  wire       swap = !erasure && discrepancy != 8'h00 && !balance[3];
  wire [7:0] factor = erasure ? locator : discrepancy;

  // PROCESSING ELEMENTS
  genvar element;
  generate
    for (element = 0; element < 13; element = element + 1) begin : g_element
      wire [7:0] upper;
      wire [7:0] scaled;
      wire [7:0] update;

      if (element < 12) begin : g_scale
        assign upper = delta[8*element + 8 +: 8];
        rfe_gf_mul u_scale (
          .a       (gamma),
          .b       (upper),
          .product (scaled)
        );
      end else begin : g_top
        assign upper = 8'h00;
        assign scaled = 8'h00;
      end

      rfe_gf_mul u_update (
        .a       (factor),
        .b       (theta[8*element +: 8]),
        .product (update)
      );

      assign next_delta[8*element +: 8] = scaled ^ update;
      assign next_theta[8*element +: 8] = erasure ? next_delta[8*element +: 8] : (swap ? upper : theta[8*element +: 8]);
    end
  endgenerate

  wire [7:0] next_gamma = swap ? discrepancy : gamma;
  wire [3:0] next_balance = erasure ? balance : (swap ? ~balance : balance + 4'd1);

  always @(posedge clk) begin
    if (load) begin
      delta <= initial_delta;
      theta <= initial_delta;
      gamma <= 8'h01;
      balance <= 4'd0;
    end else if (step) begin
      delta <= next_delta;
      theta <= next_theta;
      gamma <= next_gamma;
      balance <= next_balance;
    end
  end

  // the last step's result goes to the store while the next column loads
  assign result = next_delta;
  assign result_balance = next_balance;

endmodule
