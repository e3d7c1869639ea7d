// Functional models of the kit cells that the RTL instantiates, for the bench run of pps_wrap.

module sg13g2_dlygate4sd3_1 (output wire X, input wire A);
  assign X = A;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
