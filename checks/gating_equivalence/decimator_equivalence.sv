// Proof that the gated decimator output word matches release 1.0 in every step.

module decimator_equivalence (
  input logic                rst_n,
  input logic                scan_en,
  input logic [20*16-1:0]    coefficients,
  input logic signed [12:0]  active_sample,
  input logic signed [12:0]  waiting_sample,
  input logic                pair_odd
);

  logic        clk;
  logic [31:0] word_new;
  logic [31:0] word_old;
  logic        word_due_new;
  logic        word_due_old;
  logic        word_valid_new;
  logic        word_valid_old;

  equivalence_clock u_clock (
    .rst_n (rst_n),
    .clk   (clk)
  );

  channel_decimator u_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .coefficients   (coefficients),
    .active_sample  (active_sample),
    .waiting_sample (waiting_sample),
    .pair_odd       (pair_odd),
    .word           (word_new),
    .word_due       (word_due_new),
    .word_valid     (word_valid_new)
  );

  channel_decimator_1_0 u_old (
    .clk            (clk),
    .rst_n          (rst_n),
    .coefficients   (coefficients),
    .active_sample  (active_sample),
    .waiting_sample (waiting_sample),
    .pair_odd       (pair_odd),
    .word           (word_old),
    .word_due       (word_due_old),
    .word_valid     (word_valid_old)
  );

  // FUNCTIONAL MODE
  always @* begin
    assume (!scan_en);
    assert (word_new == word_old);
    assert (word_due_new == word_due_old);
    assert (word_valid_new == word_valid_old);
  end

endmodule
