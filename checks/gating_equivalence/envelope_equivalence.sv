// Proof that the gated envelope matches release 1.0 wherever envelope_valid is high.

module envelope_equivalence (
  input logic        rst_n,
  input logic        scan_en,
  input logic [31:0] word,
  input logic        word_valid
);

  logic        clk;
  logic [15:0] envelope_new;
  logic [15:0] envelope_old;
  logic        envelope_valid_new;
  logic        envelope_valid_old;

  equivalence_clock u_clock (
    .rst_n (rst_n),
    .clk   (clk)
  );

  channel_envelope u_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word           (word),
    .word_valid     (word_valid),
    .envelope       (envelope_new),
    .envelope_valid (envelope_valid_new)
  );

  channel_envelope_1_0 u_old (
    .clk            (clk),
    .rst_n          (rst_n),
    .word           (word),
    .word_valid     (word_valid),
    .envelope       (envelope_old),
    .envelope_valid (envelope_valid_old)
  );

  // FUNCTIONAL MODE
  // The envelope holds between words now, and the trigger reads it only
  // with envelope_valid.
  always @* begin
    assume (!scan_en);
    assert (envelope_valid_new == envelope_valid_old);
    if (envelope_valid_old) begin
      assert (envelope_new == envelope_old);
    end
  end

endmodule
