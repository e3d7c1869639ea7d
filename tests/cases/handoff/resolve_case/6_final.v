module resolve_case (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire launched;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(data_in), .RESET_B(1'b1), .Q(launched));
  sg13g2_buf_1 u_stage (.A(launched), .X(data_out));
endmodule
