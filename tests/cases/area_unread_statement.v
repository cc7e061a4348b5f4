// expect: cannot read the statement
module rfe (a, y);
  input a;
  output y;
  wire n1;
  always @(posedge a) n1 <= a;
  sg13g2_inv_1 _001_ (.A(n1), .Y(y));
endmodule
