// Cut model of a ring macro for the equivalence proofs.

module ring_macro #(
  parameter CHECKED = 0,  // 1 in the new ring, 0 in the release 1.0 ring
  parameter BANK = 0
) (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic [31:0] macro_contents,  // free in every step
  input  logic [89:0] macro_probe      // the release 1.0 macro inputs, bank 1 high
);

  logic [44:0] inputs;

  assign inputs = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN};

  // COMPARED INPUTS
  // The release 1.0 macros define the probe, and the new ones must match it
  // in every step, as a black box's pins are compared in an equivalence check.
  always @* begin
    if (CHECKED) begin
      assert (inputs == macro_probe[45*BANK +: 45]);
    end else begin
      assume (inputs == macro_probe[45*BANK +: 45]);
    end
  end

  // SHARED READ DATA
  // Any read returns the word of that step, the same in both rings, so the
  // proof holds whatever the contents are. One macro at most reads in a cycle.
  always @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= macro_contents;
    end
  end

endmodule
