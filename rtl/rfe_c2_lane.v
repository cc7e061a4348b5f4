// One column of a C2 group: solution store, Chien registers and Forney pipeline.
module rfe_c2_lane #(
  parameter RESTORE_COPY = 0
) (
  input  wire         clk,
  input  wire         store_clk,       // ticks when this column's solution is written
  input  wire         load_clk,        // ticks on load
  input  wire         sweep_clk,       // ticks on load, restore, steps and counts

  // SOLUTION STORE
  input  wire [103:0] result,
  input  wire [3:0]   result_balance,

  // SWEEP CONTROL
  input  wire         load,
  input  wire         restore,
  input  wire [1:0]   locator_step,    // rows advanced: 0 to 3
  input  wire [1:0]   evaluator_step,
  input  wire         count_enable,
  input  wire         count_third,     // row r+2 lies inside the column
  input  wire [2:0]   erasures,

  // RESULTS
  output wire         need_now,        // root with a non-zero value at the current row
  output wire         need_next,       // the same at the row after it
  output wire         failed_next,     // verdict after the last root-count step
  output wire [7:0]   correction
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

  // GF(16) product, x^4 + x + 1
  function [3:0] gf16_mul;
    input [3:0] a;
    input [3:0] b;
    integer n;
    reg [6:0] wide;
    begin
      wide = 7'd0;
      for (n = 0; n < 4; n = n + 1)
        if (b[n])
          wide = wide ^ ({3'd0, a} << n);
      for (n = 6; n >= 4; n = n - 1)
        if (wide[n])
          wide = wide ^ (7'h13 << (n - 4));
      gf16_mul = wide[3:0];
    end
  endfunction

  function [3:0] gf16_inverse;
    input [3:0] a;
    begin
      case (a)
        4'h1:    gf16_inverse = 4'h1;
        4'h2:    gf16_inverse = 4'h9;
        4'h3:    gf16_inverse = 4'hE;
        4'h4:    gf16_inverse = 4'hD;
        4'h5:    gf16_inverse = 4'hB;
        4'h6:    gf16_inverse = 4'h7;
        4'h7:    gf16_inverse = 4'h6;
        4'h8:    gf16_inverse = 4'hF;
        4'h9:    gf16_inverse = 4'h2;
        4'hA:    gf16_inverse = 4'hC;
        4'hB:    gf16_inverse = 4'h5;
        4'hC:    gf16_inverse = 4'hA;
        4'hD:    gf16_inverse = 4'h4;
        4'hE:    gf16_inverse = 4'h3;
        4'hF:    gf16_inverse = 4'h8;
        default: gf16_inverse = 4'h0;
      endcase
    end
  endfunction

  // GF(256) to GF(16)^2 with y^2 + y + 8, and back
  function [7:0] to_composite;
    input [7:0] a;
    begin
      to_composite[0] = a[0] ^ a[1] ^ a[2] ^ a[3] ^ a[4] ^ a[6] ^ a[7];
      to_composite[1] = a[2] ^ a[3] ^ a[6] ^ a[7];
      to_composite[2] = a[2] ^ a[4] ^ a[6];
      to_composite[3] = a[3] ^ a[4] ^ a[5] ^ a[6];
      to_composite[4] = a[4] ^ a[7];
      to_composite[5] = a[1] ^ a[3] ^ a[4];
      to_composite[6] = a[2] ^ a[5] ^ a[6];
      to_composite[7] = a[5];
    end
  endfunction

  function [7:0] from_composite;
    input [7:0] a;
    begin
      from_composite[0] = a[0] ^ a[2] ^ a[4] ^ a[5];
      from_composite[1] = a[1] ^ a[4] ^ a[5] ^ a[6] ^ a[7];
      from_composite[2] = a[1] ^ a[3] ^ a[4] ^ a[7];
      from_composite[3] = a[1] ^ a[2] ^ a[4];
      from_composite[4] = a[2] ^ a[6] ^ a[7];
      from_composite[5] = a[7];
      from_composite[6] = a[1] ^ a[3] ^ a[4] ^ a[6];
      from_composite[7] = a[2] ^ a[4] ^ a[6] ^ a[7];
    end
  endfunction

  // STORE
  reg [103:0] stored;
  reg [3:0]   stored_balance;

  always @(posedge store_clk) begin
    stored <= result;
    stored_balance <= result_balance;
  end

  // Row r, locator x = alpha^-r, is evaluated as x^6 lambda(1/x) and omega(1/x),
  // so every step constant lies between alpha^-6 and alpha^5. The error value
  // is then omega(1/x) over the odd part of x^6 lambda(1/x).
  wire [7:0]  stored_constant  = stored[103:96];
  wire [47:0] stored_locator   = stored[95:48];
  wire [7:0]  stored_numerator = stored[7:0];
  wire [39:0] stored_evaluator = stored[47:8];

  reg [2:0] stored_degree;
  integer degree_index;
  always @(*) begin
    stored_degree = 3'd0;
    for (degree_index = 1; degree_index < 7; degree_index = degree_index + 1)
      if (stored[48 + 8*degree_index +: 8] != 8'h00)
        stored_degree = degree_index[2:0];
  end

  // CHIEN REGISTERS
  reg [7:0]  constant_term;    // lambda_6
  reg [47:0] locator_terms;    // lambda_j alpha^(-r (6 - j)), j = 0..5
  reg [7:0]  numerator_term;   // omega_0
  reg [39:0] evaluator_terms;  // omega_i alpha^(r i), i = 1..5
  reg [2:0]  degree;
  reg [3:0]  balance;
  reg [2:0]  roots;

  wire [47:0] locator_one;
  wire [47:0] locator_two;
  wire [47:0] locator_three;
  wire [39:0] evaluator_one;
  wire [39:0] evaluator_two;

  genvar term;
  generate
    for (term = 0; term < 6; term = term + 1) begin : g_locator
      localparam [63:0] STEP = alpha_rows(249 + term);
      assign locator_one[8*term +: 8] = times_rows(locator_terms[8*term +: 8], STEP);
      assign locator_two[8*term +: 8] = times_rows(locator_one[8*term +: 8], STEP);
      assign locator_three[8*term +: 8] = times_rows(locator_two[8*term +: 8], STEP);
    end
    for (term = 0; term < 5; term = term + 1) begin : g_evaluator
      localparam [63:0] STEP = alpha_rows(term + 1);
      assign evaluator_one[8*term +: 8] = times_rows(evaluator_terms[8*term +: 8], STEP);
      assign evaluator_two[8*term +: 8] = times_rows(evaluator_one[8*term +: 8], STEP);
    end
  endgenerate

  // EVALUATION AT ROWS R, R+1 AND R+2
  wire [7:0] odd_now  = locator_terms[15:8] ^ locator_terms[31:24] ^ locator_terms[47:40];
  wire [7:0] even_now = constant_term ^ locator_terms[7:0] ^ locator_terms[23:16] ^ locator_terms[39:32];
  wire [7:0] value_next = constant_term ^ locator_one[7:0] ^ locator_one[15:8] ^ locator_one[23:16]
                        ^ locator_one[31:24] ^ locator_one[39:32] ^ locator_one[47:40];
  wire [7:0] value_after = constant_term ^ locator_two[7:0] ^ locator_two[15:8] ^ locator_two[23:16]
                         ^ locator_two[31:24] ^ locator_two[39:32] ^ locator_two[47:40];
  wire [7:0] numerator_now = numerator_term ^ evaluator_terms[7:0] ^ evaluator_terms[15:8]
                           ^ evaluator_terms[23:16] ^ evaluator_terms[31:24] ^ evaluator_terms[39:32];
  wire [7:0] numerator_next = numerator_term ^ evaluator_one[7:0] ^ evaluator_one[15:8]
                            ^ evaluator_one[23:16] ^ evaluator_one[31:24] ^ evaluator_one[39:32];

  wire root_now  = (odd_now ^ even_now) == 8'h00;
  wire root_next = value_next == 8'h00;
  wire root_after = value_after == 8'h00;

  assign need_now  = root_now && numerator_now != 8'h00;
  assign need_next = root_next && numerator_next != 8'h00;

  // ROOT COUNT AND VERDICT
  // The count runs three rows a cycle. Its last step has no third row, so the
  // verdict compares only rows r and r+1 with the roots still missing.
  wire [1:0] pair_roots = {1'b0, root_now} + {1'b0, root_next};
  wire [2:0] next_roots = roots + {1'b0, pair_roots} + {2'd0, root_after && count_third};
  wire [2:0] missing = degree - roots;
  wire [4:0] length_sum = {1'b0, degree, 1'b0} + {1'b0, balance};
  wire [4:0] length_limit = 5'd6 + {2'd0, erasures};
  wire       length_fits = !balance[3] && length_sum == length_limit;

  assign failed_next = !({1'b0, pair_roots} == missing && length_fits);

  // RESTORE SOURCE
  // Without the copy the control holds the store until the restore, so the
  // correcting sweep restarts from the stored locator.
  wire [47:0] restore_locator;

  generate
    if (RESTORE_COPY) begin : g_copy
      reg [47:0] locator_copy;

      always @(posedge load_clk) begin
        locator_copy <= stored_locator;
      end

      assign restore_locator = locator_copy;
    end else begin : g_store
      assign restore_locator = stored_locator;
    end
  endgenerate

  always @(posedge load_clk) begin
    constant_term <= stored_constant;
    numerator_term <= stored_numerator;
    degree <= stored_degree;
    balance <= stored_balance;
  end

  always @(posedge sweep_clk) begin
    if (load) begin
      locator_terms <= stored_locator;
      evaluator_terms <= stored_evaluator;
      roots <= 3'd0;
    end else begin
      if (restore) begin
        locator_terms <= restore_locator;
      end else if (locator_step == 2'd3) begin
        locator_terms <= locator_three;
      end else if (locator_step == 2'd2) begin
        locator_terms <= locator_two;
      end else if (locator_step == 2'd1) begin
        locator_terms <= locator_one;
      end
      if (evaluator_step == 2'd2) begin
        evaluator_terms <= evaluator_two;
      end else if (evaluator_step == 2'd1) begin
        evaluator_terms <= evaluator_one;
      end
      if (count_enable) begin
        roots <= next_roots;
      end
    end
  end

  // FORNEY, STAGE 1: denominator into GF(16)^2
  wire [7:0] denominator = to_composite(odd_now);
  wire [3:0] high = denominator[7:4];
  wire [3:0] low = denominator[3:0];
  wire [3:0] norm = gf16_mul(gf16_mul(high, high), 4'h8) ^ gf16_mul(high, low) ^ gf16_mul(low, low);

  reg [7:0] numerator_a;
  reg [3:0] norm_a;
  reg [3:0] high_a;
  reg [3:0] low_a;

  always @(posedge clk) begin
    numerator_a <= numerator_now;
    norm_a <= norm;
    high_a <= high;
    low_a <= low;
  end

  // FORNEY, STAGE 2: inverse
  wire [3:0] norm_inverse = gf16_inverse(norm_a);
  wire [7:0] inverse = from_composite({gf16_mul(high_a, norm_inverse), gf16_mul(high_a ^ low_a, norm_inverse)});

  reg [7:0] numerator_b;
  reg [7:0] inverse_b;

  always @(posedge clk) begin
    numerator_b <= numerator_a;
    inverse_b <= inverse;
  end

  // FORNEY, STAGE 3: error value, registered by the merge unit
  rfe_gf_mul u_value (
    .a       (numerator_b),
    .b       (inverse_b),
    .product (correction)
  );

endmodule
