// Bridge accesses cut by smp_rst_n that reaches the acknowledge flop before the request and hclk_ready synchronizers.

`timescale 1ns/1ps

module bridge_reset_skew_tb;

  // PORTS
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic [23:0] adc0_data = '0;
  logic [23:0] adc1_data = '0;
  logic [23:0] adc2_data = '0;
  logic [23:0] adc3_data = '0;
  logic        trig_out;
  logic        pps = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        rd_clk = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic [63:0] rd_data;
  logic        rd_valid;
  logic        rd_last;
  logic        rd_ready = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  weever_ddc dut (
    .smp_clk   (smp_clk),
    .smp_rst_n (smp_rst_n),
    .adc0_data (adc0_data),
    .adc1_data (adc1_data),
    .adc2_data (adc2_data),
    .adc3_data (adc3_data),
    .trig_out  (trig_out),
    .pps       (pps),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_data   (rd_data),
    .rd_valid  (rd_valid),
    .rd_last   (rd_last),
    .rd_ready  (rd_ready),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // REGISTERS
  localparam logic [11:0] BRIDGE_STATUS = 12'h004;
  localparam logic [11:0] CHAN_CTRL     = 12'h010;
  localparam logic [11:0] TRIG_CTRL     = 12'h014;
  localparam logic [11:0] POST_TRIG     = 12'h018;
  localparam logic [11:0] SW_TRIG       = 12'h01C;
  localparam logic [11:0] EVENT_COUNT   = 12'h024;
  localparam logic [11:0] THRESH0       = 12'h47C;

  localparam real RESET_NS = 60.0;  // minimum reset length of the specification
  localparam real SKEW_NS  = 0.3;   // late arrival at the two synchronizers
  localparam real HCLK_NS  = 20.0;
  localparam int  FIRST_EDGE = -1;  // sweep, in smp_clk edges from the acknowledge
  localparam int  LAST_EDGE  = 9;

  // CLOCKS
  // smp_clk rises at 5 + 10k ns. hclk starts 2.5 ns after an smp_clk edge
  // and can be moved to 7.5 ns after one by stretching a low phase.
  real hclk_shift = 0.0;

  always #5.0 smp_clk = ~smp_clk;

  initial begin
    #7.5;
    forever begin
      hclk = 1'b1;
      #(HCLK_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_NS / 2.0);
      if (hclk_shift > 0.0) begin
        #(hclk_shift);
        hclk_shift = 0.0;
      end
    end
  end

  initial begin
    #2.7;
    forever #6.25 rd_clk = ~rd_clk;
  end

  // LATE RESET AT THE SYNCHRONIZERS
  // Icarus merges a port with the net that it connects, so a force on the
  // rst_n of u_request_sync or u_hclk_ready_smp would move smp_reset_n at
  // every flop. Their stage flops are therefore held instead: for SKEW_NS
  // after smp_reset_n falls they go on shifting as flops out of reset, then
  // they clear.
  logic [1:0] request_held;
  logic [1:0] ready_held;
  bit         skew_active = 1'b0;

  always @(negedge dut.smp_reset_n) begin
    request_held = dut.u_register_bank.u_request_sync.stage;
    ready_held = dut.u_hclk_ready_smp.stage;
    force dut.u_register_bank.u_request_sync.stage = request_held;
    force dut.u_hclk_ready_smp.stage = ready_held;
    skew_active = 1'b1;
    #(SKEW_NS);
    release dut.u_register_bank.u_request_sync.stage;
    release dut.u_hclk_ready_smp.stage;
    dut.u_register_bank.u_request_sync.stage = 2'b00;
    dut.u_hclk_ready_smp.stage = 2'b00;
    skew_active = 1'b0;
  end

  always @(posedge smp_clk) begin
    if (skew_active) begin
      request_held <= {request_held[0], dut.bridge_request};
      ready_held <= {ready_held[0], hresetn};
    end
  end

  // An smp_clk edge inside the skew at which start is high is the fault's
  // window, where release 1.1 loads its answer.
  int window_hits = 0;

  always @(posedge smp_clk) begin
    if (skew_active && dut.u_register_bank.start === 1'b1)
      window_hits++;
  end

  real acknowledge_time = 0.0;

  always @(posedge dut.bridge_acknowledge)
    acknowledge_time = $realtime;

  // AHB-LITE ERROR RULE
  // An ERROR takes two cycles: hreadyout low with hresp high, then both high.
  int error_responses = 0;
  int error_faults = 0;
  bit monitor = 1'b0;
  logic previous_ready = 1'b1;
  logic previous_resp = 1'b0;

  always @(posedge hclk) begin
    if (monitor) begin
      if (hreadyout === 1'b1 && hresp === 1'b1) begin
        error_responses++;
        if (!(previous_ready === 1'b0 && previous_resp === 1'b1)) begin
          error_faults++;
          $display("SKEW AHB ERROR with hreadyout high in its first cycle at %0.1f ns", $realtime);
        end
      end else if (previous_ready === 1'b0 && previous_resp === 1'b1) begin
        error_faults++;
        $display("SKEW AHB first ERROR cycle not followed by the second at %0.1f ns", $realtime);
      end
    end
    previous_ready = hreadyout;
    previous_resp = hresp;
  end

  // AHB-LITE MASTER
  // One transfer at a time, driven 1 ns after the hclk edge. The outcome is
  // taken at the edge at which hreadyout is high.
  typedef enum {OKAY, ERROR, ERROR_ONE_CYCLE, ERROR_BROKEN, NO_RESPONSE} outcome_t;

  real end_time;

  // A write's response carries no data.
  function automatic string outcome_text(outcome_t outcome, logic [31:0] data);
    if (outcome == OKAY && $isunknown(data))
      return "OKAY";
    case (outcome)
      OKAY:            return $sformatf("OKAY with %08h", data);
      ERROR:           return "ERROR";
      ERROR_ONE_CYCLE: return "ERROR in one cycle";
      ERROR_BROKEN:    return "ERROR without its second cycle";
      default:         return "no response in 400 wait states";
    endcase
  endfunction

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output outcome_t outcome, output logic [31:0] rdata);
    bit error_first = 1'b0;

    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;

    outcome = NO_RESPONSE;
    rdata = 'x;
    for (int waits = 0; waits < 400; waits++) begin
      @(posedge hclk);
      if (error_first) begin
        outcome = (hreadyout === 1'b1 && hresp === 1'b1) ? ERROR : ERROR_BROKEN;
        break;
      end
      if (hreadyout === 1'b1) begin
        outcome = (hresp === 1'b1) ? ERROR_ONE_CYCLE : OKAY;
        if (!write)
          rdata = hrdata;
        break;
      end
      if (hresp === 1'b1)
        error_first = 1'b1;
    end
    end_time = $realtime;
  endtask

  task automatic setup_fail(string message);
    $display("SKEW SETUP FAIL %s at %0.1f ns", message, $realtime);
    $finish;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data);
    outcome_t outcome;
    logic [31:0] rdata;
    transfer(1'b1, address, data, outcome, rdata);
    if (outcome != OKAY)
      setup_fail($sformatf("write of %03h: %s", address, outcome_text(outcome, rdata)));
  endtask

  task automatic wait_bridge();
    outcome_t outcome;
    logic [31:0] rdata;
    for (int tries = 0; tries < 50; tries++) begin
      transfer(1'b0, BRIDGE_STATUS, '0, outcome, rdata);
      if (outcome == OKAY && rdata[0] === 1'b1)
        return;
    end
    setup_fail("BRIDGE_STATUS bit 0 never set");
  endtask

  // ACCESS UNDER TEST
  // A read of EVENT_COUNT after one software-triggered event, or a write of
  // channel 0's THRESH that CHAN_EN refuses. Each first runs once without a
  // reset, which checks the setup and counts the smp_clk edges from the
  // request to the acknowledge.
  logic [31:0] expected;
  int          acknowledge_edges;

  task automatic prepare(bit write);
    outcome_t outcome;
    logic [31:0] rdata;

    wait_bridge();
    if (write) begin
      write_ok(CHAN_CTRL, 32'h1);
    end else begin
      write_ok(POST_TRIG, 32'd2047);
      write_ok(TRIG_CTRL, 32'h0001_0000);
      repeat (20) @(posedge smp_clk);
      write_ok(SW_TRIG, 32'h1);
      transfer(1'b0, EVENT_COUNT, '0, outcome, rdata);
      if (outcome != OKAY || rdata !== 32'd1)
        setup_fail($sformatf("EVENT_COUNT after a software trigger: %s, expected OKAY with 00000001",
                             outcome_text(outcome, rdata)));
      expected = rdata;
    end
  endtask

  task automatic calibrate(bit write);
    outcome_t outcome;
    logic [31:0] rdata;
    int edges = 0;

    prepare(write);
    fork
      transfer(write, write ? THRESH0 : EVENT_COUNT, 32'h0000_0100, outcome, rdata);
      begin
        @(posedge dut.bridge_request);
        do begin
          @(posedge smp_clk);
          edges++;
          #1.0;
        end while (dut.bridge_acknowledge !== 1'b1 && edges < 20);
      end
    join
    if (write && outcome != ERROR)
      setup_fail($sformatf("THRESH write with CHAN_EN set: %s, expected ERROR", outcome_text(outcome, rdata)));
    if (!write && (outcome != OKAY || rdata !== expected))
      setup_fail($sformatf("EVENT_COUNT: %s, expected OKAY with %08h", outcome_text(outcome, rdata), expected));
    if (edges >= 20)
      setup_fail("no acknowledge");
    if (edges + FIRST_EDGE < 2)
      setup_fail($sformatf("acknowledge at smp_clk edge %0d after the request, too early for the sweep", edges));
    acknowledge_edges = edges;
  endtask

  // SWEEP
  // smp_rst_n is asserted `lead` ns ahead of smp_clk edge `edge_number`,
  // counted from the acknowledge edge (0), for 60 ns. At 0.1 ns before
  // edge 2 the acknowledge is already in the hclk synchronizer, and
  // release 1.1 reloads the answer that hclk takes.
  int    points[2];
  int    okays[2];
  int    errors[2];
  int    wrong[2];
  int    hits[2];
  string first_wrong[2];
  int    acknowledged_points[2];
  int    acknowledged_wrong[2];
  string acknowledged_text[2];

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic sweep_point(bit write, int edge_number, real lead, real phase);
    outcome_t outcome;
    logic [31:0] rdata;
    real   reset_time;
    int    hits_before;
    bit    acknowledged;
    string where;
    string problem;

    prepare(write);
    hits_before = window_hits;
    acknowledge_time = 0.0;
    fork
      transfer(write, write ? THRESH0 : EVENT_COUNT, 32'h0000_0100, outcome, rdata);
      begin
        @(posedge dut.bridge_request);
        repeat (acknowledge_edges + edge_number - 1) @(posedge smp_clk);
        #(10.0 - lead);
        reset_time = $realtime;
        smp_rst_n = 1'b0;
        #(RESET_NS);
        smp_rst_n = 1'b1;
      end
    join

    where = $sformatf("smp_rst_n %0.1f ns before smp_clk edge %0d from the acknowledge, hclk %0.1f ns after smp_clk",
                      lead, edge_number, phase);
    problem = "";
    if (write) begin
      if (outcome != ERROR)
        problem = $sformatf("%s, expected ERROR", outcome_text(outcome, rdata));
    end else if (outcome == OKAY && rdata !== expected) begin
      problem = $sformatf("%s, expected OKAY with %08h or ERROR", outcome_text(outcome, rdata), expected);
    end else if (outcome == OKAY && reset_time < end_time - 3.0 * HCLK_NS - 5.0) begin
      problem = $sformatf("OKAY %0.1f ns after smp_rst_n, more than three hclk cycles", end_time - reset_time);
    end else if (outcome != OKAY && outcome != ERROR) begin
      problem = $sformatf("%s, expected OKAY with %08h or ERROR", outcome_text(outcome, rdata), expected);
    end

    // With the acknowledge already in the hclk synchronizer, a read must
    // end OKAY with the value before the reset.
    acknowledged = (edge_number == 2) && (lead == 0.1);
    if (acknowledged && !write && problem == "" && outcome != OKAY)
      problem = $sformatf("%s, expected OKAY with %08h", outcome_text(outcome, rdata), expected);

    points[write]++;
    hits[write] += window_hits - hits_before;
    if (outcome == OKAY)
      okays[write]++;
    if (outcome == ERROR)
      errors[write]++;
    if (problem != "") begin
      wrong[write]++;
      if (first_wrong[write] == "")
        first_wrong[write] = {where, ": ", problem};
    end
    if (acknowledged) begin
      acknowledged_points[write]++;
      if (problem != "") begin
        acknowledged_wrong[write]++;
        if (acknowledged_text[write] == "")
          acknowledged_text[write] = {outcome_text(outcome, rdata), " at ", where};
      end
    end

    if (problem != "")
      problem = {" WRONG ", problem};
    $display("SKEW POINT %s edge %0d lead %0.1f phase %0.1f reset %0.1f acknowledge %0.1f end %0.1f window %0d %s%s",
             access_name(write), edge_number, lead, phase, reset_time, acknowledge_time, end_time,
             window_hits - hits_before, outcome_text(outcome, rdata), problem);
  endtask

  task automatic report_case(string name, bit write);
    if (wrong[write] > 0)
      $display("SKEW %s FAIL %0d of %0d accesses wrong, first: %s", name, wrong[write], points[write],
               first_wrong[write]);
    else if (hits[write] == 0)
      $display("SKEW %s FAIL start never high at an smp_clk edge inside the skew in %0d accesses", name,
               points[write]);
    else
      $display("SKEW %s PASS %0d accesses, %0d OKAY, %0d ERROR, start high at %0d smp_clk edges inside the skew",
               name, points[write], okays[write], errors[write], hits[write]);
  endtask

  task automatic report_acknowledged(string name, bit write);
    string answer;
    if (write)
      answer = "ERROR";
    else
      answer = $sformatf("OKAY with %08h", expected);
    if (acknowledged_points[write] == 0)
      $display("SKEW %s FAIL the point 0.1 ns before edge 2 was not run", name);
    else if (acknowledged_wrong[write] > 0)
      $display("SKEW %s FAIL %s, expected %s", name, acknowledged_text[write], answer);
    else
      $display("SKEW %s PASS %s at both hclk phases", name, answer);
  endtask

  // SEQUENCE
  initial begin
    fork
      #(RESET_NS) smp_rst_n = 1'b1;
      #(RESET_NS) rd_rst_n = 1'b1;
      begin
        #(RESET_NS);
        @(posedge hclk);
        #0.5 hresetn = 1'b1;
      end
    join
    monitor = 1'b1;

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        @(posedge hclk);
        hclk_shift = 5.0;
      end
      for (int write = 0; write < 2; write++) begin
        calibrate(write);
        $display("SKEW CALIBRATION %s phase %0.1f: acknowledge at smp_clk edge %0d after the request",
                 access_name(write), 2.5 + 5.0 * phase, acknowledge_edges);
        for (int edge_number = FIRST_EDGE; edge_number <= LAST_EDGE; edge_number++) begin
          sweep_point(write, edge_number, 0.1, 2.5 + 5.0 * phase);
          sweep_point(write, edge_number, 0.2, 2.5 + 5.0 * phase);
          sweep_point(write, edge_number, 5.0, 2.5 + 5.0 * phase);
        end
      end
    end

    report_acknowledged("acknowledged_read", 1'b0);
    report_acknowledged("acknowledged_write", 1'b1);
    report_case("read_sweep", 1'b0);
    report_case("write_sweep", 1'b1);
    if (error_faults > 0)
      $display("SKEW ahb_error FAIL %0d of %0d ERROR responses broke the two-cycle rule", error_faults,
               error_responses);
    else
      $display("SKEW ahb_error PASS %0d ERROR responses, each with hreadyout low in its first cycle",
               error_responses);
    $display("SKEW DONE");
    $finish;
  end

  initial begin
    #3_000_000;
    $display("SKEW TIMEOUT");
    $finish;
  end

endmodule
