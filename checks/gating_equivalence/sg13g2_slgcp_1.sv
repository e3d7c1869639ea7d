// Behavioural model of the kit's latch clock gate for the equivalence proofs.

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic latched;

  // The latch is open while CLK is low
  always_latch begin
    if (!CLK) begin
      latched = GATE || SCE;
    end
  end

  assign GCLK = CLK && latched;

endmodule
