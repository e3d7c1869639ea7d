module flat_case_block (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire launched;
  wire stage1;
  wire stage2;
  wire stage3;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(data_in), .RESET_B(1'b1), .Q(launched));
  sg13g2_buf_1 u_stage1 (.A(launched), .X(stage1));
  sg13g2_buf_1 u_stage2 (.A(stage1), .X(stage2));
  sg13g2_buf_1 u_stage3 (.A(stage2), .X(stage3));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(stage3), .RESET_B(1'b1), .Q(data_out));
endmodule
