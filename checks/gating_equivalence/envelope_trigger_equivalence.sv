// Proof that the gated envelope and trigger together match release 1.0 at the trigger outputs.

module envelope_trigger_equivalence (
  input logic        rst_n,
  input logic        scan_en,
  input logic [31:0] word,
  input logic        word_valid,
  input logic [15:0] threshold,
  input logic        cfg_enable
);

  logic        clk;
  logic [15:0] envelope_new;
  logic [15:0] envelope_old;
  logic        envelope_valid_new;
  logic        envelope_valid_old;
  logic        trig_hit_new;
  logic        trig_hit_old;
  logic        trig_blank_new;
  logic        trig_blank_old;

  equivalence_clock u_clock (
    .rst_n (rst_n),
    .clk   (clk)
  );

  // RELEASE 1.1
  channel_envelope u_envelope_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .word           (word),
    .word_valid     (word_valid),
    .envelope       (envelope_new),
    .envelope_valid (envelope_valid_new)
  );

  channel_trigger u_trigger_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .envelope       (envelope_new),
    .envelope_valid (envelope_valid_new),
    .threshold      (threshold),
    .cfg_enable     (cfg_enable),
    .trig_hit       (trig_hit_new),
    .trig_blank     (trig_blank_new)
  );

  // RELEASE 1.0
  channel_envelope_1_0 u_envelope_old (
    .clk            (clk),
    .rst_n          (rst_n),
    .word           (word),
    .word_valid     (word_valid),
    .envelope       (envelope_old),
    .envelope_valid (envelope_valid_old)
  );

  channel_trigger_1_0 u_trigger_old (
    .clk            (clk),
    .rst_n          (rst_n),
    .envelope       (envelope_old),
    .envelope_valid (envelope_valid_old),
    .threshold      (threshold),
    .cfg_enable     (cfg_enable),
    .trig_hit       (trig_hit_old),
    .trig_blank     (trig_blank_old)
  );

  // FUNCTIONAL MODE
  always @* begin
    assume (!scan_en);
    assert (trig_hit_new == trig_hit_old);
    assert (trig_blank_new == trig_blank_old);
  end

endmodule
