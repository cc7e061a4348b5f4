// expect: falls into no class
module rfe (a, y);
  input a;
  output y;
  wire n1;
  sg13g2_inv_1 _001_ (.A(a), .Y(n1));
  sg13g2_buf_1 \u_c2/hand-placed (.A(n1), .X(y));
endmodule
