diff -ruN a/tb/sarod_tb.sv b/tb/sarod_tb.sv
--- a/tb/sarod_tb.sv
+++ b/tb/sarod_tb.sv
@@ -27,6 +27,7 @@
   localparam longint RESET_GRACE = 3;
   localparam int REG_TIMEOUT = 64;
   localparam int IRQ_LAG = 3;
+  localparam int IRQ_LAG_CYCLES = 8;  // IRQ_LAG in clk cycles, with one for sampling
   localparam int MAX_REPORTS = 12;
   localparam longint WATCHDOG_CYCLES = 460000;
 
@@ -46,6 +47,25 @@
   localparam int TUSER_BEAT = 1000;
   localparam int ALONE_DELAY = 8;
 
+  // Short frames of the copy-done runs, one frame start each, and the copy timing they are judged by
+  localparam longint BURST_PERIOD = 3 * FAST_LINE + 100;
+  localparam longint BURST_STAGGER = BURST_PERIOD / CHANNELS;
+  localparam int COPY_LIMIT = 40;
+  localparam int FOUR_COPIES = 28;
+  localparam int COPY_CYCLES = 6;
+  localparam int RISE_SLACK = 3;
+  localparam int SWEEP_CLEAR = 0;
+  localparam int SWEEP_ENABLE = 1;
+  localparam int SWEEP_DISABLE = 2;
+  localparam int SWEEP_POINTS = 18;
+  localparam int SWEEP_RUNS = 3;
+  localparam int SWEEP_SIZE = SWEEP_POINTS + 2;
+  localparam int SWEEP_BACK = 22;
+  localparam real SWEEP_STEP = 0.75;
+
+  // Cycles from a short tuser at the port to the frame-start event, at most: input, enable and event registers
+  localparam int START_LAG = 4;
+
   // End early rows in word 301, so that a framing error leaves the write-behind
   // buffers off a four-word boundary and the next frame relies on their reset
   localparam int EARLY_BEAT = 1507;
@@ -59,6 +79,7 @@
   localparam logic [15:0] ADDR_IRQ_EN = 16'h0014;
   localparam logic [15:0] ADDR_LUMA = 16'h1000;
   localparam logic [15:0] ADDR_GHOSTSUM = 16'h2000;
+  localparam logic [31:0] COPY_DONE = 32'h0000_0F00;
   localparam logic [31:0] ID_VALUE = 32'h5348_4452;
   localparam logic [31:0] SET_MASK [6] = '{32'h0000_01FF, 32'h0000_07FF, 32'hFFFF_FFFF,
                                            32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
@@ -237,7 +258,26 @@
   longint reg_req_cycle;
   longint reg_ack_cycle;
   int reg_wait_max;
-  logic [7:0] irq_enable_value;
+  logic [11:0] irq_enable_value;
+  real request_time;
+
+  // Copy-done runs
+  int burst_frame [CHANNELS];
+  longint burst_last [CHANNELS];
+  real clk_reference;
+  longint cycle_reference;
+  real reg_reference;
+  real reg_period;
+  bit irq_watch;
+  int irq_rises;
+  longint irq_first_rise;
+  longint irq_last_fall;
+  logic irq_sampled;
+  int rise_latency;
+  longint sweep_tuser [SWEEP_RUNS][SWEEP_SIZE];
+  real sweep_edge [SWEEP_RUNS][SWEEP_SIZE];
+  real sweep_offset [SWEEP_RUNS][SWEEP_SIZE];
+  logic sweep_outcome [SWEEP_RUNS][SWEEP_SIZE];
 
   int errors;
 
@@ -399,6 +439,17 @@
     reg_ack_cycle = 0;
     reg_wait_max = 0;
     irq_enable_value = '0;
+    request_time = 0.0;
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      burst_frame[ch] = -1;
+      burst_last[ch] = -BURST_PERIOD;
+    end
+    irq_watch = 1'b0;
+    irq_rises = 0;
+    irq_first_rise = -1;
+    irq_last_fall = -1;
+    irq_sampled = 1'b0;
+    rise_latency = -1;
   endtask
 
   // Vector files
@@ -865,6 +916,8 @@
 
   // Register port monitor
 
+  always @(posedge reg_req) request_time = $realtime;
+
   always @(posedge reg_clk) begin
     req_sampled = reg_req;
     serial_sampled = reg_serial;
