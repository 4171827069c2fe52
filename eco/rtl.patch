diff -ruN a/rtl/top/sarod_regfile.sv b/rtl/top/sarod_regfile.sv
--- a/rtl/top/sarod_regfile.sv
+++ b/rtl/top/sarod_regfile.sv
@@ -16,6 +16,7 @@
   input  logic [3:0]            frame_error,
   input  logic [3:0]            copy_request,
   input  logic [3:0]            copy_busy,
+  input  logic [3:0]            copy_done,
   input  logic [3:0]            stats_ready,
   input  logic [3:0]            stats_ready_event,
 
@@ -58,8 +59,8 @@
   localparam logic [2:0] ADDR_GHOST2 = 3'd4;
   localparam logic [2:0] ADDR_GHOST3 = 3'd5;
 
-  logic [7:0]  irq_pending;
-  logic [7:0]  irq_enable;
+  logic [11:0] irq_pending;
+  logic [11:0] irq_enable;
   logic [3:0]  frame_active;
 
   logic        global_hit;
@@ -71,9 +72,9 @@
   logic [3:0]  copy_blocked;
   logic        write_allowed;
   logic        write;
-  logic [7:0]  irq_clear;
-  logic [7:0]  irq_pending_next;
-  logic [7:0]  irq_enable_next;
+  logic [11:0] irq_clear;
+  logic [11:0] irq_pending_next;
+  logic [11:0] irq_enable_next;
   logic [31:0] global_rdata;
   logic [31:0] channel_rdata;
 
@@ -154,19 +155,19 @@
   end
 
   // clear interrupt bits by writing 1, events win
-  assign irq_clear = write && global_hit && offset == ADDR_IRQ ? access_wdata[7:0] : 8'h00;
-  assign irq_pending_next = (irq_pending & ~irq_clear) | {frame_error, stats_ready_event};
-  assign irq_enable_next = write && global_hit && offset == ADDR_IRQ_EN ? access_wdata[7:0] : irq_enable;
+  assign irq_clear = write && global_hit && offset == ADDR_IRQ ? access_wdata[11:0] : 12'h000;
+  assign irq_pending_next = (irq_pending & ~irq_clear) | {copy_done, frame_error, stats_ready_event};
+  assign irq_enable_next = write && global_hit && offset == ADDR_IRQ_EN ? access_wdata[11:0] : irq_enable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_pending <= 8'h00;
-      irq_enable <= 8'h00;
+      irq_pending <= 12'h000;
+      irq_enable <= 12'h000;
       irq <= 1'b0;
     end else begin
       irq_pending <= irq_pending_next;
       irq_enable <= irq_enable_next;
-      irq <= (irq_pending_next & irq_enable_next) != 8'h00;
+      irq <= (irq_pending_next & irq_enable_next) != 12'h000;
     end
   end
 
@@ -177,8 +178,8 @@
       ADDR_ENABLE: global_rdata = {28'd0, enable};
       ADDR_HOLD: global_rdata = {28'd0, hold};
       ADDR_STATUS: global_rdata = {20'd0, copy_busy, frame_active, stats_ready};
-      ADDR_IRQ: global_rdata = {24'd0, irq_pending};
-      ADDR_IRQ_EN: global_rdata = {24'd0, irq_enable};
+      ADDR_IRQ: global_rdata = {20'd0, irq_pending};
+      ADDR_IRQ_EN: global_rdata = {20'd0, irq_enable};
       default: global_rdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/top/sarod_shadow.sv b/rtl/top/sarod_shadow.sv
--- a/rtl/top/sarod_shadow.sv
+++ b/rtl/top/sarod_shadow.sv
@@ -13,6 +13,7 @@
   input  logic [3:0][31:0] ghost3,
   output logic [3:0]       copy_request,
   output logic [3:0]       copy_busy,
+  output logic [3:0]       copy_done,
   output logic [3:0]       cfg_valid,
   output logic [2:0]       cfg_addr,
   output logic [31:0]      cfg_data
@@ -29,6 +30,7 @@
   logic [1:0]  next_channel;
   logic [3:0]  dequeue;
   logic [3:0]  finish;
+  logic [3:0]  copy_busy_next;
   logic [31:0] word_data;
 
   // Register the frame-start events first, because they arrive from across the
@@ -95,14 +97,19 @@
     finish[channel] = last_word;
   end
 
+  assign copy_busy_next = (copy_busy & ~finish) | copy_request;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       copy_busy <= 4'b0000;
     end else begin
-      copy_busy <= (copy_busy & ~finish) | copy_request;
+      copy_busy <= copy_busy_next;
     end
   end
 
+  // mark the cycle in which a channel's busy flag falls
+  assign copy_done = copy_busy & ~copy_busy_next;
+
   // select the pending word
   always_comb begin
     case (word)
diff -ruN a/rtl/top/sarod_top.sv b/rtl/top/sarod_top.sv
--- a/rtl/top/sarod_top.sv
+++ b/rtl/top/sarod_top.sv
@@ -114,6 +114,7 @@
   logic [3:0][31:0] ghost3;
   logic [3:0]       copy_request;
   logic [3:0]       copy_busy;
+  logic [3:0]       copy_done;
   logic [3:0]       cfg_valid;
   logic [2:0]       cfg_addr;
   logic [31:0]      cfg_data;
@@ -325,6 +326,7 @@
     .frame_error       (frame_error),
     .copy_request      (copy_request),
     .copy_busy         (copy_busy),
+    .copy_done         (copy_done),
     .stats_ready       (stats_ready),
     .stats_ready_event (stats_ready_event),
     .stats_read_valid  (stats_read_valid),
@@ -357,6 +359,7 @@
     .ghost3       (ghost3),
     .copy_request (copy_request),
     .copy_busy    (copy_busy),
+    .copy_done    (copy_done),
     .cfg_valid    (cfg_valid),
     .cfg_addr     (cfg_addr),
     .cfg_data     (cfg_data)
