module flat_case_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire middle;

  flat_case_block u_block0 (.clk(clk), .data_in(data_in), .data_out(middle));
  flat_case_block u_block1 (.clk(clk), .data_in(middle), .data_out(data_out));
endmodule