@@ -945,7 +998,7 @@
     logic [31:0] unused;
     bit acknowledged;
     reg_access(1'b1, address, data, unused, acknowledged);
-    if (address == ADDR_IRQ_EN && acknowledged) irq_enable_value = data[7:0];
+    if (address == ADDR_IRQ_EN && acknowledged) irq_enable_value = data[11:0];
   endtask
 
   task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
@@ -1143,7 +1196,7 @@
       end
       default: begin
         address = ADDR_IRQ_EN;
-        expected = {24'h0, irq_enable_value};
+        expected = {20'h0, irq_enable_value};
       end
     endcase
     fork
@@ -1178,11 +1231,11 @@
     wait_frame(f);
     wait_ready(4'hF, "workload");
     expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after the frame");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after the frame");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after the frame");
     expect_irq_line(1'b1, "ready events enabled");
     check_stats_all(f, "workload statistics");
     reg_write(ADDR_IRQ, 32'h0000_000F);
-    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after clearing");
+    expect_reg(ADDR_IRQ, 32'h0000_0F00, '1, "IRQ after clearing");
     expect_irq_line(1'b0, "ready events cleared");
 
     // figures of the run
@@ -1208,7 +1261,7 @@
 
     wait_frame(f0);
     wait_ready(4'hF, "frame 0");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 0");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 0");
     deadline = short_row_start(0, f1, 1) + 300;
     check_stats_edges(f0, deadline, "frame 0 statistics");
     reg_write(ADDR_IRQ, 32'h0000_000F);
@@ -1216,12 +1269,12 @@
     // ready bits clear with the next frame's first record
     wait_rows(f1, 1, 400);
     expect_reg(ADDR_STATUS, 32'h0000_00F0, 32'h0000_0FFF, "STATUS during frame 1");
-    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ during frame 1");
+    expect_reg(ADDR_IRQ, 32'h0000_0F00, '1, "IRQ during frame 1");
 
     wait_frame(f1);
     wait_ready(4'hF, "frame 1");
     expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after frame 1");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 1");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 1");
     check_stats_all(f1, "frame 1 statistics");
 
     // every pixel of the last block and the last row was judged
@@ -1252,7 +1305,7 @@
     // reset in mid-frame with a read outstanding, after an odd number of accesses
     wait_cycle(start + 5 * LINE + 600);
     expect_reg(ADDR_STATUS, 32'h0000_0070, 32'h0000_0F7F, "STATUS in frame 0");
-    expect_reg(ADDR_IRQ, 32'h0000_0080, '1, "IRQ after the framing error");
+    expect_reg(ADDR_IRQ, 32'h0000_0F80, '1, "IRQ after the framing error");
     expect_irq_line(1'b1, "framing error enabled");
     make_parity(1);
     note($sformatf("rst_n in frame 0 with a read of ENABLE outstanding, %0d accesses done", reg_accesses));
@@ -1307,7 +1360,7 @@
     wait_frame(f2);
     wait_ready(4'hF, "frame 2");
     expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after frame 2");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 2");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 2");
     check_stats_all(f2, "frame 2 statistics");
   endtask
 
@@ -1371,7 +1424,7 @@
     // frame 0 statistics, with its ready interrupts pending
     wait_frame(f0);
     wait_ready(4'hF, "frame 0");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 0");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 0");
     check_stats_edges(f0, short_row_start(0, f1, 1) + 300, "frame 0 statistics");
 
     // reset while idle
@@ -1388,9 +1441,9 @@
       end
     join
     reg_access(1'b0, ADDR_IRQ_EN, '0, value, acknowledged, 1'b1);
-    if (!acknowledged || (value !== 32'h0000_003F && value !== {24'h0, irq_enable_value}))
+    if (!acknowledged || (value !== 32'h0000_003F && value !== {20'h0, irq_enable_value}))
       fail($sformatf("IRQ_EN reads 0x%08x after a write cut by reg_rst_n", value));
-    irq_enable_value = value[7:0];
+    irq_enable_value = value[11:0];
     access_after_reg_reset(13, 1'b1);
 
     // reset while reg_ack is high and reg_req still up
@@ -1421,7 +1474,7 @@
     reg_write(ADDR_IRQ, 32'h0000_000F);
     wait_frame(f1);
     wait_ready(4'hF, "frame 1");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 1");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 1");
     check_stats_all(f1, "frame 1 statistics");
   endtask
 
@@ -1454,7 +1507,7 @@
     expect_reg(ADDR_HOLD, 32'h0000_000F, '1, "HOLD width");
     reg_write(ADDR_HOLD, '0);
     reg_write(ADDR_IRQ_EN, '1);
-    expect_reg(ADDR_IRQ_EN, 32'h0000_00FF, '1, "IRQ_EN width");
+    expect_reg(ADDR_IRQ_EN, 32'h0000_0FFF, '1, "IRQ_EN width");
     reg_write(ADDR_IRQ_EN, '0);
     reg_write(channel_address(2, 0), '1);
     expect_reg(channel_address(2, 0), 32'h0000_01FF, '1, "RATIO width");
@@ -1597,19 +1650,19 @@
     wait_frame(f);
     wait_ready(4'hF, "zones frame");
     expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after the frame");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after the frame");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after the frame");
     expect_irq_line(1'b0, "interrupts disabled");
     reg_write(ADDR_IRQ, 32'h0);
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after writing zeros");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after writing zeros");
     reg_write(ADDR_IRQ_EN, 32'h0000_0001);
     expect_irq_line(1'b1, "IRQ_EN bit 0");
     reg_write(ADDR_IRQ, 32'h0000_0001);
-    expect_reg(ADDR_IRQ, 32'h0000_000E, '1, "IRQ after clearing bit 0");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0E, '1, "IRQ after clearing bit 0");
     expect_irq_line(1'b0, "bit 0 cleared");
     reg_write(ADDR_IRQ_EN, 32'h0000_0004);
     expect_irq_line(1'b1, "IRQ_EN bit 2");
     reg_write(ADDR_IRQ, 32'h0000_000E);
-    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after clearing all");
+    expect_reg(ADDR_IRQ, 32'h0000_0F00, '1, "IRQ after clearing all");
     expect_irq_line(1'b0, "all cleared");
     expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after clearing IRQ");
     note("ready bits and interrupt bits checked");
@@ -1665,41 +1718,41 @@
 
     // framing errors of frame 0
     wait_cycle(frame_start[0][f1] + LINE + 200);
-    expect_reg(ADDR_IRQ, 32'h0000_00F0, '1, "IRQ after frame 0");
+    expect_reg(ADDR_IRQ, 32'h0000_0FF0, '1, "IRQ after frame 0");
     expect_irq_line(1'b1, "framing errors enabled");
     expect_reg(ADDR_STATUS, 32'h0, 32'h0000_0F0F, "STATUS ready bits after frame 0");
     reg_write(ADDR_IRQ, 32'h0000_00F0);
-    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after clearing");
+    expect_reg(ADDR_IRQ, 32'h0000_0F00, '1, "IRQ after clearing");
     expect_irq_line(1'b0, "framing errors cleared");
 
     // frame 1 merges after re-arming
     wait_frame(f1);
     wait_ready(4'hF, "frame 1");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 1");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 1");
     check_stats_edges(f1, short_row_start(0, f2, 1) + 300, "frame 1 statistics");
     reg_write(ADDR_IRQ, 32'h0000_000F);
 
     // framing errors of frame 2, after records on channels 1 to 3
     wait_cycle(frame_start[0][f3] + LINE + 200);
-    expect_reg(ADDR_IRQ, 32'h0000_00F0, '1, "IRQ after frame 2");
+    expect_reg(ADDR_IRQ, 32'h0000_0FF0, '1, "IRQ after frame 2");
     expect_reg(ADDR_STATUS, 32'h0000_0001, 32'h0000_0F0F, "STATUS ready bits after frame 2");
     reg_write(ADDR_IRQ, 32'h0000_00F0);
 
     wait_frame(f3);
     wait_ready(4'hF, "frame 3");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 3");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 3");
     check_stats_edges(f3, short_row_start(0, f4, 1) + 300, "frame 3 statistics");
     reg_write(ADDR_IRQ, 32'h0000_000F);
 
     // framing errors of frame 4, all after its first records
     wait_cycle(frame_start[0][f5] + LINE + 200);
-    expect_reg(ADDR_IRQ, 32'h0000_00F0, '1, "IRQ after frame 4");
+    expect_reg(ADDR_IRQ, 32'h0000_0FF0, '1, "IRQ after frame 4");
     expect_reg(ADDR_STATUS, 32'h0, 32'h0000_0F0F, "STATUS ready bits after frame 4");
     reg_write(ADDR_IRQ, 32'h0000_00F0);
 
     wait_frame(f5);
     wait_ready(4'hF, "frame 5");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 5");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 5");
     check_stats_all(f5, "frame 5 statistics");
   endtask
 
@@ -1725,7 +1778,7 @@
     wait_frame(f0);
     wait_ready(4'hF, "frame 0");
     expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after frame 0");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 0");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 0");
     reg_write(ADDR_IRQ, 32'h0000_000F);
 
     // disarm channel 2 before its short frame, then enable all before the short tuser
@@ -1745,12 +1798,12 @@
     wait_frame(f1);
     wait_ready(4'h8, "frame 1");
     expect_reg(ADDR_STATUS, 32'h0000_000F, '1, "STATUS after frame 1");
-    expect_reg(ADDR_IRQ, 32'h0000_0008, '1, "IRQ after frame 1");
+    expect_reg(ADDR_IRQ, 32'h0000_0F08, '1, "IRQ after frame 1");
     reg_write(ADDR_IRQ, 32'h0000_0008);
 
     wait_frame(f2);
     wait_ready(4'hF, "frame 2");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 2");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 2");
     check_stats_all(f2, "frame 2 statistics");
   endtask
 
@@ -1893,7 +1946,7 @@
     wait_ready(4'hF, "frame 0");
     check_stats_edges(f0, 0, "frame 0 statistics before test mode");
     reg_write(ADDR_IRQ, 32'h0000_000F);
-    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ cleared before test mode");
+    expect_reg(ADDR_IRQ, 32'h0000_0F00, '1, "IRQ cleared before test mode");
 
     // The SRAMs are deselected, so frame 1's merged beats are not judged
     check_on = 1'b0;
@@ -1917,12 +1970,12 @@
     // the last records set the ready bits and interrupts
     wait_cycle(frame_end(f1));
     wait_ready(4'hF, "frame 1 in test mode");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 1 in test mode");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 1 in test mode");
     expect_irq_line(1'b1, "ready events in test mode");
 
     // pulse both resets inside the interval
     pulse_reg_reset(1'b0);
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ kept over reg_rst_n in test mode");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ kept over reg_rst_n in test mode");
     pulse_core_reset(cycle + 24);
     expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after rst_n in test mode");
     expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after rst_n in test mode");
@@ -1941,10 +1994,633 @@
     note("frame 2 sent with test_mode at 0");
     wait_frame(f2);
     wait_ready(4'hF, "frame 2");
-    expect_reg(ADDR_IRQ, 32'h0000_000F, '1, "IRQ after frame 2");
+    expect_reg(ADDR_IRQ, 32'h0000_0F0F, '1, "IRQ after frame 2");
     check_stats_edges(f2, 0, "frame 2 statistics");
   endtask
 
+  // Copy-done interrupt
+
+  // Long rows 0 to 2 and a short row 0 that ends early: one frame start, then a framing error that
+  // disarms the channel, so the channel can take its next frame start three line periods later
+  function automatic void add_burst(input int channel, input longint tuser);
+    if (tuser - 2 * FAST_LINE <= cycle || tuser < burst_last[channel] + BURST_PERIOD - 100)
+      abort_run($sformatf("channel %0d: short frame at cycle %0d cannot be scheduled", channel, tuser));
+    if (burst_frame[channel] < 0)
+      burst_frame[channel] = add_long_rows(channel, tuser - 2 * FAST_LINE, FAST_LINE, set_of(channel, 0), 0);
+    burst_last[channel] = tuser;
+    for (int r = 0; r < 3; r++)
+      add_row(channel, LONG, tuser + longint'(r - 2) * FAST_LINE, burst_frame[channel], r, DEFECT_NONE);
+    add_row(channel, SHORT, tuser, burst_frame[channel], 0, DEFECT_EARLY_TLAST);
+  endfunction
+
+  function automatic void add_burst_all(input longint tuser);
+    for (int ch = 0; ch < CHANNELS; ch++) add_burst(ch, tuser);
+  endfunction
+
+  // Measure the clock phases, so that a request can be placed against a sensor beat
+  task automatic measure_clocks();
+    @(negedge clk);
+    clk_reference = $realtime;
+    cycle_reference = cycle;
+    @(negedge reg_clk);
+    reg_reference = $realtime;
+    @(negedge reg_clk);
+    reg_period = $realtime - reg_reference;
+  endtask
+
+  // Time at which the beat of a cycle is driven
+  function automatic real beat_time(input longint target);
+    return clk_reference + real'(target - cycle_reference) * period_ns;
+  endfunction
+
+  // Pick a short tuser cycle from earliest on and a falling reg_clk edge that comes offset_ns after its beat.
+  // The two clocks realign every 100 clk cycles, so one of those cycles lies within 0.1 ns of any offset.
+  function automatic longint pick_tuser(input longint earliest, input real offset_ns, output real edge_time);
+    real best;
+    real slot;
+    real error;
+    longint chosen;
+    best = reg_period;
+    chosen = earliest;
+    edge_time = 0.0;
+    for (longint t = earliest; t < earliest + 100; t++) begin
+      slot = $floor((beat_time(t) + offset_ns - reg_reference) / reg_period + 0.5);
+      error = reg_reference + slot * reg_period - beat_time(t) - offset_ns;
+      if (error < 0.0) error = -error;
+      if (error < best) begin
+        best = error;
+        chosen = t;
+        edge_time = reg_reference + slot * reg_period;
+      end
+    end
+    return chosen;
+  endfunction
+
+  // Return on the falling reg_clk edge before edge_time, so that reg_access raises reg_req on edge_time
+  task automatic wait_for_edge(input real edge_time, input string what);
+    while ($realtime < edge_time - reg_period - 0.05) @(negedge reg_clk);
+    if ($realtime >= edge_time) fail($sformatf("bench timing: %s: request time %0.1f ns already passed", what, edge_time));
+  endtask
+
+  // reg_irq edges, sampled every clk cycle
+  always @(negedge clk) begin
+    if (irq_watch) begin
+      if (reg_irq === 1'b1 && irq_sampled !== 1'b1) begin
+        irq_rises++;
+        if (irq_first_rise < 0) irq_first_rise = cycle;
+      end
+      if (reg_irq !== 1'b1 && irq_sampled === 1'b1) irq_last_fall = cycle;
+    end
+    irq_sampled = reg_irq;
+  end
+
+  function automatic void watch_irq();
+    irq_watch = 1'b1;
+    irq_rises = 0;
+    irq_first_rise = -1;
+    irq_last_fall = -1;
+  endfunction
+
+  // Write a register and judge reg_irq IRQ_LAG reg_clk cycles after the acknowledge
+  task automatic write_expect_irq(input logic [15:0] address, input logic [31:0] data, input logic level,
+                                  input string what);
+    fork
+      reg_write(address, data);
+      begin
+        wait (reg_ack === 1'b1);
+        repeat (IRQ_LAG) @(negedge reg_clk);
+        if (reg_irq !== level)
+          fail($sformatf("%s: reg_irq is %b %0d reg_clk cycles after the acknowledge, expected %b",
+                         what, reg_irq, IRQ_LAG, level));
+      end
+    join
+  endtask
+
+  // Last cycle by which reg_irq must follow a copy that ends COPY_LIMIT cycles after its frame start
+  function automatic longint copy_deadline(input longint tuser);
+    return tuser + COPY_LIMIT + START_LAG + IRQ_LAG_CYCLES;
+  endfunction
+
+  // Each channel alone: its copy sets its own bit, which a write of 0 keeps and a write of 1 clears
+  task automatic copy_done_each_channel();
+    longint tuser [CHANNELS];
+    int latency [CHANNELS];
+    logic [31:0] own;
+    logic [31:0] errors_before;
+    int low;
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      tuser[ch] = cycle + 2 * FAST_LINE + 300 + longint'(ch) * BURST_STAGGER;
+      add_burst(ch, tuser[ch]);
+    end
+    reg_write(ADDR_IRQ_EN, 32'h0000_0700);
+    note("one short frame on each channel in turn, IRQ_EN 0x700");
+
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      own = 32'h0000_0100 << ch;
+      errors_before = ((32'h1 << ch) - 1) << 4;
+      wait_cycle(tuser[ch] - 200);
+      expect_reg(ADDR_IRQ, errors_before, '1, $sformatf("channel %0d: IRQ before its frame start", ch));
+      if (reg_irq !== 1'b0) fail($sformatf("channel %0d: reg_irq high before its frame start", ch));
+      watch_irq();
+
+      // reg_irq follows the copy end when enabled
+      wait_cycle(copy_deadline(tuser[ch]));
+      irq_watch = 1'b0;
+      latency[ch] = int'(irq_first_rise - tuser[ch]);
+      if (ch < 3 && (irq_rises != 1 || irq_first_rise <= tuser[ch]))
+        fail($sformatf("channel %0d: reg_irq rose %0d times after its frame start, first in cycle %0d, expected once within %0d cycles of the short tuser in cycle %0d",
+                       ch, irq_rises, irq_first_rise, copy_deadline(tuser[ch]) - tuser[ch], tuser[ch]));
+      if (ch == 3 && irq_rises != 0) fail("channel 3: reg_irq rose with IRQ_EN bit 11 at 0");
+
+      // read after the copy: busy bit low, own bit set
+      expect_reg(ADDR_STATUS, 32'h0, COPY_DONE, $sformatf("channel %0d: STATUS after its copy", ch));
+      expect_reg(ADDR_IRQ, errors_before | own, '1, $sformatf("channel %0d: IRQ after its copy", ch));
+
+      // a write of 0 keeps the bit
+      reg_write(ADDR_IRQ, 32'h0);
+      expect_reg(ADDR_IRQ, errors_before | own, '1, $sformatf("channel %0d: IRQ after writing 0", ch));
+      if (ch == 3) begin
+        expect_irq_line(1'b0, "channel 3: IRQ_EN bit 11 at 0");
+        write_expect_irq(ADDR_IRQ_EN, 32'h0000_0F00, 1'b1, "channel 3: IRQ_EN bit 11 set");
+        write_expect_irq(ADDR_IRQ_EN, 32'h0000_0700, 1'b0, "channel 3: IRQ_EN bit 11 cleared");
+      end else if (reg_irq !== 1'b1) fail($sformatf("channel %0d: reg_irq low after writing 0 to IRQ", ch));
+
+      // a write of 1 clears it
+      write_expect_irq(ADDR_IRQ, own, 1'b0, $sformatf("channel %0d: copy-done bit cleared", ch));
+      expect_reg(ADDR_IRQ, errors_before, '1, $sformatf("channel %0d: IRQ after writing 1", ch));
+      if (ch < 3) note($sformatf("channel %0d: reg_irq rose %0d cycles after the short tuser", ch, latency[ch]));
+    end
+
+    // The timed writes are placed by this latency, so stop without it
+    for (int ch = 0; ch < 3; ch++)
+      if (latency[ch] < 0) abort_run($sformatf("channel %0d: no copy-done interrupt to time the later writes by", ch));
+
+    // copies of one channel alone take the same time on every channel
+    low = latency[0];
+    rise_latency = latency[0];
+    for (int ch = 1; ch < 3; ch++) begin
+      if (latency[ch] < low) low = latency[ch];
+      if (latency[ch] > rise_latency) rise_latency = latency[ch];
+    end
+    if (rise_latency - low > RISE_SLACK)
+      fail($sformatf("reg_irq follows a lone copy after %0d to %0d cycles on different channels", low, rise_latency));
+  endtask
+
+  // Judge the copy bits of one read during four copies queued in one cycle.
+  // Busy bits fall in the order 0 to 3 and never return, done bits are set in that order and stay,
+  // and a channel whose busy bit has fallen has its done bit set.
+  function automatic void judge_four(input bit is_status, input logic [3:0] bits, inout logic [3:0] busy_last,
+                                     inout bit busy_seen, inout logic [3:0] done_last, input string what);
+    if (is_status) begin
+      if (!(bits inside {4'h0, 4'h8, 4'hC, 4'hE, 4'hF}))
+        fail($sformatf("%s: STATUS copy busy bits 0x%0x are not the last of channels 0 to 3", what, bits));
+      if (busy_seen && (bits & ~busy_last) != 4'h0)
+        fail($sformatf("%s: STATUS copy busy bits 0x%0x after 0x%0x", what, bits, busy_last));
+      if ((bits & done_last) != 4'h0)
+        fail($sformatf("%s: STATUS copy busy bits 0x%0x after IRQ copy-done bits 0x%0x", what, bits, done_last));
+      if (bits != 4'h0 || busy_seen) begin
+        busy_seen = 1'b1;
+        busy_last = bits;
+      end
+    end else begin
+      if (!(bits inside {4'h0, 4'h1, 4'h3, 4'h7, 4'hF}))
+        fail($sformatf("%s: IRQ copy-done bits 0x%0x are not the first of channels 0 to 3", what, bits));
+      if ((done_last & ~bits) != 4'h0)
+        fail($sformatf("%s: IRQ copy-done bits 0x%0x after 0x%0x", what, bits, done_last));
+      if (busy_seen && (~busy_last & ~bits) != 4'h0)
+        fail($sformatf("%s: IRQ copy-done bits 0x%0x after STATUS copy busy bits 0x%0x", what, bits, busy_last));
+      done_last = bits;
+    end
+  endfunction
+
+  // Four frame starts in one cycle, once for each enable bit, with reads placed across the copies
+  task automatic copy_done_four_starts(input longint tuser [CHANNELS], output int rise [CHANNELS]);
+    logic [31:0] value;
+    logic [3:0] busy_last;
+    logic [3:0] done_last;
+    bit busy_seen;
+    string what;
+    string seen;
+    for (int k = 0; k < CHANNELS; k++) begin
+      what = $sformatf("four frame starts %0d", k);
+      wait_cycle(tuser[k] - 300);
+      reg_write(ADDR_IRQ, 32'h0000_0FFF);
+      reg_write(ADDR_IRQ_EN, 32'h0000_0100 << k);
+      expect_reg(ADDR_IRQ, 32'h0, '1, $sformatf("%s: IRQ cleared", what));
+      expect_irq_line(1'b0, $sformatf("%s: IRQ cleared", what));
+      watch_irq();
+
+      // alternate reads of STATUS and IRQ, starting a little later each time
+      busy_last = 4'h0;
+      done_last = 4'h0;
+      busy_seen = 1'b0;
+      seen = "";
+      wait_cycle(tuser[k] - 8 + 3 * k);
+      for (int r = 0; r < 6; r++) begin
+        reg_read((r % 2 == 0) ? ADDR_STATUS : ADDR_IRQ, value);
+        seen = {seen, $sformatf(" %s 0x%0x at %0d", (r % 2 == 0) ? "busy" : "done", value[11:8],
+                                reg_ack_cycle - tuser[k])};
+        judge_four(r % 2 == 0, value[11:8], busy_last, busy_seen, done_last, what);
+      end
+      note($sformatf("%s: reads after the short tuser:%s", what, seen));
+
+      // all four done, and reg_irq has followed bit 8+k
+      wait_cycle(copy_deadline(tuser[k]));
+      irq_watch = 1'b0;
+      expect_reg(ADDR_IRQ, COPY_DONE, '1, $sformatf("%s: IRQ after the copies", what));
+      expect_reg(ADDR_STATUS, 32'h0, COPY_DONE, $sformatf("%s: STATUS after the copies", what));
+      rise[k] = int'(irq_first_rise - tuser[k]);
+      if (irq_rises != 1 || irq_first_rise <= tuser[k])
+        fail($sformatf("%s: reg_irq rose %0d times, first in cycle %0d, with IRQ_EN bit %0d", what, irq_rises,
+                       irq_first_rise, 8 + k));
+    end
+
+    // six cycles apart, channel 0 first and as soon as a lone copy
+    note($sformatf("four frame starts: reg_irq rose %0d, %0d, %0d and %0d cycles after the short tuser for bits 8 to 11",
+                   rise[0], rise[1], rise[2], rise[3]));
+    if (rise[0] < rise_latency - RISE_SLACK || rise[0] > rise_latency + RISE_SLACK)
+      fail($sformatf("four frame starts: bit 8 follows after %0d cycles, a lone copy's after %0d", rise[0], rise_latency));
+    for (int k = 1; k < CHANNELS; k++)
+      if (rise[k] - rise[0] < COPY_CYCLES * k - RISE_SLACK || rise[k] - rise[0] > COPY_CYCLES * k + RISE_SLACK)
+        fail($sformatf("four frame starts: bit %0d follows %0d cycles after bit 8, expected %0d", 8 + k,
+                       rise[k] - rise[0], COPY_CYCLES * k));
+    if (rise[3] > FOUR_COPIES + START_LAG + IRQ_LAG_CYCLES)
+      fail($sformatf("four frame starts: bit 11 follows %0d cycles after the short tuser, limit %0d", rise[3],
+                     FOUR_COPIES + START_LAG + IRQ_LAG_CYCLES));
+  endtask
+
+  // rst_n alone while the queued copies run
+  task automatic copy_done_core_reset(input longint tuser [2], input int rise [CHANNELS]);
+    logic [31:0] value;
+    bit acknowledged;
+    longint asserted;
+
+    // a read of IRQ waits over the reset
+    wait_cycle(tuser[0] - 300);
+    reg_write(ADDR_IRQ, 32'h0000_0FFF);
+    reg_write(ADDR_IRQ_EN, 32'h0000_0F00);
+    wait_cycle(tuser[0] + rise_latency - 4);
+    asserted = -1;
+    fork
+      reg_access(1'b0, ADDR_IRQ, '0, value, acknowledged, 1'b0, 1'b0, 400);
+      begin
+        wait (reg_req === 1'b1);
+        repeat (2) @(negedge reg_clk);
+        if (reg_ack !== 1'b0) fail("bench timing: read of IRQ finished before rst_n");
+        asserted = cycle;
+        pulse_core_reset(cycle + 4);
+      end
+    join
+    check_reset_in_copies(tuser[0], asserted, rise);
+    if (!acknowledged || value !== 32'h0)
+      fail($sformatf("read of IRQ waiting over rst_n during the copies returns 0x%08x, expected 0", value));
+    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after rst_n during the copies");
+    expect_reg(ADDR_IRQ_EN, 32'h0, '1, "IRQ_EN after rst_n during the copies");
+    expect_reg(ADDR_STATUS, 32'h0, '1, "STATUS after rst_n during the copies");
+    for (int w = 0; w < 6; w++)
+      expect_reg(channel_address(3, w), SET_RESET[w], '1, "channel 3 pending set after rst_n during the copies");
+    wait_cycle(asserted + 200);
+    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after the stopped copies");
+    reg_write(ADDR_ENABLE, 32'h0000_000F);
+
+    // a write of IRQ_EN in the first reg_clk cycle after the reset
+    wait_cycle(tuser[1] - 300);
+    reg_write(ADDR_IRQ_EN, 32'h0000_0F00);
+    wait_cycle(tuser[1] + rise_latency);
+    asserted = cycle;
+    pulse_core_reset(cycle + 4);
+    check_reset_in_copies(tuser[1], asserted, rise);
+    reg_access(1'b1, ADDR_IRQ_EN, 32'h0000_0F00, value, acknowledged, 1'b1);
+    if (!acknowledged) fail("write of IRQ_EN in the first reg_clk cycle after rst_n not acknowledged");
+    expect_reg(ADDR_IRQ_EN, 32'h0000_0F00, '1, "IRQ_EN written right after rst_n");
+    wait_cycle(asserted + 200);
+    expect_reg(ADDR_IRQ, 32'h0, '1, "IRQ after the second stopped copies");
+    expect_irq_line(1'b0, "copy-done bits enabled after the stopped copies");
+    reg_write(ADDR_ENABLE, 32'h0000_000F);
+    note("rst_n during the copies: IRQ and IRQ_EN cleared, no copy-done bit afterwards");
+  endtask
+
+  // rst_n is asserted in the falling clk edge after cycle asserted
+  task automatic check_reset_in_copies(input longint tuser, input longint asserted, input int rise [CHANNELS]);
+    longint first_end;
+    longint last_end;
+    // bit 8 follows its copy end by at least three cycles and bit 11 by at most IRQ_LAG_CYCLES
+    first_end = tuser + rise[0] - 3;
+    last_end = tuser + rise[3] - IRQ_LAG_CYCLES;
+    note($sformatf("rst_n asserted %0d cycles after the short tuser; copies run from before %0d to after %0d",
+                   asserted + 1 - tuser, first_end - tuser, last_end - tuser));
+    if (asserted + 1 < first_end || asserted + 1 >= last_end)
+      fail("bench timing: rst_n not asserted while the copies run");
+  endtask
+
+  // reg_rst_n alone while the copies run and then with the copy-done bits set and enabled
+  task automatic copy_done_reg_reset(input longint tuser);
+    logic [31:0] value;
+    bit acknowledged;
+    wait_cycle(tuser - 300);
+    reg_write(ADDR_IRQ, 32'h0000_0FFF);
+    reg_write(ADDR_IRQ_EN, 32'h0000_0F00);
+
+    // a read of IRQ in flight, and bit 8 already set
+    wait_cycle(tuser + rise_latency - 4);
+    fork
+      reg_access(1'b0, ADDR_IRQ, '0, value, acknowledged);
+      begin
+        wait (reg_req === 1'b1);
+        @(negedge reg_clk);
+        note($sformatf("reg_rst_n %0d cycles after the short tuser", cycle - tuser));
+        pulse_reg_reset(1'b1);
+      end
+    join
+    fork
+      reg_access(1'b0, ADDR_IRQ_EN, '0, value, acknowledged, 1'b1);
+      begin
+        repeat (IRQ_LAG) @(negedge reg_clk);
+        if (reg_irq !== 1'b1) fail("reg_irq not back three reg_clk cycles after reg_rst_n during the copies");
+      end
+    join
+    if (!acknowledged || value !== 32'h0000_0F00)
+      fail($sformatf("first access after reg_rst_n during the copies reads IRQ_EN 0x%08x, expected 0x00000f00", value));
+    expect_reg(ADDR_IRQ, COPY_DONE, '1, "IRQ after reg_rst_n during the copies");
+
+    // bits and enables kept over the reset
+    pulse_reg_reset(1'b0);
+    fork
+      reg_access(1'b0, ADDR_IRQ, '0, value, acknowledged, 1'b1);
+      begin
+        repeat (IRQ_LAG) @(negedge reg_clk);
+        if (reg_irq !== 1'b1) fail("reg_irq not back three reg_clk cycles after reg_rst_n with copy-done bits set");
+      end
+    join
+    if (!acknowledged || value !== COPY_DONE)
+      fail($sformatf("first access after reg_rst_n reads IRQ 0x%08x, expected 0x00000f00", value));
+    expect_reg(ADDR_IRQ_EN, 32'h0000_0F00, '1, "IRQ_EN kept over reg_rst_n");
+    note("reg_rst_n with copy-done bits set: kept, reg_irq back");
+  endtask
+
+  // Channels 0 and 2 held: no copy and no bit for them, and bit 8 from an earlier copy stays
+  task automatic copy_done_held(input longint tuser);
+    logic [31:0] value;
+    wait_cycle(tuser - 300);
+    reg_write(ADDR_IRQ, 32'h0000_0EF0);
+    expect_reg(ADDR_IRQ, 32'h0000_0100, '1, "IRQ before the held frame starts");
+    reg_write(ADDR_HOLD, 32'h0000_0005);
+    reg_write(ADDR_IRQ_EN, 32'h0000_0400);
+    expect_irq_line(1'b0, "IRQ_EN bit 10 before the held frame starts");
+    watch_irq();
+
+    // reads across the copies of channels 1 and 3
+    wait_cycle(tuser - 4);
+    for (int r = 0; r < 6; r++) begin
+      reg_read((r % 2 == 0) ? ADDR_STATUS : ADDR_IRQ, value);
+      if (r % 2 == 0 && (value[11:8] & 4'h5) != 4'h0)
+        fail($sformatf("held frame starts: STATUS copy busy bits 0x%0x", value[11:8]));
+      if (r % 2 == 1 && (value[11:8] & 4'h5) != 4'h1)
+        fail($sformatf("held frame starts: IRQ copy-done bits 0x%0x", value[11:8]));
+    end
+
+    wait_cycle(copy_deadline(tuser));
+    irq_watch = 1'b0;
+    expect_reg(ADDR_IRQ, 32'h0000_0B00, '1, "IRQ after frame starts with channels 0 and 2 held");
+    if (irq_rises != 0 || reg_irq !== 1'b0) fail("reg_irq rose on IRQ_EN bit 10 of a held channel");
+    reg_write(ADDR_HOLD, 32'h0);
+    reg_write(ADDR_IRQ_EN, 32'h0);
+    note("held frame starts: copies only for channels 1 and 3, bit 8 kept");
+  endtask
+
+  // One write timed against the end of a lone copy
+  task automatic sweep_point(input int kind, input int channel, input longint tuser, input real edge_time,
+                             output logic outcome);
+    logic [31:0] own;
+    logic [31:0] prior;
+    logic [31:0] value;
+    logic [31:0] data;
+    logic [31:0] unused;
+    bit acknowledged;
+    longint request_cycle;
+    longint ack_cycle;
+    longint late;
+    string what;
+    string name;
+    own = 32'h0000_0100 << channel;
+    case (kind)
+      SWEEP_CLEAR: name = "IRQ";
+      SWEEP_ENABLE: name = "IRQ_EN set";
+      default: name = "IRQ_EN clear";
+    endcase
+    what = $sformatf("%s sweep, channel %0d, request %0.1f cycles after the short tuser", name, channel,
+                     (edge_time - beat_time(tuser)) / period_ns);
+
+    // start with the bit clear
+    wait_cycle(tuser - 300);
+    reg_write(ADDR_IRQ_EN, (kind == SWEEP_ENABLE) ? 32'h0 : own);
+    reg_write(ADDR_IRQ, own);
+    reg_read(ADDR_IRQ, prior);
+    if ((prior & own) != 32'h0) fail($sformatf("%s: IRQ 0x%08x before the frame start", what, prior));
+    expect_irq_line(1'b0, what);
+    watch_irq();
+
+    // the timed write
+    if (kind == SWEEP_CLEAR) data = own | (prior & 32'h0000_0FF0);
+    else if (kind == SWEEP_ENABLE) data = own;
+    else data = 32'h0;
+    wait_for_edge(edge_time, what);
+    reg_access(1'b1, (kind == SWEEP_CLEAR) ? ADDR_IRQ : ADDR_IRQ_EN, data, unused, acknowledged);
+    request_cycle = reg_req_cycle;
+    ack_cycle = reg_ack_cycle;
+    if (request_time < edge_time - 0.01 || request_time > edge_time + 0.01)
+      fail($sformatf("bench timing: %s: reg_req rose at %0.2f ns", what, request_time));
+
+    // judge once the copy has surely ended
+    late = tuser + rise_latency + RISE_SLACK;
+    wait_cycle(late + IRQ_LAG_CYCLES);
+    reg_read(ADDR_IRQ, value);
+    repeat (IRQ_LAG) @(negedge reg_clk);
+    irq_watch = 1'b0;
+    outcome = (value & own) != 32'h0;
+    case (kind)
+      SWEEP_CLEAR: begin
+        if ((value & ~own) !== (prior & ~data))
+          fail($sformatf("%s: IRQ reads 0x%08x after writing 0x%08x over 0x%08x", what, value, data, prior));
+        if (reg_irq !== outcome) fail($sformatf("%s: reg_irq %b with the copy-done bit at %b", what, reg_irq, outcome));
+        if (ack_cycle < tuser && !outcome) fail($sformatf("%s: write acknowledged before the frame start cleared the bit", what));
+        if (request_cycle > late && outcome) fail($sformatf("%s: write after the copy end left the bit set", what));
+        if (!outcome && irq_rises > 0 && irq_last_fall > ack_cycle + IRQ_LAG_CYCLES)
+          fail($sformatf("%s: reg_irq fell in cycle %0d, acknowledge in %0d", what, irq_last_fall, ack_cycle));
+      end
+      SWEEP_ENABLE: begin
+        if (value !== (prior | own)) fail($sformatf("%s: IRQ reads 0x%08x", what, value));
+        if (reg_irq !== 1'b1 || irq_rises != 1)
+          fail($sformatf("%s: reg_irq %b after %0d rises", what, reg_irq, irq_rises));
+        else if (irq_first_rise < request_cycle || irq_first_rise <= tuser)
+          fail($sformatf("%s: reg_irq rose in cycle %0d, before the write in %0d", what, irq_first_rise, request_cycle));
+        else if (irq_first_rise > ((ack_cycle > late) ? ack_cycle : late) + IRQ_LAG_CYCLES)
+          fail($sformatf("%s: reg_irq rose in cycle %0d, acknowledge in %0d", what, irq_first_rise, ack_cycle));
+        outcome = irq_first_rise <= late;
+      end
+      default: begin
+        if (value !== (prior | own)) fail($sformatf("%s: IRQ reads 0x%08x", what, value));
+        if (reg_irq !== 1'b0) fail($sformatf("%s: reg_irq high after the enable was cleared", what));
+        if (irq_rises > 0 && (irq_first_rise <= tuser || irq_last_fall > ack_cycle + IRQ_LAG_CYCLES))
+          fail($sformatf("%s: reg_irq high from cycle %0d to %0d, acknowledge in %0d", what, irq_first_rise,
+                         irq_last_fall, ack_cycle));
+        if (ack_cycle < tuser && irq_rises != 0)
+          fail($sformatf("%s: reg_irq rose although the enable was cleared before the frame start", what));
+        if (request_cycle > late && irq_rises == 0)
+          fail($sformatf("%s: reg_irq did not rise although the copy ended before the write", what));
+        outcome = irq_rises != 0;
+      end
+    endcase
+
+    // A kept bit stays set, so that the next timed IRQ write names another channel's copy-done bit
+    reg_write(ADDR_IRQ_EN, 32'h0);
+    if (kind != SWEEP_CLEAR) reg_write(ADDR_IRQ, own);
+  endtask
+
+  // Plan the three sweeps, one lone copy per point, channels in turn
+  task automatic plan_sweeps(input longint first);
+    int g;
+    real offset;
+    g = 0;
+    for (int kind = 0; kind < SWEEP_RUNS; kind++)
+      for (int j = 0; j < SWEEP_SIZE; j++) begin
+        if (j == 0) offset = -30.0;
+        else if (j == SWEEP_SIZE - 1) offset = real'(rise_latency + 12);
+        else offset = real'(rise_latency - SWEEP_BACK) + SWEEP_STEP * real'(j - 1);
+        sweep_offset[kind][j] = offset * period_ns;
+        sweep_tuser[kind][j] = pick_tuser(first + longint'(g) * BURST_STAGGER, sweep_offset[kind][j], sweep_edge[kind][j]);
+        add_burst(g % CHANNELS, sweep_tuser[kind][j]);
+        g++;
+      end
+  endtask
+
+  task automatic run_sweeps();
+    int g;
+    int first_clear;
+    int last_kept;
+    string outcomes;
+    g = 0;
+    for (int kind = 0; kind < SWEEP_RUNS; kind++) begin
+      outcomes = "";
+      first_clear = -1;
+      last_kept = -1;
+      for (int j = 0; j < SWEEP_SIZE; j++) begin
+        sweep_point(kind, g % CHANNELS, sweep_tuser[kind][j], sweep_edge[kind][j], sweep_outcome[kind][j]);
+        outcomes = {outcomes, sweep_outcome[kind][j] ? "1" : "0"};
+        if (sweep_outcome[kind][j]) last_kept = j;
+        else if (first_clear < 0) first_clear = j;
+        g++;
+      end
+      case (kind)
+        SWEEP_CLEAR: begin
+          // the bit survives writes up to the copy end and no later
+          note($sformatf("IRQ write sweep, bit kept per point: %s", outcomes));
+          if (first_clear < 0 || last_kept < 0 || last_kept > first_clear)
+            fail($sformatf("IRQ write sweep: outcomes %s, expected kept then cleared", outcomes));
+          else if (last_kept < 1 || first_clear > SWEEP_POINTS)
+            fail($sformatf("IRQ write sweep: outcomes %s change outside the points spaced under one cycle", outcomes));
+          else note($sformatf("IRQ write sweep: kept up to %0.1f cycles, cleared from %0.1f cycles after the short tuser",
+                              (sweep_edge[kind][last_kept] - beat_time(sweep_tuser[kind][last_kept])) / period_ns,
+                              (sweep_edge[kind][first_clear] - beat_time(sweep_tuser[kind][first_clear])) / period_ns));
+        end
+        SWEEP_ENABLE: note($sformatf("IRQ_EN set sweep, reg_irq with the copy end per point: %s", outcomes));
+        default: note($sformatf("IRQ_EN clear sweep, reg_irq pulse per point: %s", outcomes));
+      endcase
+    end
+  endtask
+
+  // Four frame starts in one cycle, rst_n and reg_rst_n during the copies, and held frame starts are placed
+  // exactly. The ports cannot show the cycle in which a write lands in the core, so a write in the cycle of a
+  // copy end is swept instead: requests step by 0.75 cycles across the copy end, so some write lands in that
+  // cycle, and every outcome is judged against what the interface page allows on either side of it.
+  task automatic test_copy_done();
+    longint next;
+    longint four [CHANNELS];
+    longint resets [2];
+    int rise [CHANNELS];
+    reg_write(ADDR_ENABLE, 32'h0000_000F);
+    measure_clocks();
+    copy_done_each_channel();
+
+    // schedule the rest: eight times four frame starts in one cycle, then the sweeps
+    next = burst_last[CHANNELS - 1] + BURST_PERIOD;
+    for (int k = 0; k < CHANNELS; k++) four[k] = next + longint'(k) * BURST_PERIOD;
+    resets[0] = next + 4 * BURST_PERIOD;
+    resets[1] = next + 5 * BURST_PERIOD;
+    for (longint t = next; t < next + 8 * BURST_PERIOD; t += BURST_PERIOD) add_burst_all(t);
+    plan_sweeps(next + 8 * BURST_PERIOD);
+
+    copy_done_four_starts(four, rise);
+    copy_done_core_reset(resets, rise);
+    copy_done_reg_reset(next + 6 * BURST_PERIOD);
+    copy_done_held(next + 7 * BURST_PERIOD);
+    run_sweeps();
+  endtask
+
+  // Release 1.1 driver handler, which knows only IRQ bits 7:0
+  task automatic handle_r11(input string what, output logic [31:0] seen);
+    reg_read(ADDR_IRQ, seen);
+    reg_write(ADDR_IRQ, seen & 32'h0000_00FF);
+    note($sformatf("%s: handler reads IRQ 0x%03x and writes 0x%03x", what, seen, seen & 32'h0000_00FF));
+  endtask
+
+  task automatic test_driver_r11();
+    int f0;
+    int f1;
+    longint start;
+    logic [31:0] seen;
+    logic [31:0] value;
+
+    // start-up as written for release 1.1
+    for (int ch = 0; ch < CHANNELS; ch++) program_channel(ch, ch, 0, 5);
+    reg_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
+    reg_write(ADDR_ENABLE, 32'h0000_000F);
+    expect_reg(ADDR_IRQ_EN, 32'h0000_0FFF, '1, "IRQ_EN written as all ones");
+    start = cycle + 200;
+    f0 = add_frame_all(start, LINE, 0, 1'b1);
+    f1 = add_frame_all(frame_end(f0), LINE, 1, 1'b1);
+    note("release 1.1 start-up with IRQ_EN written as 0xffffffff; frames 0 and 1 sent");
+
+    // the first copies raise reg_irq, and the handler cannot lower it
+    wait_cycle(short_row_start(0, f0, 0) - 100);
+    expect_irq_line(1'b0, "reg_irq before the first copies");
+    wait_cycle(copy_deadline(short_row_start(0, f0, 0)));
+    if (reg_irq !== 1'b1) fail("reg_irq low after the first shadow copies, with IRQ_EN written as all ones");
+    handle_r11("frame 0 copies", seen);
+    if (seen !== COPY_DONE) fail($sformatf("IRQ 0x%08x after the first copies, expected 0x00000f00", seen));
+    expect_irq_line(1'b1, "reg_irq after the release 1.1 handler");
+    expect_reg(ADDR_IRQ, COPY_DONE, '1, "IRQ after the release 1.1 handler");
+
+    // ready events are handled, reg_irq stays high
+    wait_frame(f0);
+    wait_ready(4'hF, "frame 0");
+    handle_r11("frame 0 ready", seen);
+    if (seen !== 32'h0000_0F0F) fail($sformatf("IRQ 0x%08x after frame 0, expected 0x00000f0f", seen));
+    expect_irq_line(1'b1, "reg_irq after frame 0's ready events were handled");
+
+    // unlisted fields written as 0, and only the handled bits enabled
+    reg_write(ADDR_IRQ_EN, 32'h0000_00FF);
+    expect_irq_line(1'b0, "reg_irq with IRQ_EN 0xff");
+    wait_cycle(copy_deadline(short_row_start(0, f1, 0)));
+    expect_irq_line(1'b0, "reg_irq after frame 1's copies with IRQ_EN 0xff");
+    wait_frame(f1);
+    wait_ready(4'hF, "frame 1");
+    expect_irq_line(1'b1, "frame 1 ready events");
+    handle_r11("frame 1 ready", seen);
+    if (seen !== 32'h0000_0F0F) fail($sformatf("IRQ 0x%08x after frame 1, expected 0x00000f0f", seen));
+    expect_irq_line(1'b0, "reg_irq after frame 1's ready events were handled");
+    note("with IRQ_EN 0xff the release 1.1 handler clears every interrupt it enables");
+
+    // release check
+    reg_write(ADDR_IRQ_EN, 32'h0000_01FF);
+    reg_read(ADDR_IRQ_EN, value);
+    if (value !== 32'h0000_01FF) fail($sformatf("IRQ_EN written as 0x000001ff reads 0x%08x", value));
+    else note("IRQ_EN bit 8 reads back 1: release 1.2");
+    reg_write(ADDR_IRQ_EN, 32'h0000_00FF);
+    expect_reg(ADDR_IRQ_EN, 32'h0000_00FF, '1, "IRQ_EN restored after the release check");
+    expect_irq_line(1'b0, "reg_irq after the release check");
+  endtask
+
   // End of run
 
   task automatic finish_run();
@@ -1968,7 +2644,7 @@
       "workload": scene_name = "workload";
       "stats": scene_name = "zones";
       "frame_edges", "core_reset", "reg_reset", "config", "malformed", "enable", "test_mode",
-      "test_mode_stats":
+      "test_mode_stats", "copy_done", "driver_r11":
         scene_name = "edges";
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
@@ -1989,6 +2665,8 @@
       "malformed": test_malformed();
       "test_mode": test_in_test_mode();
       "test_mode_stats": test_stats_over_test_mode();
+      "copy_done": test_copy_done();
+      "driver_r11": test_driver_r11();
       default: test_enable();
     endcase
     finish_run();
