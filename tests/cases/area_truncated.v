// expect: the module does not end with endmodule
module rfe (a, y);
  input a;
  output y;
  wire n1;
  sg13g2_inv_1 _001_ (.A(a), .Y(n1));
  sg13g2_inv_1 _002_ (.A(n1), .Y(y));
