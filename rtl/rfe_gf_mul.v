// GF(256) multiplier for p(x) = x^8 + x^4 + x^3 + x^2 + 1.
module rfe_gf_mul (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output wire [7:0] product
);

  wire [14:0] partial;

  genvar i;
  generate
    for (i = 0; i < 15; i = i + 1) begin : g_partial
      wire [7:0] terms;
      genvar j;
      for (j = 0; j < 8; j = j + 1) begin : g_term
        if (i - j >= 0 && i - j < 8) begin : g_in
          assign terms[j] = a[j] & b[i - j];
        end else begin : g_out
          assign terms[j] = 1'b0;
        end
      end
      assign partial[i] = ^terms;
    end
  endgenerate

  // reduction by x^8 = x^4 + x^3 + x^2 + 1
  assign product[0] = partial[0] ^ partial[8] ^ partial[12] ^ partial[13] ^ partial[14];
  assign product[1] = partial[1] ^ partial[9] ^ partial[13] ^ partial[14];
  assign product[2] = partial[2] ^ partial[8] ^ partial[10] ^ partial[12] ^ partial[13];
  assign product[3] = partial[3] ^ partial[8] ^ partial[9] ^ partial[11] ^ partial[12];
  assign product[4] = partial[4] ^ partial[8] ^ partial[9] ^ partial[10] ^ partial[14];
  assign product[5] = partial[5] ^ partial[9] ^ partial[10] ^ partial[11];
  assign product[6] = partial[6] ^ partial[10] ^ partial[11] ^ partial[12];
  assign product[7] = partial[7] ^ partial[11] ^ partial[12] ^ partial[13];

endmodule
