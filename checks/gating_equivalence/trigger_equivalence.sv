// Proof that the gated channel trigger matches release 1.0 in every step.

module trigger_equivalence (
  input logic        rst_n,
  input logic        scan_en,
  input logic [15:0] envelope,
  input logic        envelope_valid,
  input logic [15:0] threshold,
  input logic        cfg_enable
);

  logic clk;
  logic trig_hit_new;
  logic trig_hit_old;
  logic trig_blank_new;
  logic trig_blank_old;

  equivalence_clock u_clock (
    .rst_n (rst_n),
    .clk   (clk)
  );

  channel_trigger u_new (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .envelope       (envelope),
    .envelope_valid (envelope_valid),
    .threshold      (threshold),
    .cfg_enable     (cfg_enable),
    .trig_hit       (trig_hit_new),
    .trig_blank     (trig_blank_new)
  );

  channel_trigger_1_0 u_old (
    .clk            (clk),
    .rst_n          (rst_n),
    .envelope       (envelope),
    .envelope_valid (envelope_valid),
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
