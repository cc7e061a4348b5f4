// expect: no Liberty area for 1 masters: sg13g2_nand9_1
module rfe (a, y);
  input a;
  output y;
  wire n1;
  sg13g2_inv_1 _001_ (.A(a), .Y(n1));
  sg13g2_nand9_1 _002_ (.A(n1), .B(a), .Y(y));
endmodule
