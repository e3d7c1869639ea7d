// Proof that the gated ring read return matches release 1.0 in every step.

module ring_equivalence (
  input logic        rst_n,
  input logic        scan_en,
  input logic [31:0] word,
  input logic        word_due,
  input logic        ring_freeze,
  input logic        ring_rd_en,
  input logic [10:0] ring_rd_addr
);

  logic        clk;
  logic        ring_wr_new;
  logic        ring_wr_old;
  logic [31:0] ring_rd_data_new;
  logic [31:0] ring_rd_data_old;

  equivalence_clock u_clock (
    .rst_n (rst_n),
    .clk   (clk)
  );

  channel_ring u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word         (word),
    .word_due     (word_due),
    .ring_freeze  (ring_freeze),
    .ring_rd_en   (ring_rd_en),
    .ring_rd_addr (ring_rd_addr),
    .ring_wr      (ring_wr_new),
    .ring_rd_data (ring_rd_data_new)
  );

  channel_ring_1_0 u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .word         (word),
    .word_due     (word_due),
    .ring_freeze  (ring_freeze),
    .ring_rd_en   (ring_rd_en),
    .ring_rd_addr (ring_rd_addr),
    .ring_wr      (ring_wr_old),
    .ring_rd_data (ring_rd_data_old)
  );

  // FUNCTIONAL MODE
  always @* begin
    assume (!scan_en);
    assert (ring_wr_new == ring_wr_old);
    assert (ring_rd_data_new == ring_rd_data_old);
  end

endmodule
