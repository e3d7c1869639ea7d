// Clock and reset of the equivalence proofs, four solver steps to a cycle.

module equivalence_clock (
  input  logic rst_n,
  output logic clk
);

  reg clock_level = 1'b0;
  reg second_half = 1'b0;
  reg first = 1'b1;
  reg rst_n_before;

  always @($global_clock) begin
    second_half <= !second_half;
    if (second_half) begin
      clock_level <= !clock_level;
    end
    first <= 1'b0;
    rst_n_before <= rst_n;
  end

  assign clk = clock_level;

  // Reset is asserted in the first step. After that it may rise or fall in
  // either half of any cycle, but never in the step of a clock edge.
  always @* begin
    if (first) begin
      assume (!rst_n);
    end
    if (!first && !second_half) begin
      assume (rst_n == rst_n_before);
    end
  end

endmodule
