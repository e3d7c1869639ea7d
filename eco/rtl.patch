diff -ru a/rtl/top/ahb_slave.sv b/rtl/top/ahb_slave.sv
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -23,7 +23,7 @@
   input  logic [31:0] bridge_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5744_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5744_4302;
 
   typedef enum logic [2:0] {
     IDLE,
diff -ru a/rtl/top/register_bank.sv b/rtl/top/register_bank.sv
--- a/rtl/top/register_bank.sv
+++ b/rtl/top/register_bank.sv
@@ -29,6 +29,8 @@
   input  logic [31:0]      drop_count,
   input  logic [31:0]      seconds,
   input  logic [31:0]      cycles,
+  input  logic [31:0]      pps_period,
+  input  logic             period_valid,
   output logic [3:0]       cfg_sel,
   output logic             cfg_write,
   output logic [4:0]       cfg_addr,
@@ -45,6 +47,7 @@
   localparam logic [9:0] DROP_COUNT_WORD  = 10'h00A;
   localparam logic [9:0] SECONDS_WORD     = 10'h00B;
   localparam logic [9:0] CYCLES_WORD      = 10'h00C;
+  localparam logic [9:0] PPS_PERIOD_WORD  = 10'h00D;
 
   logic        request;
   logic        start;
@@ -61,7 +64,9 @@
   logic [16:0] huff_write;
   logic [16:0] huff_clk;
   logic [31:0] read_value;
-  logic [1:0]  partition_wait;      // cycles until cfg_rdata returns
+  logic [1:0]  partition_wait;      // 01, 10, 11 until cfg_rdata returns
+  logic        request_open;        // request not yet started
+  logic        answer_load;
   logic        partition_coefficient;
 
   sync_bit u_request_sync (
@@ -74,6 +79,14 @@
   // BRIDGE DECODE
   assign start = request & !bridge_acknowledge & (partition_wait == 2'd0) & hclk_ready;
 
+  // An asynchronous smp_rst_n can clear bridge_acknowledge before the
+  // request and hclk_ready synchronizers, and so raise start while hclk
+  // takes the answer. The answer and the acknowledge therefore load only
+  // from terms that a reset can lower and never raise: request_open
+  // resets low, and partition_wait counts 01, 10, 11, a code that clearing
+  // bits never reaches.
+  assign answer_load = request & request_open & (partition_wait == 2'd0) & hclk_ready;
+
   assign huff_access       = (bridge_address[9:6] == 4'b0001) && (bridge_address[5:0] <= 6'd16);
   assign huff_index        = bridge_address[4:0];
   assign huff_length_legal = (bridge_wdata[20:16] != 5'd0) && (bridge_wdata[20:16] <= 5'd16);
@@ -172,11 +185,12 @@
       CHAN_CTRL_WORD:   read_value = {28'd0, chan_enable};
       TRIG_CTRL_WORD:   read_value = {15'd0, capture_enable, 5'd0, min_count, window};
       POST_TRIG_WORD:   read_value = {21'd0, post_trig};
-      STATUS_WORD:      read_value = {29'd0, frozen, busy, armed};
+      STATUS_WORD:      read_value = {28'd0, period_valid, frozen, busy, armed};
       EVENT_COUNT_WORD: read_value = event_count;
       DROP_COUNT_WORD:  read_value = drop_count;
       SECONDS_WORD:     read_value = seconds;
       CYCLES_WORD:      read_value = cycles;
+      PPS_PERIOD_WORD:  read_value = pps_period;
       default:          ;
     endcase
   end
@@ -191,6 +205,7 @@
       partition_wait        <= 2'd0;
       partition_coefficient <= 1'b0;
       bridge_acknowledge    <= 1'b0;
+      request_open          <= 1'b0;
     end else begin
       cfg_sel <= 4'd0;
       if (start && partition_access && !partition_refused) begin
@@ -202,16 +217,22 @@
       end
 
       if (start && partition_access && !bridge_write) begin
-        partition_wait <= 2'd3;
+        partition_wait <= 2'b01;
       end else if (partition_wait != 2'd0) begin
-        partition_wait <= partition_wait - 2'd1;
+        partition_wait <= partition_wait + 2'd1;
+      end
+
+      if (!request) begin
+        request_open <= 1'b1;
+      end else if (start) begin
+        request_open <= 1'b0;
       end
 
       if (!hclk_ready) begin
         bridge_acknowledge <= 1'b0;
       end else if (start && !(partition_access && !bridge_write)) begin
         bridge_acknowledge <= 1'b1;
-      end else if (partition_wait == 2'd1) begin
+      end else if (partition_wait == 2'b11) begin
         bridge_acknowledge <= 1'b1;
       end else if (!request) begin
         bridge_acknowledge <= 1'b0;
@@ -222,10 +243,10 @@
   // RESPONSE HOLDING REGISTERS
   // No reset, because the hclk side reads them only after the acknowledge.
   always_ff @(posedge smp_clk) begin
-    if (start) begin
+    if (answer_load) begin
       bridge_rdata <= bridge_write ? 32'd0 : read_value;
       bridge_error <= refused;
-    end else if (partition_wait == 2'd1) begin
+    end else if (partition_wait == 2'b11) begin
       bridge_rdata <= {partition_coefficient ? {16{cfg_rdata[15]}} : 16'd0, cfg_rdata};
     end
   end
diff -ru a/rtl/top/time_stamp.sv b/rtl/top/time_stamp.sv
--- a/rtl/top/time_stamp.sv
+++ b/rtl/top/time_stamp.sv
@@ -7,12 +7,15 @@
   input  logic        seconds_load,
   input  logic [31:0] seconds_data,
   output logic [31:0] seconds,
-  output logic [31:0] cycles
+  output logic [31:0] cycles,
+  output logic [31:0] pps_period,
+  output logic        period_valid
 );
 
   logic pps_sync;
   logic pps_previous;
   logic pps_edge;
+  logic edge_seen;
 
   // A pulse already high at reset release is not an edge
   sync_bit #(
@@ -53,4 +56,22 @@
     end
   end
 
+  // PPS PERIOD (release 1.2)
+  // A counted edge is one that clears CYCLES. The first after reset opens
+  // the first whole second and loads nothing; each later one loads the
+  // cycles since the one before, modulo 2^32.
+  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
+    if (!smp_rst_n) begin
+      edge_seen    <= 1'b0;
+      period_valid <= 1'b0;
+      pps_period   <= 32'd0;
+    end else if (pps_edge && !seconds_load) begin
+      edge_seen <= 1'b1;
+      if (edge_seen) begin
+        period_valid <= 1'b1;
+        pps_period   <= cycles + 32'd1;
+      end
+    end
+  end
+
 endmodule
diff -ru a/rtl/weever_ddc.sv b/rtl/weever_ddc.sv
--- a/rtl/weever_ddc.sv
+++ b/rtl/weever_ddc.sv
@@ -66,6 +66,8 @@
   logic [16:0][4:0]  huff_length;
   logic [31:0]       seconds;
   logic [31:0]       cycles;
+  logic [31:0]       pps_period;
+  logic              period_valid;
   logic [3:0]        coincidence_mask;
   logic              armed;
   logic              busy;
@@ -237,6 +239,8 @@
     .drop_count         (drop_count),
     .seconds            (seconds),
     .cycles             (cycles),
+    .pps_period         (pps_period),
+    .period_valid       (period_valid),
     .cfg_sel            (cfg_sel),
     .cfg_write          (cfg_write),
     .cfg_addr           (cfg_addr),
@@ -384,7 +388,9 @@
     .seconds_load (seconds_load),
     .seconds_data (seconds_data),
     .seconds      (seconds),
-    .cycles       (cycles)
+    .cycles       (cycles),
+    .pps_period   (pps_period),
+    .period_valid (period_valid)
   );
 
   // EVENT PATH
