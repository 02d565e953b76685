--- a/rtl/orxeq_regs.sv
+++ b/rtl/orxeq_regs.sv
@@ -48,6 +48,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h4F52_5845;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // HANDSHAKE AND CROSSING
   logic        access;
@@ -86,6 +87,7 @@
   logic select_drop_count;
   logic select_tap;
   logic select_static;
+  logic select_writable;
   logic write;
 
   assign select_ctrl       = access_addr == 16'h0001;
@@ -98,6 +100,8 @@
   assign select_drop_count = access_addr == 16'h0008;
   assign select_tap        = access_addr[15:5] == 11'h008;
   assign select_static     = select_delay | select_segments | select_weight | select_floor;
+  assign select_writable   = select_ctrl | select_status | select_irq_enable | select_static
+                           | select_drop_count | select_tap;
 
   assign write = access & access_we;
 
@@ -134,7 +138,8 @@
   assign rejected = (write & select_ctrl & (command != 3'b000) & ~command_single)
                   | (write_ctrl & ~start_accept & ~fir_start_accept & ~load_accept)
                   | (write & select_static & estimate_blocked)
-                  | (write & select_tap & estimate_blocked);
+                  | (write & select_tap & estimate_blocked)
+                  | (write & ~select_writable);
 
   // ESTIMATE SEQUENCER
   logic       arm;
@@ -366,7 +371,7 @@
         16'h0007: access_rdata = {16'd0, floor};
         16'h0008: access_rdata = {obs_drop_count, ref_drop_count};
         16'h0009: access_rdata = {19'd0, scale_p, 3'd0, scale_x};
-        16'h000A: access_rdata = {30'd0, lanes};
+        16'h000A: access_rdata = {24'd0, REVISION, 2'd0, lanes};
         default:  access_rdata = 32'd0;
       endcase
     end
--- a/tb/orxeq_tb.sv
+++ b/tb/orxeq_tb.sv
@@ -17,6 +17,7 @@
   localparam logic [15:0] ADDR_TAP        = 16'h0100;
 
   localparam logic [31:0] ID_VALUE = 32'h4F525845;
+  localparam logic [3:0]  REVISION = 4'd1;       // CONFIG bits 7:4
 
   localparam logic [31:0] CMD_START     = 32'h1;
   localparam logic [31:0] CMD_FIR_START = 32'h2;
