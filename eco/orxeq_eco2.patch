diff -ruN a/rtl/orxeq_regs.sv b/rtl/orxeq_regs.sv
--- a/rtl/orxeq_regs.sv
+++ b/rtl/orxeq_regs.sv
@@ -48,7 +48,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4F52_5845;
-  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [3:0]  REVISION = 4'd2;
 
   // HANDSHAKE AND CROSSING
   logic        access;
@@ -135,7 +135,7 @@
   assign static_accept    = write & select_static & ~estimate_blocked;
   assign tap_accept       = write & select_tap & ~estimate_blocked;
 
-  assign rejected = (write & select_ctrl & (command != 3'b000) & ~command_single)
+  assign rejected = (write & select_ctrl & ~command_single)
                   | (write_ctrl & ~start_accept & ~fir_start_accept & ~load_accept)
                   | (write & select_static & estimate_blocked)
                   | (write & select_tap & estimate_blocked)
diff -ruN a/tb/orxeq_tb.sv b/tb/orxeq_tb.sv
--- a/tb/orxeq_tb.sv
+++ b/tb/orxeq_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [15:0] ADDR_TAP        = 16'h0100;
 
   localparam logic [31:0] ID_VALUE = 32'h4F525845;
-  localparam logic [3:0]  REVISION = 4'd1;       // CONFIG bits 7:4
+  localparam logic [3:0]  REVISION = 4'd2;       // CONFIG bits 7:4
 
   localparam logic [31:0] CMD_START     = 32'h1;
   localparam logic [31:0] CMD_FIR_START = 32'h2;
@@ -1064,10 +1064,11 @@
   localparam int RACE_FRAME = 1;
   localparam int RACE_DONE  = 2;
 
-  realtime    race_launch;      // clk_cfg falling edge that raises cfg_req
-  realtime    race_reference;   // first clk_fast rising edge after the clk_cfg edge that takes cfg_req
-  logic [5:0] race_order;       // ORDER field expected after a race
-  int         done_length;      // trigger to the first eq_tvalid of the pass, in clk_fast cycles
+  realtime     race_launch;     // clk_cfg falling edge that raises cfg_req
+  realtime     race_reference;  // first clk_fast rising edge after the clk_cfg edge that takes cfg_req
+  logic [5:0]  race_order;      // ORDER field expected after a race
+  int          done_length;     // trigger to the first eq_tvalid of the pass, in clk_fast cycles
+  logic [31:0] race_wdata;      // data of a raced write
 
   // Events are timed in clk_fast cycles from race_reference, which keeps the
   // access at the same distance from them at any phase between the clocks.
@@ -1101,7 +1102,7 @@
   task automatic race_access(input bit write, input logic [15:0] address, output logic [31:0] rdata);
     #(race_launch - cfg_period / 4.0 - $realtime);
     @(negedge clk_cfg);
-    cfg_access(write, address, 32'hFFFFFFFF, rdata, 1'b1, 1'b1);
+    cfg_access(write, address, race_wdata, rdata, 1'b1, 1'b1);
   endtask
 
   // Both TVALID rise four cycles ahead of the gap at the offset
@@ -1129,8 +1130,8 @@
       read_status(status);
       expected = (32'h1 << CAPTURE_GAP) | (32'h1 << CMD_REJECTED) | (32'(race_order) << 16);
       if (status !== expected)
-        fail($sformatf("write to 0x%04h raced with a gap at offset %0d: STATUS 0x%08h, expected 0x%08h",
-                       address, offset, status, expected));
+        fail($sformatf("write of 0x%08h to 0x%04h raced with a gap at offset %0d: STATUS 0x%08h, expected 0x%08h",
+                       race_wdata, address, offset, status, expected));
     end
   endtask
 
@@ -1163,8 +1164,8 @@
       read_status(status);
       expected = (32'h1 << FRAME_DONE) | (32'h1 << CMD_REJECTED) | (32'(race_order) << 16);
       if (status !== expected)
-        fail($sformatf("write to 0x%04h raced with the last handshake at offset %0d: STATUS 0x%08h, expected 0x%08h",
-                       address, offset, status, expected));
+        fail($sformatf("write of 0x%08h to 0x%04h raced with the last handshake at offset %0d: STATUS 0x%08h, expected 0x%08h",
+                       race_wdata, address, offset, status, expected));
     end
   endtask
 
@@ -1206,8 +1207,8 @@
       expected[TAP_SAT] = case_expect[2][0];
       expected[21:16] = case_expect[0][5:0];
       if (status !== expected)
-        fail($sformatf("write to 0x%04h raced with the end of an estimate at offset %0d: STATUS 0x%08h, expected 0x%08h",
-                       address, offset, status, expected));
+        fail($sformatf("write of 0x%08h to 0x%04h raced with the end of an estimate at offset %0d: STATUS 0x%08h, expected 0x%08h",
+                       race_wdata, address, offset, status, expected));
     end
   endtask
 
@@ -1262,6 +1263,7 @@
     logic [31:0] new_value;
     logic [31:0] expected;
     logic [15:0] address;
+    race_wdata = 32'hFFFFFFFF;
     for (int offset = coincident - span; offset <= coincident + span; offset++) begin
       address = rejected_address(offset - coincident + 2);
       cfg_read(address, old_value);
@@ -1272,6 +1274,22 @@
     end
   endtask
 
+  // CTRL writes without a command bit beside one with several, each at
+  // every offset within the span around the event's cycle
+  task automatic race_empty_commands(input int kind, input int coincident, input int span);
+    logic [31:0] status;
+    logic [31:0] commands [0:2];
+    commands[0] = CMD_START | CMD_FIR_START;
+    commands[1] = 32'h0;
+    commands[2] = 32'hFFFFFFF8;
+    for (int offset = coincident - span; offset <= coincident + span; offset++)
+      for (int n = 0; n < 3; n++) begin
+        race_wdata = commands[n];
+        race_trial(kind, offset, 1'b1, ADDR_CTRL, status);
+      end
+    race_wdata = 32'hFFFFFFFF;
+  endtask
+
   task automatic race_gap_write();
     logic [31:0] status;
     int coincident;
@@ -1280,6 +1298,7 @@
     race_order = status[21:16];
     find_race_cycle(RACE_GAP, CAPTURE_GAP, -12, 20, coincident);
     race_rejected_writes(RACE_GAP, coincident, 2);
+    race_empty_commands(RACE_GAP, coincident, 1);
   endtask
 
   // Needs the capture and taps of a completed estimate
@@ -1291,6 +1310,7 @@
     race_order = status[21:16];
     find_race_cycle(RACE_FRAME, FRAME_DONE, -12, 20, coincident);
     race_rejected_writes(RACE_FRAME, coincident, 1);
+    race_empty_commands(RACE_FRAME, coincident, 0);
   endtask
 
   task automatic race_done_write();
@@ -1340,11 +1360,13 @@
     expect_rejected(ADDR_CTRL, CMD_START | CMD_LOAD_TAPS, "START and LOAD_TAPS together");
     expect_rejected(ADDR_CTRL, CMD_FIR_START | CMD_LOAD_TAPS, "FIR_START and LOAD_TAPS together");
     expect_rejected(ADDR_CTRL, 32'h7, "all three commands");
+    expect_rejected(ADDR_CTRL, 32'hFFFFFFFB, "START and FIR_START with bits 31:3");
+
+    // No command bit (the interface specification, Commands)
+    expect_rejected(ADDR_CTRL, 32'h0, "CTRL write of 0");
+    expect_rejected(ADDR_CTRL, 32'hFFFFFFF8, "CTRL write of bits 31:3 alone");
     read_status(status);
-    check_equal("STATUS after combined commands", status, 32'h0);
-    cfg_write(ADDR_CTRL, 32'h0);
-    read_status(status);
-    check_equal("STATUS after a CTRL write of 0", status, 32'h0);
+    check_equal("STATUS after combined and empty commands", status, 32'h0);
 
     // Tap writes go to the shadow set, and LOAD_TAPS copies at once when idle
     random_taps(shadow, 8191);
@@ -1352,10 +1374,12 @@
       cfg_write(ADDR_TAP + 16'(k), shadow[k] ^ 32'hC000C000);
     for (k = 0; k < 32; k++)
       expect_register(ADDR_TAP + 16'(k), 32'h0, $sformatf("active TAP[%0d] before LOAD_TAPS", k));
-    cfg_write(ADDR_CTRL, CMD_LOAD_TAPS);
+    cfg_write(ADDR_CTRL, 32'hFFFFFFF8 | CMD_LOAD_TAPS);
     for (k = 0; k < 32; k++)
       readback[k] = tap_read_value(shadow[k]);
-    check_taps(readback, "after LOAD_TAPS while idle");
+    check_taps(readback, "after LOAD_TAPS with bits 31:3 set while idle");
+    read_status(status);
+    check_equal("STATUS after LOAD_TAPS with bits 31:3 set", status, 32'h0);
 
     // Commands and writes while an estimate runs
     load_case("short");
@@ -1378,6 +1402,8 @@
         expect_rejected(ADDR_SEGMENTS, 32'h3, "SEGMENTS write while an estimate runs");
         expect_rejected(ADDR_WEIGHT, 32'h1234, "WEIGHT write while an estimate runs");
         expect_rejected(ADDR_FLOOR, 32'h4321, "FLOOR write while an estimate runs");
+        expect_rejected(ADDR_CTRL, 32'h0, "CTRL write of 0 while an estimate runs");
+        expect_rejected(ADDR_CTRL, 32'hFFFFFFF8, "CTRL write of bits 31:3 alone while an estimate runs");
         check_taps(readback, "active taps while the estimate runs");
       end
     join
@@ -1407,7 +1433,8 @@
     arm_frame();
     ready_hold_index = 200;
     clear_sticky();
-    cfg_write(ADDR_CTRL, CMD_FIR_START);
+    cfg_write(ADDR_CTRL, 32'hFFFFFFF8 | CMD_FIR_START);
+    expect_status_bit(CMD_REJECTED, 1'b0, "FIR_START with bits 31:3 set");
     wait_out_index(200, 40000, "FIR_START pass");
     wait_fast_cycles(100);
     cfg_write(ADDR_CTRL, CMD_START);
@@ -1418,6 +1445,7 @@
     expect_rejected(ADDR_CTRL, CMD_FIR_START, "FIR_START while a START is pending");
     expect_rejected(ADDR_CTRL, CMD_LOAD_TAPS, "LOAD_TAPS while a START is pending");
     expect_rejected(ADDR_DELAY, 32'h00010001, "DELAY write while a START is pending");
+    expect_rejected(ADDR_CTRL, 32'h0, "CTRL write of 0 while a START is pending");
     drive_random_streams(1500, 1'b1, 1'b1);
     expect_status_bit(CAPTURE_BUSY, 1'b0, "capture while the pass still reads");
     ready_hold_index = -1;
@@ -1482,11 +1510,11 @@
     next_armed = 1'b1;
     drive_case_streams(-1, -1);
     wait_status(32'h2, 32'h0, 20000, "estimate during the held sample");
-    cfg_write(ADDR_CTRL, CMD_START);
+    cfg_write(ADDR_CTRL, 32'hFFFFFFF8 | CMD_START);
     read_status(status);
     if (status[START_PENDING] !== 1'b1 || status[START_DEFERRED] !== 1'b1 || status[CAPTURE_BUSY] !== 1'b0
         || status[CMD_REJECTED] !== 1'b0 || status[LOAD_PENDING] !== 1'b1)
-      fail($sformatf("START before the pass of a completed estimate: STATUS 0x%08h", status));
+      fail($sformatf("START with bits 31:3 set before the pass of a completed estimate: STATUS 0x%08h", status));
     ready_hold_index = -1;
     target = frames_done + 2;
     wait_frame(1000, "held last sample");
@@ -1953,6 +1981,67 @@
     expect_register(address, old_value, {"value after the ", what});
   endtask
 
+  // A rejected CTRL write launched at a clk_cfg falling edge in the given
+  // quarter of the clk_fast cycle. edges counts the falling edges from the
+  // launch to the first one that sees cfg_irq high, and is -1 where no edge
+  // falls in that quarter.
+  task automatic timed_ctrl_reject(input logic [31:0] wdata, input int phase, output int edges);
+    logic [31:0] rdata;
+    logic [31:0] status;
+    real         position;
+    int          searched;
+
+    cfg_write(ADDR_STATUS, 32'h1 << CMD_REJECTED);
+    expect_irq_after_ack(1'b0, "clear ahead of a timed CTRL write");
+    searched = 0;
+    do begin
+      @(negedge clk_cfg);
+      searched++;
+      position = $realtime / fast_period;
+      if (searched > PHASE_SEARCH_EDGES) begin
+        edges = -1;
+        return;
+      end
+    end while (int'($floor(4.0 * (position - $floor(position)))) != phase);
+
+    edges = 0;
+    fork
+      cfg_access(1'b1, ADDR_CTRL, wdata, rdata, 1'b1, 1'b1);
+      while (cfg_irq !== 1'b1 && edges < 20) begin
+        @(negedge clk_cfg);
+        edges++;
+      end
+    join
+    read_status(status);
+    if ((status & STICKY_MASK) !== (32'h1 << CMD_REJECTED))
+      fail($sformatf("CTRL write of 0x%08h: STATUS 0x%08h, expected CMD_REJECTED alone", wdata, status));
+  endtask
+
+  // The interface specification (Commands) sets CMD_REJECTED for a CTRL write
+  // without a command bit in the same clk_fast cycle as for one with several,
+  // so cfg_irq must rise at the same clk_cfg edge for both at every phase
+  // between the clocks. At 0.888889 ns every quarter of the clk_fast cycle
+  // comes round, and a period that leaves some out is compared where it can.
+  // IRQ_ENABLE must hold CMD_REJECTED alone.
+  task automatic check_rejection_timing(input logic [31:0] wdata, input string what);
+    int reference;
+    int edges;
+    int compared;
+    compared = 0;
+    for (int phase = 0; phase < 4; phase++) begin
+      timed_ctrl_reject(CMD_START | CMD_FIR_START, phase, reference);
+      if (reference < 0)
+        continue;
+      compared++;
+      timed_ctrl_reject(wdata, phase, edges);
+      if (reference >= 20 || edges != reference)
+        fail($sformatf("%s in quarter %0d: cfg_irq high %0d clk_cfg cycles after cfg_req, %0d for START and FIR_START (20 for never)",
+                       what, phase, edges, reference));
+    end
+    if (compared == 0)
+      fail({what, ": no clk_cfg falling edge found for a timed write"});
+  endtask
+
   task automatic gap_abort_quickly();
     @(negedge clk_fast);
     ref_tvalid = 1'b1;
@@ -1998,10 +2087,19 @@
     read_status(status);
     check_equal("STATUS after a clear and an ignored write at once", status, 32'h1 << CMD_REJECTED);
 
+    // CTRL writes without a command bit (the interface specification, Commands)
+    expect_ignored_write(ADDR_CTRL, 32'h0, "CTRL write of 0");
+    expect_ignored_write(ADDR_CTRL, 32'hFFFFFFF8, "CTRL write of bits 31:3 alone");
+    check_rejection_timing(32'h0, "CTRL write of 0");
+    check_rejection_timing(32'hFFFFFFF8, "CTRL write of bits 31:3 alone");
     cfg_write(ADDR_STATUS, 32'hFFFFFFFF);
+    cfg_write(ADDR_IRQ_ENABLE, STICKY_MASK & ~(32'h1 << CMD_REJECTED));
     cfg_write(ADDR_CTRL, 32'h0);
-    expect_irq_after_ack(1'b0, "CTRL write of 0");
-    expect_register(ADDR_STATUS, 32'h0, "STATUS after a CTRL write of 0");
+    expect_irq_after_ack(1'b0, "CTRL write of 0 without the enable of CMD_REJECTED");
+    expect_register(ADDR_STATUS, 32'h1 << CMD_REJECTED, "STATUS after a CTRL write of 0 without the enable");
+    cfg_write(ADDR_IRQ_ENABLE, 32'h1 << CMD_REJECTED);
+    expect_irq_after_ack(1'b1, "CMD_REJECTED of a CTRL write of 0, enabled afterwards");
+    cfg_write(ADDR_STATUS, 32'hFFFFFFFF);
     cfg_write(ADDR_IRQ_ENABLE, 32'h0);
     check_reset_values("after writes to read-only and unlisted addresses");
 
@@ -2011,7 +2109,7 @@
     check_mask(ADDR_SEGMENTS, 32'h00000007, 32'h7, "SEGMENTS");
     check_mask(ADDR_WEIGHT, 32'h0000FFFF, 32'h10, "WEIGHT");
     check_mask(ADDR_FLOOR, 32'h0000FFFF, 32'h10, "FLOOR");
-    cfg_write(ADDR_CTRL, 32'h0);
+    expect_rejected(ADDR_CTRL, 32'hFFFFFFF8, "CTRL write of bits 31:3 ahead of the CTRL read");
     expect_register(ADDR_CTRL, 32'h0, "CTRL after a write");
 
     // Taps: shadow on write, active on read
@@ -2085,6 +2183,10 @@
     expect_ignored_write(ADDR_SCALE, 32'hFFFFFFFF, "SCALE write during an estimate");
     expect_ignored_write(ADDR_CONFIG, 32'hFFFFFFFF, "CONFIG write during an estimate");
     expect_ignored_write(16'h0120, 32'hFFFFFFFF, "address 0x0120 write during an estimate");
+    expect_ignored_write(ADDR_CTRL, 32'h0, "CTRL write of 0 during an estimate");
+    expect_ignored_write(ADDR_CTRL, 32'hFFFFFFF8, "CTRL write of bits 31:3 alone during an estimate");
+    check_rejection_timing(32'h0, "CTRL write of 0 during an estimate");
+    check_rejection_timing(32'hFFFFFFF8, "CTRL write of bits 31:3 alone during an estimate");
     expect_status_bit(ESTIMATE_BUSY, 1'b1, "ignored writes during an estimate");
     cfg_write(ADDR_STATUS, 32'h1 << CMD_REJECTED);
     cfg_write(ADDR_IRQ_ENABLE, 32'h0);
@@ -2268,6 +2370,7 @@
     last_stretch_left = 0;
     ack_rise_time = 0.0;
     fast_release_time = 0.0;
+    race_wdata = 32'hFFFFFFFF;
 
     rst_fast_n = 1'b0;
     rst_cfg_n = 1'b0;
diff -ruN a/tests/directed/tb_interface.sv b/tests/directed/tb_interface.sv
--- a/tests/directed/tb_interface.sv
+++ b/tests/directed/tb_interface.sv
@@ -31,7 +31,7 @@
   localparam logic [15:0] TAP        = 16'h0100;
   localparam logic [15:0] UNLISTED   = 16'h0120;
 
-  localparam int          REVISION     = 1;
+  localparam int          REVISION     = 2;
   localparam logic [31:0] CONFIG_VALUE = 32'(MAC_LANES + 16 * REVISION);
 
   localparam logic [31:0] START     = 32'h1;
@@ -289,6 +289,7 @@
   int          tap_index    [3] = '{0, 17, 31};
   logic [15:0] ignored       [7] = '{ID, SCALE, CONFIG, 16'h000B, 16'h00FF, UNLISTED, 16'hFFFF};
   logic [31:0] ignored_reads [7] = '{32'h4F52_5845, 32'h0, CONFIG_VALUE, 32'h0, 32'h0, 32'h0, 32'h0};
+  logic [31:0] no_command    [2] = '{32'h0, 32'hFFFF_FFF8};
   logic [31:0] value;
   int          released;
 
@@ -587,6 +588,12 @@
       check_irq(1'b1, $sformatf("write to 0x%04x during an estimate", ignored[n]));
       check_rejected(1'b1, $sformatf("write to 0x%04x during an estimate", ignored[n]));
     end
+    for (int n = 0; n < 2; n++) begin
+      write_register(CTRL, no_command[n]);
+      check_irq(1'b1, $sformatf("CTRL write of 0x%08x during an estimate", no_command[n]));
+      check_rejected(1'b1, $sformatf("CTRL write of 0x%08x during an estimate", no_command[n]));
+      check_irq(1'b0, "CMD_REJECTED cleared");
+    end
     wait_status(ESTIMATE_BUSY, ESTIMATE_BUSY, "estimate after the ignored writes");
 
     // Ignored writes abandoned by rst_cfg_n with capture armed
@@ -603,12 +610,33 @@
     check_register(TAP, taps_active[0], "shadow tap after a rejected write");
     check_rejected(1'b0, "LOAD_TAPS after the abort");
 
-    // Commands while idle
+    // Commands while idle. A write without a command bit is rejected as one with
+    // two (the interface specification, Commands).
     write_register(CTRL, START | FIR_START);
     check_rejected(1'b1, "two command bits");
-    write_register(CTRL, 32'h0);
-    check_irq(1'b0, "empty command");
-    check_rejected(1'b0, "empty command");
+    for (int n = 0; n < 2; n++) begin
+      write_register(CTRL, no_command[n]);
+      check_irq(1'b1, $sformatf("CTRL write of 0x%08x", no_command[n]));
+      check_register(CTRL, 32'h0, "CTRL after a write without a command bit");
+      check_rejected(1'b1, $sformatf("CTRL write of 0x%08x", no_command[n]));
+      check_irq(1'b0, "CMD_REJECTED cleared");
+    end
+
+    // Without its enable, CMD_REJECTED of such a write leaves cfg_irq low
+    write_register(STATUS, 32'h0000_7F00);
+    write_register(IRQ_ENABLE, 32'h0000_7F00 & ~CMD_REJECTED);
+    for (int n = 0; n < 2; n++) begin
+      write_register(CTRL, no_command[n]);
+      repeat (IRQ_MAX) begin
+        @(posedge clk_cfg);
+        #1;
+        if (cfg_irq !== 1'b0)
+          fail($sformatf("CTRL write of 0x%08x: cfg_irq %b without the enable of CMD_REJECTED",
+                         no_command[n], cfg_irq));
+      end
+      check_rejected(1'b1, $sformatf("CTRL write of 0x%08x without the enable", no_command[n]));
+    end
+    write_register(IRQ_ENABLE, CMD_REJECTED);
 
     // Fast-side reset alone, with a transfer started inside it
     @(posedge clk_cfg);
diff -ruN a/tests/four_state/four_state_tb.sv b/tests/four_state/four_state_tb.sv
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [15:0] ADDR_CONFIG     = 16'h000A;
 
   localparam logic [31:0] ID_VALUE     = 32'h4F525845;
-  localparam logic [31:0] REVISION     = 32'h1;
+  localparam logic [31:0] REVISION     = 32'h2;
   localparam logic [31:0] IRQ_ALL      = 32'h00007F00;
   localparam logic [31:0] CMD_START    = 32'h1;
   localparam logic [31:0] CAPTURE_BUSY = 32'h1;
diff -ruN a/tests/unit/regs/tb_regs.sv b/tests/unit/regs/tb_regs.sv
--- a/tests/unit/regs/tb_regs.sv
+++ b/tests/unit/regs/tb_regs.sv
@@ -112,7 +112,7 @@
   localparam logic [15:0] CONFIG     = 16'h000A;
   localparam logic [15:0] TAP        = 16'h0100;
 
-  localparam int          REVISION     = 1;
+  localparam int          REVISION     = 2;
   localparam logic [31:0] CONFIG_VALUE = 32'(MAC_LANES + 16 * REVISION);
 
   localparam int CAPTURE_BUSY   = 0;
@@ -526,6 +526,54 @@
   endtask
 
   // COMMANDS
+  int reject_status_cycle;   // clk_fast cycles from the access, -1 for none
+  int reject_irq_cycle;
+
+  // CMD_REJECTED is taken from STATUS as a read would see it, and the interrupt
+  // ahead of its synchronizer, so that the cycle is exact.
+  task automatic time_rejection(logic [31:0] data);
+    bit written;
+    int cycle;
+    clear_status();
+    reject_status_cycle = -1;
+    reject_irq_cycle = -1;
+    written = 1'b0;
+    cycle = -1;
+    fork
+      begin
+        write(CTRL, data);
+        written = 1'b1;
+      end
+      while (!written) begin
+        @(negedge clk_fast);
+        if (dut.access) cycle = 0;
+        else if (cycle >= 0) cycle++;
+        if (cycle >= 0 && reject_status_cycle < 0 && dut.status_value[CMD_REJECTED]) reject_status_cycle = cycle;
+        if (cycle >= 0 && reject_irq_cycle < 0 && dut.irq_fast) reject_irq_cycle = cycle;
+      end
+    join
+  endtask
+
+  // A CTRL write without a command bit sets CMD_REJECTED and raises the interrupt in the
+  // same clk_fast cycle as one with two (the interface specification, Commands).
+  // IRQ_ENABLE must hold CMD_REJECTED.
+  task automatic check_rejection_cycle(string when);
+    logic [31:0] no_command [2] = '{32'h0, 32'hFFFF_FFF8};
+    int status_cycle;
+    int irq_cycle;
+    time_rejection(32'h3);
+    status_cycle = reject_status_cycle;
+    irq_cycle = reject_irq_cycle;
+    if (status_cycle < 0 || irq_cycle < 0) fail({"START with FIR_START not rejected ", when});
+    for (int n = 0; n < 2; n++) begin
+      time_rejection(no_command[n]);
+      if (reject_status_cycle != status_cycle || reject_irq_cycle != irq_cycle)
+        fail($sformatf("CTRL write of %h %s: CMD_REJECTED in cycle %0d and interrupt in cycle %0d after the access, %0d and %0d for START with FIR_START",
+                       no_command[n], when, reject_status_cycle, reject_irq_cycle, status_cycle, irq_cycle));
+    end
+    clear_status();
+  endtask
+
   task automatic wait_idle();
     int guard;
     guard = 0;
@@ -563,14 +611,27 @@
     check_rejected(CTRL, 32'h3, "START with FIR_START");
     check_rejected(CTRL, 32'h7, "three commands");
     if (arms != arms_before || fir_loads != loads_before) fail("a double command did something");
+
+    // No command bit (the interface specification, Commands)
     clear_status();
-    write(IRQ_ENABLE, 32'h0000_7F00);
+    write(IRQ_ENABLE, 32'h0000_7F00 & ~(32'h1 << CMD_REJECTED));
     write(CTRL, 32'h0);
     write(CTRL, 32'hFFFF_FFF8);
-    expect_irq(1'b0, "after a write of no command");
-    expect_status(CMD_REJECTED, 1'b0, "CMD_REJECTED after a write of no command");
+    expect_irq(1'b0, "after a write of no command without the enable");
+    expect_status(CMD_REJECTED, 1'b1, "CMD_REJECTED after a write of no command");
+    if (arms != arms_before || fir_loads != loads_before) fail("a write of no command did something");
+    write(IRQ_ENABLE, 32'h0000_2000);
+    check_ignored(CTRL, 32'h0, "CTRL of 0");
+    check_ignored(CTRL, 32'hFFFF_FFF8, "CTRL of bits 31:3 alone");
+    check_rejection_cycle("while idle");
     write(IRQ_ENABLE, 32'd0);
 
+    // One command bit whatever bits 31:3 hold
+    clear_status();
+    write(CTRL, 32'hFFFF_FFFC);
+    if (fir_loads != loads_before + 1) fail("LOAD_TAPS with bits 31:3 set gave no fir_load");
+    expect_status(CMD_REJECTED, 1'b0, "CMD_REJECTED after LOAD_TAPS with bits 31:3 set");
+
     // START with a run to completion
     solver_auto = 1'b0;
     sh_x = 5'd3;
@@ -601,6 +662,9 @@
     check_ignored(SCALE, 32'hFFFF_FFFF, "SCALE while running");
     check_ignored(CONFIG, 32'hFFFF_FFFF, "CONFIG while running");
     check_ignored(16'h0120, 32'hFFFF_FFFF, "0x0120 while running");
+    check_ignored(CTRL, 32'h0, "CTRL of 0 while running");
+    check_ignored(CTRL, 32'hFFFF_FFF8, "CTRL of bits 31:3 alone while running");
+    check_rejection_cycle("while running");
     expect_read(DELAY, 32'h0012_0034, "DELAY after a refused write");
     expect_read(SEGMENTS, 32'd7, "SEGMENTS after a refused write");
     if (shadow[3] !== 28'd0) fail("refused tap write reached the shadow set");
