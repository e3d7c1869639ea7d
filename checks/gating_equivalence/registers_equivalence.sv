// Proof that the gated register slave matches release 1.0 in every step.

module registers_equivalence (
  input logic        rst_n,
  input logic        scan_en,
  input logic        cfg_sel,
  input logic        cfg_write,
  input logic [4:0]  cfg_addr,
  input logic [15:0] cfg_wdata
);

  localparam int TAPS = 20;

  logic                 clk;
  logic [15:0]          rdata_new;
  logic [15:0]          rdata_old;
  logic [TAPS*16-1:0]   coefficients_new;
  logic [TAPS*16-1:0]   coefficients_old;
  logic [15:0]          threshold_new;
  logic [15:0]          threshold_old;

  equivalence_clock u_clock (
    .rst_n (rst_n),
    .clk   (clk)
  );

  channel_registers u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (rdata_new),
    .coefficients (coefficients_new),
    .threshold    (threshold_new)
  );

  channel_registers_1_0 u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_sel      (cfg_sel),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (rdata_old),
    .coefficients (coefficients_old),
    .threshold    (threshold_old)
  );

  // FUNCTIONAL MODE
  always @* begin
    assume (!scan_en);
    assert (rdata_new == rdata_old);
    assert (coefficients_new == coefficients_old);
    assert (threshold_new == threshold_old);
  end

endmodule
