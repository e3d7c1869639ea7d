// Four-state reset bench: no control output of the top is unknown once its resets have been applied.

`timescale 1ns/1ps

module reset_x_tb;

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
  localparam logic [11:0] CHAN_CTRL = 12'h010;
  localparam logic [11:0] TRIG_CTRL = 12'h014;
  localparam logic [11:0] POST_TRIG = 12'h018;
  localparam logic [11:0] SW_TRIG   = 12'h01C;
  localparam real         RESET_NS  = 60.0;  // minimum reset length of the specification

  // CLOCKS
  // Offsets keep edges of the asynchronous clocks apart.
  always #5.0 smp_clk = ~smp_clk;

  initial begin
    #1.3;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #2.7;
    forever #6.25 rd_clk = ~rd_clk;
  end

  initial begin
    #0.9;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // ADC AND PPS
  logic [31:0] lfsr = 32'h1;

  always @(posedge smp_clk) begin
    #2.0;
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    adc0_data = lfsr[23:0];
    adc1_data = {lfsr[11:0], lfsr[31:20]};
    adc2_data = ~lfsr[23:0];
    adc3_data = lfsr[27:4];
  end

  initial begin
    #3001.7;
    forever begin
      pps = 1'b1;
      #1000.0 pps = 1'b0;
      #19000.0;
    end
  end

  // CHECKING
  // Every control output is sampled at both edges of its own clock from the
  // end of the first reset on, and rd_data whenever rd_valid is high.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic judge(string name, logic [63:0] value, int width);
    logic [63:0] mask;
    mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
    samples++;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= 20)
        $display("RESET_X unknown %s = %h at %0.1f ns", name, value & mask, $realtime);
    end
  endtask

  always @(smp_clk) begin
    if (checking) begin
      judge("trig_out", 64'(trig_out), 1);
      judge("scan_out", 64'(scan_out), 12);
    end
  end

  // Each partition's outputs, and the packer's pointer and chunk inputs.
  // The Huffman category encoder turns an unknown difference into a known
  // category, so an unknown ring word would not show at rd_data alone.
  task automatic judge_partition(string name, logic [31:0] ring_rd_data, logic [15:0] cfg_rdata,
                                 logic trig_hit, logic trig_blank, logic ring_wr);
    judge({name, ".ring_rd_data"}, 64'(ring_rd_data), 32);
    judge({name, ".cfg_rdata"}, 64'(cfg_rdata), 16);
    judge({name, ".trig_hit"}, 64'(trig_hit), 1);
    judge({name, ".trig_blank"}, 64'(trig_blank), 1);
    judge({name, ".ring_wr"}, 64'(ring_wr), 1);
  endtask

  always @(smp_clk) begin
    if (checking) begin
      judge_partition("u_chan0", dut.u_chan0.ring_rd_data, dut.u_chan0.cfg_rdata,
                      dut.u_chan0.trig_hit, dut.u_chan0.trig_blank, dut.u_chan0.ring_wr);
      judge_partition("u_chan1", dut.u_chan1.ring_rd_data, dut.u_chan1.cfg_rdata,
                      dut.u_chan1.trig_hit, dut.u_chan1.trig_blank, dut.u_chan1.ring_wr);
      judge_partition("u_chan2", dut.u_chan2.ring_rd_data, dut.u_chan2.cfg_rdata,
                      dut.u_chan2.trig_hit, dut.u_chan2.trig_blank, dut.u_chan2.ring_wr);
      judge_partition("u_chan3", dut.u_chan3.ring_rd_data, dut.u_chan3.cfg_rdata,
                      dut.u_chan3.trig_hit, dut.u_chan3.trig_blank, dut.u_chan3.ring_wr);
      judge("packer.pointer", 64'(dut.u_event_coder.u_packer.pointer), 7);
      judge("packer.chunk_valid", 64'(dut.u_event_coder.u_packer.chunk_valid), 1);
      if (dut.u_event_coder.u_packer.chunk_valid !== 1'b0) begin
        judge("packer.chunk_length", 64'(dut.u_event_coder.u_packer.chunk_length), 7);
        judge("packer.chunk", dut.u_event_coder.u_packer.chunk, 64);
      end
    end
  end

  always @(hclk) begin
    if (checking) begin
      judge("hreadyout", 64'(hreadyout), 1);
      judge("hresp", 64'(hresp), 1);
    end
  end

  always @(rd_clk) begin
    if (checking) begin
      judge("rd_valid", 64'(rd_valid), 1);
      judge("rd_last", 64'(rd_last), 1);
      if (rd_valid !== 1'b0)
        judge("rd_data", rd_data, 64);
    end
  end

  // WORDS
  int words = 0;
  int lasts = 0;

  always @(posedge rd_clk) begin
    if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
      words++;
      if (rd_last === 1'b1)
        lasts++;
    end
  end

  // AHB-LITE MASTER
  // One write at a time: address phase, then the data phase until hreadyout.
  int okay = 0;
  int refused = 0;

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #1.0;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    #1.0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    if (hresp === 1'b1)
      refused++;
    else
      okay++;
  endtask

  // Writes SW_TRIG back to back for a while, so one lands as early as the
  // bridge allows after a reset.
  task automatic hammer(int count);
    repeat (count) ahb_write(SW_TRIG, 32'h1);
  endtask

  task automatic configure(int post);
    ahb_write(POST_TRIG, post);
    ahb_write(TRIG_CTRL, 32'h0001_0101);
    ahb_write(CHAN_CTRL, 32'hF);
  endtask

  task automatic smp_cycles(int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // Each reset is asserted between clock edges for exactly its minimum length.
  task automatic pulse_smp();
    #3.3 smp_rst_n = 1'b0;
    #(RESET_NS) smp_rst_n = 1'b1;
  endtask

  task automatic pulse_rd();
    #4.1 rd_rst_n = 1'b0;
    #(RESET_NS) rd_rst_n = 1'b1;
  endtask

  // AHB-Lite releases hresetn at an hclk edge.
  task automatic pulse_h();
    #2.9 hresetn = 1'b0;
    #(RESET_NS);
    @(posedge hclk);
    #0.5 hresetn = 1'b1;
  endtask

  // SEQUENCE
  int phase = 0;

  initial begin
    // Power-up: every register starts unknown.
    fork
      #(RESET_NS) smp_rst_n = 1'b1;
      #(RESET_NS) rd_rst_n = 1'b1;
      begin
        #(RESET_NS);
        @(posedge hclk);
        #0.5 hresetn = 1'b1;
      end
    join
    checking = 1'b1;

    // Triggers from the first hclk cycle after reset on. With no post-trigger
    // count the sequencer must wait for full rings, whose words are still
    // unknown, so only the trigger after 2,048 ring writes starts an event.
    phase = 1;
    hammer(40);
    configure(0);
    hammer(40);
    smp_cycles(4200);
    hammer(5);
    smp_cycles(3000);

    // rd_rst_n alone while the rings are read, with triggers across its release
    phase = 2;
    fork
      pulse_rd();
      hammer(20);
    join
    smp_cycles(300);

    // smp_rst_n alone, which also clears the configuration
    phase = 3;
    fork
      pulse_smp();
      hammer(20);
    join
    configure(2047);
    hammer(20);
    smp_cycles(300);

    // hresetn alone during a bridge write
    phase = 4;
    fork
      hammer(10);
      begin
        smp_cycles(7);
        pulse_h();
      end
    join
    hammer(10);
    smp_cycles(300);

    // All three together, triggers from the first cycle on, and the event
    // that the first armed one starts, run to its end
    phase = 5;
    fork
      pulse_smp();
      pulse_rd();
      pulse_h();
    join
    hammer(20);
    configure(2047);
    hammer(20);
    smp_cycles(14000);

    $display("RESET_X samples %0d unknown %0d words %0d lasts %0d ahb_okay %0d ahb_error %0d",
             samples, unknown, words, lasts, okay, refused);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("RESET_X timeout in phase %0d", phase);
    $finish;
  end

endmodule
