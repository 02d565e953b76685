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
@@ -1057,6 +1058,256 @@
       end
   endtask
 
+  // TEST: REJECTED WRITES IN THE CYCLE OF A STATUS EVENT
+
+  localparam int RACE_GAP   = 0;
+  localparam int RACE_FRAME = 1;
+  localparam int RACE_DONE  = 2;
+
+  realtime    race_launch;      // clk_cfg falling edge that raises cfg_req
+  realtime    race_reference;   // first clk_fast rising edge after the clk_cfg edge that takes cfg_req
+  logic [5:0] race_order;       // ORDER field expected after a race
+  int         done_length;      // trigger to the first eq_tvalid of the pass, in clk_fast cycles
+
+  // Events are timed in clk_fast cycles from race_reference, which keeps the
+  // access at the same distance from them at any phase between the clocks.
+  // A clk_fast edge that meets the clk_cfg edge, to within 1 ps of rounding,
+  // is taken to miss cfg_req.
+  task automatic plan_race(input int lead);
+    realtime fast_edge;
+    realtime sample_edge;
+    @(posedge clk_fast);
+    fast_edge = $realtime;
+    @(posedge clk_cfg);
+    race_launch = $realtime + cfg_period / 2.0;
+    while (race_launch < fast_edge + real'(lead) * fast_period)
+      race_launch += cfg_period;
+    sample_edge = race_launch + cfg_period / 2.0;
+    race_reference = fast_edge + fast_period * ($floor((sample_edge - fast_edge + 1ps) / fast_period) + 1.0);
+  endtask
+
+  // Falling edge ahead of the rising edge at the offset
+  task automatic wait_race_edge(input int offset);
+    realtime target;
+    target = race_reference + (real'(offset) - 0.5) * fast_period;
+    if (target < $realtime + fast_period / 4.0) begin
+      fail($sformatf("race event at offset %0d planned too late", offset));
+      return;
+    end
+    #(target - fast_period / 4.0 - $realtime);
+    @(negedge clk_fast);
+  endtask
+
+  task automatic race_access(input bit write, input logic [15:0] address, output logic [31:0] rdata);
+    #(race_launch - cfg_period / 4.0 - $realtime);
+    @(negedge clk_cfg);
+    cfg_access(write, address, 32'hFFFFFFFF, rdata, 1'b1, 1'b1);
+  endtask
+
+  // Both TVALID rise four cycles ahead of the gap at the offset
+  task automatic gap_trial(input int offset, input bit write, input logic [15:0] address,
+                           output logic [31:0] status);
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    clear_sticky();
+    start_capture();
+    plan_race(24);
+    fork
+      begin
+        wait_race_edge(offset - 4);
+        ref_tvalid = 1'b1;
+        obs_tvalid = 1'b1;
+        wait_race_edge(offset);
+        ref_tvalid = 1'b0;
+        obs_tvalid = 1'b0;
+      end
+      race_access(write, address, rdata);
+    join
+    wait_status(32'h3, 32'h0, 20, "abort after the gap");
+    status = rdata;
+    if (write) begin
+      read_status(status);
+      expected = (32'h1 << CAPTURE_GAP) | (32'h1 << CMD_REJECTED) | (32'(race_order) << 16);
+      if (status !== expected)
+        fail($sformatf("write to 0x%04h raced with a gap at offset %0d: STATUS 0x%08h, expected 0x%08h",
+                       address, offset, status, expected));
+    end
+  endtask
+
+  // The pass waits on its last sample, and eq_tready rises for its
+  // handshake at the offset.
+  task automatic frame_trial(input int offset, input bit write, input logic [15:0] address,
+                             output logic [31:0] status);
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    int target;
+    clear_sticky();
+    arm_frame();
+    ready_hold_index = FRAME_LENGTH - 1;
+    cfg_write(ADDR_CTRL, CMD_FIR_START);
+    wait_out_index(FRAME_LENGTH - 1, 40000, "pass held on its last sample");
+    while (eq_tvalid !== 1'b1)
+      @(negedge clk_fast);
+    target = frames_done + 1;
+    plan_race(24);
+    fork
+      begin
+        wait_race_edge(offset - 1);
+        ready_hold_index = -1;
+      end
+      race_access(write, address, rdata);
+    join
+    wait_frames_done(target, 1000, "held last sample");
+    status = rdata;
+    if (write) begin
+      read_status(status);
+      expected = (32'h1 << FRAME_DONE) | (32'h1 << CMD_REJECTED) | (32'(race_order) << 16);
+      if (status !== expected)
+        fail($sformatf("write to 0x%04h raced with the last handshake at offset %0d: STATUS 0x%08h, expected 0x%08h",
+                       address, offset, status, expected));
+    end
+  endtask
+
+  // The length of an estimate depends on where the trigger falls against
+  // the divided clocks. Each trial therefore starts with rst_fast_n at the
+  // same distance ahead of the trigger, which is placed so that the pass
+  // of the estimate would begin at the offset.
+  task automatic done_trial(input int offset, input bit race, input bit write, input logic [15:0] address,
+                            output logic [31:0] status);
+    logic [31:0] rdata;
+    logic [31:0] expected;
+    rdata = 32'h0;
+    plan_race(done_length + 1800);
+
+    // Reset, case registers and START
+    wait_race_edge(offset - done_length - 1700);
+    reset_fast_pulse(8);
+    apply_case_registers();
+    expect_case_frame();
+    arm_frame();
+    start_capture();
+
+    wait_race_edge(offset - done_length - 1);
+    fork
+      drive_case_streams(-1, -1);
+      if (race)
+        race_access(write, address, rdata);
+    join
+    wait_status(32'h2, 32'h0, 400, "estimate to end");
+    wait_out_index(1, 1000, "pass of the estimate");
+    status = rdata;
+    if (write) begin
+      read_status(status);
+      expected = 32'h0;
+      expected[FIR_BUSY] = 1'b1;
+      expected[DONE] = 1'b1;
+      expected[CMD_REJECTED] = 1'b1;
+      expected[ORDER_LIMITED] = case_expect[1][0];
+      expected[TAP_SAT] = case_expect[2][0];
+      expected[21:16] = case_expect[0][5:0];
+      if (status !== expected)
+        fail($sformatf("write to 0x%04h raced with the end of an estimate at offset %0d: STATUS 0x%08h, expected 0x%08h",
+                       address, offset, status, expected));
+    end
+  endtask
+
+  task automatic race_trial(input int kind, input int offset, input bit write, input logic [15:0] address,
+                            output logic [31:0] status);
+    case (kind)
+      RACE_GAP:   gap_trial(offset, write, address, status);
+      RACE_FRAME: frame_trial(offset, write, address, status);
+      default:    done_trial(offset, 1'b1, write, address, status);
+    endcase
+  endtask
+
+  // STATUS reads between the bounds, by bisection. The result is the first
+  // offset at which the read misses the bit, so the event sets it in the
+  // cycle of the read. The bounds themselves are not tried, and a result on
+  // either of them means that the range missed the event.
+  task automatic find_race_cycle(input int kind, input int bit_index, input int low, input int high,
+                                 output int coincident);
+    logic [31:0] status;
+    int lower;
+    int upper;
+    int middle;
+    lower = low;
+    upper = high;
+    while (upper - lower > 1) begin
+      middle = (lower + upper) / 2;
+      race_trial(kind, middle, 1'b0, ADDR_STATUS, status);
+      if (status[bit_index] === 1'b1)
+        lower = middle;
+      else
+        upper = middle;
+    end
+    if (lower == low || upper == high)
+      fail($sformatf("STATUS bit %0d: reads at offsets %0d to %0d did not bracket its event", bit_index, low, high));
+    coincident = upper;
+  endtask
+
+  function automatic logic [15:0] rejected_address(input int index);
+    case (index)
+      0: return ADDR_ID;
+      1: return ADDR_CONFIG;
+      2: return ADDR_SCALE;
+      3: return 16'h000B;
+      default: return 16'hFFFF;
+    endcase
+  endfunction
+
+  // SCALE takes the result of an estimate that ends in the race
+  task automatic race_rejected_writes(input int kind, input int coincident, input int span);
+    logic [31:0] status;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] expected;
+    logic [15:0] address;
+    for (int offset = coincident - span; offset <= coincident + span; offset++) begin
+      address = rejected_address(offset - coincident + 2);
+      cfg_read(address, old_value);
+      race_trial(kind, offset, 1'b1, address, status);
+      cfg_read(address, new_value);
+      expected = (kind == RACE_DONE && address == ADDR_SCALE) ? case_expect[3][31:0] : old_value;
+      check_equal($sformatf("0x%04h after a write raced at offset %0d", address, offset), new_value, expected);
+    end
+  endtask
+
+  task automatic race_gap_write();
+    logic [31:0] status;
+    int coincident;
+    cfg_write(ADDR_DELAY, 32'h0);         // windows open at the trigger
+    read_status(status);
+    race_order = status[21:16];
+    find_race_cycle(RACE_GAP, CAPTURE_GAP, -12, 20, coincident);
+    race_rejected_writes(RACE_GAP, coincident, 2);
+  endtask
+
+  // Needs the capture and taps of a completed estimate
+  task automatic race_frame_write();
+    logic [31:0] status;
+    int coincident;
+    expect_case_frame();
+    read_status(status);
+    race_order = status[21:16];
+    find_race_cycle(RACE_FRAME, FRAME_DONE, -12, 20, coincident);
+    race_rejected_writes(RACE_FRAME, coincident, 1);
+  endtask
+
+  task automatic race_done_write();
+    logic [31:0] status;
+    int coincident;
+    load_case("zero");
+
+    // Undisturbed estimate for its length
+    done_length = 0;
+    done_trial(0, 1'b0, 1'b0, ADDR_STATUS, status);
+    done_length = cycles_between(trigger_time, first_valid_time);
+
+    find_race_cycle(RACE_DONE, DONE, 16, 80, coincident);
+    race_rejected_writes(RACE_DONE, coincident, 1);
+    wait_frame(40000, "pass of the last estimate raced with a write");
+  endtask
+
   // TEST: COMMANDS
 
   task automatic expect_rejected(input logic [15:0] address, input logic [31:0] wdata, input string what);
@@ -1382,6 +1633,26 @@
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
@@ -1658,6 +1929,30 @@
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
@@ -1678,20 +1973,36 @@
 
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
@@ -1736,6 +2047,7 @@
     expect_register(ADDR_DROP_COUNT, 32'h0005_FFFF, "DROP_COUNT saturated");
     cfg_write(ADDR_DROP_COUNT, 32'h12345678);
     expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a second write");
+    expect_status_bit(CMD_REJECTED, 1'b0, "DROP_COUNT writes");
     drive_random_streams(7, 1'b1, 1'b0);
     drive_random_streams(65540, 1'b0, 1'b1);
     wait_fast_cycles(20);
@@ -1766,6 +2078,17 @@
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
@@ -1778,6 +2101,7 @@
     value[TAP_SAT] = case_expect[2][0];
     value[21:16] = case_expect[0][5:0];
     check_equal("STATUS after estimate, deferred START and gap", sticky, value);
+    expect_register(ADDR_SCALE, case_expect[3][31:0], "SCALE of the estimate with ignored writes");
     for (k = 8; k < 15; k++)
       check_irq_bit(k, sticky[k]);
     cfg_write(ADDR_IRQ_ENABLE, 32'h0);
@@ -1805,6 +2129,7 @@
     if (test_name == "tone") begin
       test_claimed = 1'b1;
       run_case("tone", 200000);
+      race_frame_write();
       test_finished = 1'b1;
     end
   end
@@ -1815,6 +2140,7 @@
       test_claimed = 1'b1;
       run_case("zero", 200000);
       test_saturation();
+      race_done_write();
       test_finished = 1'b1;
     end
   end
@@ -1899,6 +2225,7 @@
     if (test_name == "regs") begin
       test_claimed = 1'b1;
       test_regs();
+      race_gap_write();
       test_finished = 1'b1;
     end
   end
--- a/tests/directed/tb_interface.sv
+++ b/tests/directed/tb_interface.sv
@@ -11,6 +11,8 @@
   localparam int ACK_MAX      = 8;
   localparam int IRQ_MAX      = 4;
   localparam int CFG_LEAVE    = 9;   // clk_cfg cycles from rst_cfg_n
+  localparam int CFG_OUT      = 4;   // clk_cfg edges from rst_cfg_n to the side out of reset
+  localparam int ABANDON_MAX  = 2;   // clk_cfg cycles from rst_cfg_n to cfg_ack low
   localparam int FAST_LEAVE   = 5;   // clk_cfg cycles from rst_fast_n
   localparam int FAST_RESET   = 30;  // clk_fast cycles of a fast-side reset alone
 
@@ -29,6 +31,9 @@
   localparam logic [15:0] TAP        = 16'h0100;
   localparam logic [15:0] UNLISTED   = 16'h0120;
 
+  localparam int          REVISION     = 1;
+  localparam logic [31:0] CONFIG_VALUE = 32'(MAC_LANES + 16 * REVISION);
+
   localparam logic [31:0] START     = 32'h1;
   localparam logic [31:0] FIR_START = 32'h2;
   localparam logic [31:0] LOAD_TAPS = 32'h4;
@@ -125,6 +130,25 @@
     rdata_before = cfg_rdata;
   end
 
+  // Interrupt trace, where sample n is the level after clk_cfg edge n
+  logic irq_trace      = 1'b0;
+  logic irq_trace_last = 1'b1;
+  int   irq_falls      = 0;
+  int   irq_first_low  = -1;
+  int   irq_last_low   = -1;
+
+  initial forever begin
+    @(negedge clk_cfg);
+    if (irq_trace) begin
+      if (cfg_irq !== 1'b1) begin
+        if (irq_trace_last === 1'b1) irq_falls++;
+        if (irq_first_low < 0) irq_first_low = cfg_edge;
+        irq_last_low = cfg_edge;
+      end
+      irq_trace_last = cfg_irq;
+    end
+  end
+
   // No pass is ever started, so the output stays idle
   initial forever begin
     @(posedge clk_fast);
@@ -137,20 +161,25 @@
   // in which cfg_req rises is cycle 0 and cfg_ack is seen in the cycle it rises
   int  ack_low  = 1000;
   int  ack_high = 0;
+  int  req_at   = 0;
   int  ack_at   = 0;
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
     cfg_req   = 1'b1;
     raised    = cfg_edge;
+    req_at    = raised;
 
     while (!cfg_ack) begin
       if (cfg_edge - raised == limit) begin
@@ -254,13 +283,198 @@
     fast_release = $time;
   end
 
-  // SEQUENCE
+  // TEST DATA
   logic [31:0] taps_written [3] = '{32'hDFFF_E001, 32'h3FFE_0003, 32'h0000_0005};
   logic [31:0] taps_active  [3] = '{32'h1FFF_E001, 32'hFFFE_0003, 32'h0000_0005};
   int          tap_index    [3] = '{0, 17, 31};
+  logic [15:0] ignored       [7] = '{ID, SCALE, CONFIG, 16'h000B, 16'h00FF, UNLISTED, 16'hFFFF};
+  logic [31:0] ignored_reads [7] = '{32'h4F52_5845, 32'h0, CONFIG_VALUE, 32'h0, 32'h0, 32'h0, 32'h0};
   logic [31:0] value;
   int          released;
 
+  // REGISTER MAP UNCHANGED
+  task automatic check_map(input logic loaded, input string what);
+    check_register(ID,         32'h4F52_5845, what);
+    check_register(IRQ_ENABLE, CMD_REJECTED,  what);
+    check_register(DELAY,      32'h0023_0011, what);
+    check_register(SEGMENTS,   32'h3,         what);
+    check_register(WEIGHT,     32'h1234,      what);
+    check_register(FLOOR,      32'h0042,      what);
+    check_register(DROP_COUNT, 32'h0,         what);
+    check_register(SCALE,      32'h0,         what);
+    check_register(CONFIG,     CONFIG_VALUE,  what);
+    for (int n = 0; n < 3; n++)
+      check_register(TAP + 16'(tap_index[n]), loaded ? taps_active[n] : 32'h0, what);
+  endtask
+
+  // CLEAR FOLLOWED BY A REJECTED WRITE
+  localparam int GAPS = 7;
+
+  int clear_trials [GAPS] = '{default: 0};
+  int clear_pulses [GAPS] = '{default: 0};
+
+  // The rejected write starts gap + 1 clk_cfg cycles after the clear's acknowledge
+  task automatic clear_then_reject(input logic [15:0] addr, input int gap, input string what);
+    logic [31:0] status;
+    int          clear_req;
+    int          clear_ack;
+    int          reject_ack;
+
+    // Set CMD_REJECTED well away from the previous clear
+    repeat (2 * IRQ_MAX) @(posedge clk_cfg);
+    write_register(SCALE, 32'h0);
+    check_irq(1'b1, {what, ", before the clear"});
+    if (cfg_irq !== 1'b1) return;
+    irq_falls      = 0;
+    irq_first_low  = -1;
+    irq_last_low   = -1;
+    irq_trace_last = cfg_irq;
+    irq_trace      = 1'b1;
+
+    write_register(STATUS, CMD_REJECTED);
+    clear_req = req_at;
+    clear_ack = ack_at;
+    repeat (gap) begin
+      @(posedge clk_cfg);
+      #1;
+    end
+    transfer(1'b1, addr, 32'hFFFF_FFFF, status, ACK_MAX, 1'b1);
+    reject_ack = ack_at;
+    check_irq(1'b1, what);
+    transfer(1'b0, STATUS, '0, status);
+    irq_trace = 1'b0;
+
+    if (status !== CMD_REJECTED)
+      fail($sformatf("%s: STATUS 0x%08x, expected 0x%08x", what, status, CMD_REJECTED));
+    if (irq_last_low >= reject_ack + IRQ_MAX)
+      fail($sformatf("%s: cfg_irq low %0d clk_cfg cycles after the rejected write's acknowledge",
+                     what, irq_last_low - reject_ack));
+    if (irq_first_low >= 0 && irq_first_low <= clear_req)
+      fail($sformatf("%s: cfg_irq low before the clear was requested", what));
+    if (irq_falls > 1)
+      fail($sformatf("%s: cfg_irq fell %0d times", what, irq_falls));
+    if (gap + 1 > IRQ_MAX && (irq_first_low < 0 || irq_first_low > clear_ack + IRQ_MAX))
+      fail($sformatf("%s: no low pulse by %0d clk_cfg cycles after the clear's acknowledge",
+                     what, IRQ_MAX));
+    clear_trials[gap]++;
+    if (irq_falls > 0) clear_pulses[gap]++;
+
+    write_register(STATUS, CMD_REJECTED);
+    check_irq(1'b0, {what, ", CMD_REJECTED cleared"});
+  endtask
+
+  // CLK_CFG RESET DURING A REJECTED WRITE
+  localparam int ABANDON_CYCLES = ACK_MAX + 2;
+  localparam int PHASES         = 4;
+
+  int abandon_phase [PHASES] = '{1, 2503, 5011, 7507};   // ps after the clk_cfg edge
+  int abandon_points [ABANDON_CYCLES];
+  int abandon_set    [ABANDON_CYCLES];
+  int abandon_acked;                     // points with cfg_ack high at the reset
+
+  // rst_cfg_n falls a given number of clk_cfg cycles and picoseconds after cfg_req rises.
+  // The master keeps cfg_req high until then, even past cfg_ack, so that only the reset
+  // can end the transfer.
+  task automatic abandon_write(input logic [15:0] addr, input logic [31:0] read_value,
+                               input int cycles, input int phase, input logic [31:0] levels,
+                               input string what);
+    logic [31:0] status;
+    logic        irq_settled;
+    logic        irq_moved;
+    bit          read_done;
+
+    @(posedge clk_cfg);
+    #1;
+    cfg_we    = 1'b1;
+    cfg_addr  = addr;
+    cfg_wdata = 32'hFFFF_FFFF;
+    cfg_req   = 1'b1;
+    repeat (cycles) @(posedge clk_cfg);
+    #(phase);
+    rst_cfg_n = 1'b0;
+    if (cfg_ack) abandon_acked++;
+
+    // Abandon
+    #(ABANDON_MAX * 2 * CFG_HALF);
+    if (cfg_ack !== 1'b0)
+      fail($sformatf("%s: cfg_ack high %0d clk_cfg cycles after rst_cfg_n fell", what, ABANDON_MAX));
+    cfg_req   = 1'b0;
+    cfg_we    = 1'($urandom);
+    cfg_addr  = 16'($urandom);
+    cfg_wdata = $urandom;
+    repeat (2) begin
+      @(posedge clk_cfg);
+      #1;
+      if (cfg_ack !== 1'b0) fail($sformatf("%s: cfg_ack high during rst_cfg_n", what));
+    end
+    rst_cfg_n = 1'b1;
+
+    // Interrupt settled while the first transfer out of reset reads STATUS
+    irq_moved = 1'b0;
+    read_done = 1'b0;
+    fork
+      begin
+        repeat (CFG_OUT + IRQ_MAX) @(posedge clk_cfg);
+        #1;
+        irq_settled = cfg_irq;
+        while (!read_done) begin
+          @(posedge clk_cfg);
+          #1;
+          if (!read_done && cfg_irq !== irq_settled) irq_moved = 1'b1;
+        end
+      end
+      begin
+        repeat (CFG_OUT - 1) @(posedge clk_cfg);
+        #1;
+        transfer(1'b0, STATUS, '0, status);
+        read_done = 1'b1;
+      end
+    join
+
+    if ((status & ~CMD_REJECTED) !== levels)
+      fail($sformatf("%s: STATUS 0x%08x after rst_cfg_n, expected 0x%08x and CMD_REJECTED",
+                     what, status, levels));
+    if (irq_settled !== status[13])
+      fail($sformatf("%s: cfg_irq %b %0d clk_cfg cycles after leaving rst_cfg_n, CMD_REJECTED %b",
+                     what, irq_settled, IRQ_MAX, status[13]));
+    if (irq_moved) fail($sformatf("%s: cfg_irq changed during the STATUS read", what));
+    abandon_points[cycles]++;
+    if (status[13]) abandon_set[cycles]++;
+
+    check_register(addr, read_value, what);
+    check_register(IRQ_ENABLE, CMD_REJECTED, what);
+    if (status[13]) begin
+      write_register(STATUS, CMD_REJECTED);
+      check_irq(1'b0, {what, ", CMD_REJECTED cleared"});
+    end
+  endtask
+
+  task automatic abandon_sweep(input logic [31:0] levels, input string what);
+    int point = 0;
+    string tally = "";
+    int set_total = 0;
+
+    abandon_points = '{default: 0};
+    abandon_set    = '{default: 0};
+    abandon_acked  = 0;
+    for (int cycles = 0; cycles < ABANDON_CYCLES; cycles++) begin
+      for (int p = 0; p < PHASES; p++) begin
+        abandon_write(ignored[point % 7], ignored_reads[point % 7], cycles, abandon_phase[p], levels,
+                      $sformatf("%s, write to 0x%04x, rst_cfg_n in cycle %0d + %0d ps after cfg_req",
+                                what, ignored[point % 7], cycles, abandon_phase[p]));
+        point++;
+      end
+    end
+    for (int cycles = 0; cycles < ABANDON_CYCLES; cycles++) begin
+      tally = {tally, $sformatf(" %0d/%0d", abandon_set[cycles], abandon_points[cycles])};
+      set_total += abandon_set[cycles];
+    end
+    $display("abandoned write %s: CMD_REJECTED set in %0d of %0d, clear in %0d, %0d after cfg_ack",
+             what, set_total, point, point - set_total, abandon_acked);
+    $display("abandoned write %s: set by cycle 0 to %0d:%s", what, ABANDON_CYCLES - 1, tally);
+  endtask
+
+  // SEQUENCE
   initial begin
     // Power-up reset, then a read in the first cycle after release
     repeat (5) @(posedge clk_cfg);
@@ -285,9 +499,10 @@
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
@@ -306,9 +521,35 @@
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
+    // Clear of CMD_REJECTED, then an ignored write from the next cycle on
+    for (int gap = 0; gap < GAPS; gap++)
+      for (int n = 0; n < 5; n++)
+        clear_then_reject(ignored[(gap + n) % 7], gap,
+                          $sformatf("write to 0x%04x in cycle %0d after the clear's acknowledge",
+                                    ignored[(gap + n) % 7], gap + 1));
+    for (int gap = 0; gap < GAPS; gap++)
+      $display("ignored write in cycle %0d after the clear's acknowledge: low pulse in %0d of %0d",
+               gap + 1, clear_pulses[gap], clear_trials[gap]);
+
+    // Ignored writes abandoned by rst_cfg_n while idle
+    abandon_sweep(32'h0, "while idle");
+    check_map(1'b0, "after the idle rst_cfg_n sweep");
+    write_register(IRQ_ENABLE, 32'h0);
 
     // Taps through the shadow set
     for (int n = 0; n < 3; n++) write_register(TAP + 16'(tap_index[n]), taps_written[n]);
@@ -341,6 +582,16 @@
     write_register(CTRL, FIR_START);
     check_rejected(1'b1, "FIR_START during an estimate");
     check_register(TAP, taps_active[0], "active tap during an estimate");
+    for (int n = 0; n < 7; n++) begin
+      write_register(ignored[n], 32'hFFFF_FFFF);
+      check_irq(1'b1, $sformatf("write to 0x%04x during an estimate", ignored[n]));
+      check_rejected(1'b1, $sformatf("write to 0x%04x during an estimate", ignored[n]));
+    end
+    wait_status(ESTIMATE_BUSY, ESTIMATE_BUSY, "estimate after the ignored writes");
+
+    // Ignored writes abandoned by rst_cfg_n with capture armed
+    abandon_sweep(CAPTURE_BUSY | ESTIMATE_BUSY, "during an estimate");
+    check_map(1'b1, "after the rst_cfg_n sweep during an estimate");
 
     // Trigger, then a gap in the reference window
     drive_valid(1'b1, 1'b1, 1);
@@ -356,6 +607,7 @@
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
