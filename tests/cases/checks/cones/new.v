module cones_case(clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire clk;
  wire rst_n;
  wire a;
  wire b;
  wire y;
  wire first;
  wire second;
  wire _0_;
  wire _1_;
  sg13g2_nand2_1 _2_ (
    .A(a),
    .B(b),
    .Y(_0_)
  );
  sg13g2_nand2_1 _3_ (
    .B(a),
    .A(first),
    .Y(_1_)
  );
  sg13g2_dfrbpq_1 \first$_DFF_PN0_  (
    .CLK(clk),
    .D(_0_),
    .Q(first),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \second$_DFF_PN0_  (
    .CLK(clk),
    .D(_1_),
    .Q(second),
    .RESET_B(rst_n)
  );
  sg13g2_buf_1 _4_ (
    .A(second),
    .X(y)
  );
endmodule