@@ -744,8 +745,8 @@
     expect_register(ADDR_DROP_COUNT, 32'h0, {what, " DROP_COUNT"});
     expect_register(ADDR_SCALE, 32'h0, {what, " SCALE"});
     cfg_read(ADDR_CONFIG, value);
-    if (value < 1 || value > 3)
-      fail($sformatf("%s CONFIG: read 0x%08h, expected 1 to 3", what, value));
+    if (value[1:0] == 2'd0 || value[7:4] !== REVISION || {value[31:8], value[3:2]} !== '0)
+      fail($sformatf("%s CONFIG: read 0x%08h, expected lanes 1 to 3 and REVISION %0d", what, value, REVISION));
     for (k = 0; k < 32; k++)
       expect_register(ADDR_TAP + 16'(k), 32'h0, $sformatf("%s TAP[%0d]", what, k));
     if (cfg_irq !== 1'b0)
@@ -1382,6 +1383,26 @@
         check_equal("read in the first cycle after rst_fast_n", rdata, 32'h7);
       end
     join
+
+    // Ignored writes started in the reset
+    for (int n = 0; n < 2; n++) begin
+      fork
+        reset_fast_pulse(40);
+        begin
+          wait_fast_cycles(10);
+          cfg_access(1'b1, n == 0 ? ADDR_SCALE : 16'h000B, 32'hFFFFFFFF, rdata, 1'b0);
+          if (cycles_between(fast_release_time, ack_rise_time) < 3)
+            fail("cfg_ack rose before the fast side left reset");
+        end
+      join
+      read_status(status);
+      check_equal("STATUS after an ignored write started during rst_fast_n", status, 32'h1 << CMD_REJECTED);
+      cfg_write(ADDR_IRQ_ENABLE, 32'h1 << CMD_REJECTED);
+      expect_irq_after_ack(1'b1, "CMD_REJECTED of a write started during rst_fast_n");
+      cfg_write(ADDR_STATUS, 32'h1 << CMD_REJECTED);
+      cfg_write(ADDR_IRQ_ENABLE, 32'h0);
+    end
+
     // Long enough for the aborted estimate to have finished had it gone on
     while ($realtime < reset_time + 50000.0 * fast_period)
       @(posedge clk_fast);
@@ -1658,6 +1679,30 @@
     end
   endtask
 
+  // The STATUS change is made before cfg_ack rises, and cfg_irq follows it
+  // within 4 clk_cfg cycles.
+  task automatic expect_irq_after_ack(input bit expected, input string what);
+    while ($realtime < ack_rise_time + 4.0 * cfg_period)
+      @(negedge clk_cfg);
+    if (cfg_irq !== expected)
+      fail($sformatf("%s: cfg_irq is %b", what, cfg_irq));
+  endtask
+
+  // IRQ_ENABLE must hold CMD_REJECTED alone, with every other sticky bit clear.
+  task automatic expect_ignored_write(input logic [15:0] address, input logic [31:0] wdata, input string what);
+    logic [31:0] old_value;
+    logic [31:0] status;
+    cfg_read(address, old_value);
+    cfg_write(ADDR_STATUS, 32'h1 << CMD_REJECTED);
+    expect_irq_after_ack(1'b0, {"clear ahead of the ", what});
+    cfg_write(address, wdata);
+    expect_irq_after_ack(1'b1, what);
+    read_status(status);
+    if ((status & STICKY_MASK) !== (32'h1 << CMD_REJECTED))
+      fail($sformatf("%s: STATUS 0x%08h, expected CMD_REJECTED alone", what, status));
+    expect_register(address, old_value, {"value after the ", what});
+  endtask
+
   task automatic gap_abort_quickly();
     @(negedge clk_fast);
     ref_tvalid = 1'b1;
@@ -1678,20 +1723,36 @@
 
     // Reset values and unlisted addresses
     check_reset_values("after reset");
+    cfg_write(ADDR_IRQ_ENABLE, 32'h1 << CMD_REJECTED);
     expect_register(16'h000B, 32'h0, "address 0x000B");
     expect_register(16'h00FF, 32'h0, "address 0x00FF");
     expect_register(16'h0120, 32'h0, "address 0x0120");
     expect_register(16'hFFFF, 32'h0, "address 0xFFFF");
-    cfg_write(16'h000B, 32'hFFFFFFFF);
-    cfg_write(16'h00FF, 32'hFFFFFFFF);
-    cfg_write(16'h0120, 32'hFFFFFFFF);
-    cfg_write(16'h8004, 32'hFFFFFFFF);
-    cfg_write(16'hFFFF, 32'hFFFFFFFF);
-    cfg_write(ADDR_ID, 32'h0);
-    cfg_write(ADDR_SCALE, 32'hFFFFFFFF);
-    cfg_write(ADDR_CONFIG, 32'hFFFFFFFF);
+    expect_register(ADDR_STATUS, 32'h0, "STATUS after reads of unlisted addresses");
+    expect_irq_after_ack(1'b0, "reads of unlisted addresses");
+
+    // Ignored writes
+    expect_ignored_write(16'h000B, 32'hFFFFFFFF, "address 0x000B write");
+    expect_ignored_write(16'h00FF, 32'hFFFFFFFF, "address 0x00FF write");
+    expect_ignored_write(16'h0120, 32'hFFFFFFFF, "address 0x0120 write");
+    expect_ignored_write(16'h8004, 32'hFFFFFFFF, "address 0x8004 write");
+    expect_ignored_write(16'hFFFF, 32'hFFFFFFFF, "address 0xFFFF write");
+    expect_ignored_write(ADDR_ID, 32'h0, "ID write");
+    expect_ignored_write(ADDR_SCALE, 32'hFFFFFFFF, "SCALE write");
+    expect_ignored_write(ADDR_CONFIG, 32'hFFFFFFFF, "CONFIG write");
+
+    // Clear of CMD_REJECTED with an ignored write right behind it
+    cfg_write(ADDR_STATUS, 32'h1 << CMD_REJECTED);
+    cfg_access(1'b1, ADDR_CONFIG, 32'h0, value, 1'b1, 1'b1);
+    expect_irq_after_ack(1'b1, "CONFIG write right after a clear of CMD_REJECTED");
+    read_status(status);
+    check_equal("STATUS after a clear and an ignored write at once", status, 32'h1 << CMD_REJECTED);
+
     cfg_write(ADDR_STATUS, 32'hFFFFFFFF);
     cfg_write(ADDR_CTRL, 32'h0);
+    expect_irq_after_ack(1'b0, "CTRL write of 0");
+    expect_register(ADDR_STATUS, 32'h0, "STATUS after a CTRL write of 0");
+    cfg_write(ADDR_IRQ_ENABLE, 32'h0);
     check_reset_values("after writes to read-only and unlisted addresses");
 
     // Write masks
@@ -1736,6 +1797,7 @@
     expect_register(ADDR_DROP_COUNT, 32'h0005_FFFF, "DROP_COUNT saturated");
     cfg_write(ADDR_DROP_COUNT, 32'h12345678);
     expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a second write");
+    expect_status_bit(CMD_REJECTED, 1'b0, "DROP_COUNT writes");
     drive_random_streams(7, 1'b1, 1'b0);
     drive_random_streams(65540, 1'b0, 1'b1);
     wait_fast_cycles(20);
@@ -1766,6 +1828,17 @@
     ready_hold_index = 100;
     start_capture();
     drive_case_streams(-1, -1);
+
+    // Ignored writes while the estimate runs
+    cfg_write(ADDR_IRQ_ENABLE, 32'h1 << CMD_REJECTED);
+    expect_ignored_write(ADDR_ID, 32'h0, "ID write during an estimate");
+    expect_ignored_write(ADDR_SCALE, 32'hFFFFFFFF, "SCALE write during an estimate");
+    expect_ignored_write(ADDR_CONFIG, 32'hFFFFFFFF, "CONFIG write during an estimate");
+    expect_ignored_write(16'h0120, 32'hFFFFFFFF, "address 0x0120 write during an estimate");
+    expect_status_bit(ESTIMATE_BUSY, 1'b1, "ignored writes during an estimate");
+    cfg_write(ADDR_STATUS, 32'h1 << CMD_REJECTED);
+    cfg_write(ADDR_IRQ_ENABLE, 32'h0);
+
     wait_out_index(100, 200000, "regs: pass");
     cfg_write(ADDR_CTRL, CMD_START);
     ready_hold_index = -1;
@@ -1778,6 +1851,7 @@
     value[TAP_SAT] = case_expect[2][0];
     value[21:16] = case_expect[0][5:0];
     check_equal("STATUS after estimate, deferred START and gap", sticky, value);
+    expect_register(ADDR_SCALE, case_expect[3][31:0], "SCALE of the estimate with ignored writes");
     for (k = 8; k < 15; k++)
       check_irq_bit(k, sticky[k]);
     cfg_write(ADDR_IRQ_ENABLE, 32'h0);
--- a/tests/directed/tb_interface.sv
+++ b/tests/directed/tb_interface.sv
@@ -29,6 +29,9 @@
   localparam logic [15:0] TAP        = 16'h0100;
   localparam logic [15:0] UNLISTED   = 16'h0120;
 
+  localparam int          REVISION     = 1;
+  localparam logic [31:0] CONFIG_VALUE = 32'(MAC_LANES + 16 * REVISION);
+
   localparam logic [31:0] START     = 32'h1;
   localparam logic [31:0] FIR_START = 32'h2;
   localparam logic [31:0] LOAD_TAPS = 32'h4;
@@ -141,11 +144,14 @@
   time ack_time = 0;
 
   task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
-                          output logic [31:0] rdata, input int limit = ACK_MAX);
+                          output logic [31:0] rdata, input int limit = ACK_MAX,
+                          input bit at_once = 1'b0);
     int raised;
 
-    @(posedge clk_cfg);
-    #1;
+    if (!at_once) begin
+      @(posedge clk_cfg);
+      #1;
+    end
     cfg_we    = write;
     cfg_addr  = addr;
     cfg_wdata = wdata;
@@ -258,6 +264,8 @@
   logic [31:0] taps_written [3] = '{32'hDFFF_E001, 32'h3FFE_0003, 32'h0000_0005};
   logic [31:0] taps_active  [3] = '{32'h1FFF_E001, 32'hFFFE_0003, 32'h0000_0005};
   int          tap_index    [3] = '{0, 17, 31};
+  logic [15:0] ignored       [7] = '{ID, SCALE, CONFIG, 16'h000B, 16'h00FF, UNLISTED, 16'hFFFF};
+  logic [31:0] ignored_reads [7] = '{32'h4F52_5845, 32'h0, CONFIG_VALUE, 32'h0, 32'h0, 32'h0, 32'h0};
   logic [31:0] value;
   int          released;
 
@@ -285,9 +293,10 @@
     check_register(FLOOR,      32'h10,        "reset");
     check_register(DROP_COUNT, 32'h0,         "reset");
     check_register(SCALE,      32'h0,         "reset");
-    check_register(CONFIG,     MAC_LANES,     "reset");
+    check_register(CONFIG,     CONFIG_VALUE,  "reset");
     check_register(UNLISTED,   32'h0,         "reset");
     for (int k = 0; k < 32; k++) check_register(TAP + 16'(k), 32'h0, "reset");
+    check_register(STATUS,     32'h0,         "after the reads");
     if (cfg_irq !== 1'b0) fail("cfg_irq high after reset");
 
     // Drops while idle
@@ -306,9 +315,29 @@
     check_register(SEGMENTS, 32'h3,         "static write");
     check_register(WEIGHT,   32'h1234,      "static write");
     check_register(FLOOR,    32'h0042,      "static write");
+    check_rejected(1'b0, "static writes while idle");
     write_register(UNLISTED, 32'hFFFF_FFFF);
     check_register(UNLISTED, 32'h0, "unlisted write");
-    check_rejected(1'b0, "writes while idle");
+    check_rejected(1'b1, "unlisted write while idle");
+
+    // Ignored writes raise the interrupt
+    write_register(IRQ_ENABLE, CMD_REJECTED);
+    for (int n = 0; n < 7; n++) begin
+      write_register(ignored[n], 32'hFFFF_FFFF);
+      check_irq(1'b1, $sformatf("write to 0x%04x", ignored[n]));
+      check_register(ignored[n], ignored_reads[n], "ignored write");
+      check_rejected(1'b1, $sformatf("write to 0x%04x", ignored[n]));
+      check_irq(1'b0, "CMD_REJECTED cleared");
+    end
+
+    // Clear of CMD_REJECTED with an ignored write in the next cycle
+    write_register(SCALE, 32'h0);
+    write_register(STATUS, CMD_REJECTED);
+    transfer(1'b1, CONFIG, 32'h0, value, ACK_MAX, 1'b1);
+    check_irq(1'b1, "write right after the clear");
+    check_rejected(1'b1, "write right after the clear");
+    check_irq(1'b0, "CMD_REJECTED cleared");
+    write_register(IRQ_ENABLE, 32'h0);
 
     // Taps through the shadow set
     for (int n = 0; n < 3; n++) write_register(TAP + 16'(tap_index[n]), taps_written[n]);
@@ -341,6 +370,12 @@
     write_register(CTRL, FIR_START);
     check_rejected(1'b1, "FIR_START during an estimate");
     check_register(TAP, taps_active[0], "active tap during an estimate");
+    for (int n = 0; n < 7; n++) begin
+      write_register(ignored[n], 32'hFFFF_FFFF);
+      check_irq(1'b1, $sformatf("write to 0x%04x during an estimate", ignored[n]));
+      check_rejected(1'b1, $sformatf("write to 0x%04x during an estimate", ignored[n]));
+    end
+    wait_status(ESTIMATE_BUSY, ESTIMATE_BUSY, "estimate after the ignored writes");
 
     // Trigger, then a gap in the reference window
     drive_valid(1'b1, 1'b1, 1);
@@ -356,6 +391,7 @@
     write_register(CTRL, START | FIR_START);
     check_rejected(1'b1, "two command bits");
     write_register(CTRL, 32'h0);
+    check_irq(1'b0, "empty command");
     check_rejected(1'b0, "empty command");
 
     // Fast-side reset alone, with a transfer started inside it
--- a/tests/unit/regs/tb_regs.sv
+++ b/tests/unit/regs/tb_regs.sv
@@ -112,6 +112,9 @@
   localparam logic [15:0] CONFIG     = 16'h000A;
   localparam logic [15:0] TAP        = 16'h0100;
 
+  localparam int          REVISION     = 1;
+  localparam logic [31:0] CONFIG_VALUE = 32'(MAC_LANES + 16 * REVISION);
+
   localparam int CAPTURE_BUSY   = 0;
   localparam int ESTIMATE_BUSY  = 1;
   localparam int FIR_BUSY       = 2;
@@ -264,10 +267,13 @@
   // TRANSFERS
   bit check_length = 1'b1;
 
-  task automatic transfer(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit ok);
+  task automatic transfer(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit ok,
+                          input bit at_once = 1'b0);
     int cycles;
-    @(posedge clk_cfg);
-    #1;
+    if (!at_once) begin
+      @(posedge clk_cfg);
+      #1;
+    end
     cfg_req   = 1'b1;
     cfg_we    = we;
     cfg_addr  = addr;
@@ -294,10 +300,10 @@
     end
   endtask
 
-  task automatic write(logic [15:0] addr, logic [31:0] data);
+  task automatic write(logic [15:0] addr, logic [31:0] data, bit at_once = 1'b0);
     logic [31:0] unused;
     bit ok;
-    transfer(1'b1, addr, data, unused, ok);
+    transfer(1'b1, addr, data, unused, ok, at_once);
   endtask
 
   task automatic read(logic [15:0] addr, output logic [31:0] data);
@@ -348,13 +354,27 @@
     expect_read(FLOOR, 32'h10, "FLOOR");
     expect_read(DROP_COUNT, 32'd0, "DROP_COUNT");
     expect_read(SCALE, 32'd0, "SCALE");
-    expect_read(CONFIG, 32'(MAC_LANES), "CONFIG");
+    expect_read(CONFIG, CONFIG_VALUE, "CONFIG");
     expect_read(TAP + 16'd0, 32'd0, "TAP[0]");
     expect_read(TAP + 16'd31, 32'd0, "TAP[31]");
     if (est_run || cap_busy) fail("estimate running after reset");
   endtask
 
   // REGISTERS
+  // IRQ_ENABLE must hold CMD_REJECTED alone, with every other sticky bit clear.
+  task automatic check_ignored(logic [15:0] addr, logic [31:0] data, string name);
+    logic [31:0] old_value;
+    logic [31:0] status;
+    clear_status();
+    read(addr, old_value);
+    expect_irq(1'b0, {"before the write to ", name});
+    write(addr, data);
+    expect_irq(1'b1, {"after the write to ", name});
+    read(STATUS, status);
+    if ((status & 32'h0000_7F00) !== 32'h0000_2000) fail($sformatf("STATUS %h after the write to %s", status, name));
+    expect_read(addr, old_value, name);
+  endtask
+
   task automatic check_registers();
     logic [31:0] data;
 
@@ -381,22 +401,32 @@
     if (floor !== 16'h9ABC) fail("floor output");
 
     // Read-only and unlisted addresses
-    write(ID, 32'd0);
-    write(SCALE, 32'hFFFF_FFFF);
-    write(CONFIG, 32'hFFFF_FFFF);
-    write(16'h000B, 32'hFFFF_FFFF);
-    write(16'h0120, 32'hFFFF_FFFF);
-    write(16'hFFFF, 32'hFFFF_FFFF);
+    write(IRQ_ENABLE, 32'h0000_2000);
+    check_ignored(ID, 32'd0, "ID");
+    check_ignored(SCALE, 32'hFFFF_FFFF, "SCALE");
+    check_ignored(CONFIG, 32'hFFFF_FFFF, "CONFIG");
+    check_ignored(16'h000B, 32'hFFFF_FFFF, "0x000B");
+    check_ignored(16'h00FF, 32'hFFFF_FFFF, "0x00FF");
+    check_ignored(16'h0120, 32'hFFFF_FFFF, "0x0120");
+    check_ignored(16'h8104, 32'hFFFF_FFFF, "0x8104");
+    check_ignored(16'hFFFF, 32'hFFFF_FFFF, "0xFFFF");
+
+    // Clear of CMD_REJECTED with an ignored write in the next cycle
+    write(STATUS, 32'h0000_2000);
+    write(16'h00FF, 32'hFFFF_FFFF, 1'b1);
+    expect_irq(1'b1, "after a clear and an ignored write at once");
+    write(IRQ_ENABLE, 32'd0);
     expect_read(ID, 32'h4F52_5845, "ID");
     expect_read(SCALE, 32'd0, "SCALE");
-    expect_read(CONFIG, 32'(MAC_LANES), "CONFIG");
+    expect_read(CONFIG, CONFIG_VALUE, "CONFIG");
     expect_read(16'h000B, 32'd0, "0x000B");
     expect_read(16'h00FF, 32'd0, "0x00FF");
     expect_read(16'h0120, 32'd0, "0x0120");
     expect_read(16'h8104, 32'd0, "0x8104");
     expect_read(16'hFFFF, 32'd0, "0xFFFF");
     expect_read(CTRL, 32'd0, "CTRL");
-    expect_status(CMD_REJECTED, 1'b0, "CMD_REJECTED");
+    expect_status(CMD_REJECTED, 1'b1, "CMD_REJECTED");
+    clear_status();
 
     // Taps go to the shadow set and read back from the active set
     write(TAP + 16'd5, 32'hC001_2003);
@@ -432,6 +462,7 @@
     expect_read(DROP_COUNT, 32'h0005_FFFF, "DROP_COUNT saturated");
     write(DROP_COUNT, 32'd0);
     expect_read(DROP_COUNT, 32'd0, "DROP_COUNT cleared");
+    expect_status(CMD_REJECTED, 1'b0, "CMD_REJECTED after the DROP_COUNT clear");
   endtask
 
   // STICKY STATUS AND INTERRUPT
@@ -533,9 +564,12 @@
     check_rejected(CTRL, 32'h7, "three commands");
     if (arms != arms_before || fir_loads != loads_before) fail("a double command did something");
     clear_status();
+    write(IRQ_ENABLE, 32'h0000_7F00);
     write(CTRL, 32'h0);
     write(CTRL, 32'hFFFF_FFF8);
+    expect_irq(1'b0, "after a write of no command");
     expect_status(CMD_REJECTED, 1'b0, "CMD_REJECTED after a write of no command");
+    write(IRQ_ENABLE, 32'd0);
 
     // START with a run to completion
     solver_auto = 1'b0;
@@ -562,6 +596,11 @@
     check_rejected(WEIGHT, 32'h0000_0001, "WEIGHT while running");
     check_rejected(FLOOR, 32'h0000_0001, "FLOOR while running");
     check_rejected(TAP + 16'd3, 32'h0000_0001, "TAP while running");
+    write(IRQ_ENABLE, 32'h0000_2000);
+    check_ignored(ID, 32'd0, "ID while running");
+    check_ignored(SCALE, 32'hFFFF_FFFF, "SCALE while running");
+    check_ignored(CONFIG, 32'hFFFF_FFFF, "CONFIG while running");
+    check_ignored(16'h0120, 32'hFFFF_FFFF, "0x0120 while running");
     expect_read(DELAY, 32'h0012_0034, "DELAY after a refused write");
     expect_read(SEGMENTS, 32'd7, "SEGMENTS after a refused write");
     if (shadow[3] !== 28'd0) fail("refused tap write reached the shadow set");
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [15:0] ADDR_CONFIG     = 16'h000A;
 
   localparam logic [31:0] ID_VALUE     = 32'h4F525845;
+  localparam logic [31:0] REVISION     = 32'h1;
   localparam logic [31:0] IRQ_ALL      = 32'h00007F00;
   localparam logic [31:0] CMD_START    = 32'h1;
   localparam logic [31:0] CAPTURE_BUSY = 32'h1;
@@ -205,7 +206,7 @@
     read_expect("STATUS", ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);
     read_expect("ID", ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
     read_expect("SCALE", ADDR_SCALE, 32'hFFFF_FFFF, 32'h0);
-    read_expect("CONFIG", ADDR_CONFIG, 32'hFFFF_FFFF, MAC_LANES);
+    read_expect("CONFIG", ADDR_CONFIG, 32'hFFFF_FFFF, MAC_LANES + (REVISION << 4));
 
     write("IRQ_ENABLE", ADDR_IRQ_ENABLE, IRQ_ALL);
     read_expect("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL);
