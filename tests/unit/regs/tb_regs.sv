// Unit testbench of the register port, its crossing and the estimate sequencer.
`timescale 1ps / 1ps
module tb_regs #(
  parameter int MAC_LANES = 2
);

  localparam int FAST_HALF = 444;
  localparam int CFG_HALF  = 5017;

  logic clk_fast = 1'b0;
  logic clk_cfg  = 1'b0;
  logic rst_fast_n = 1'b0;
  logic rst_cfg_n  = 1'b0;

  always #FAST_HALF clk_fast = ~clk_fast;

  initial begin
    #1234;
    forever #CFG_HALF clk_cfg = ~clk_cfg;
  end

  logic clk_div2;
  logic clk_div4;
  logic clk_cfg_gated;
  logic rst_fast;
  logic rst_div2;
  logic rst_div4;
  logic rst_cfg;
  logic div2_edge_next;
  logic div4_edge_next;
  logic cfg_running;

  orxeq_clkrst u_clkrst (
    .clk_fast      (clk_fast),
    .clk_cfg       (clk_cfg),
    .rst_fast_n    (rst_fast_n),
    .rst_cfg_n     (rst_cfg_n),
    .test_mode     (1'b0),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .clk_cfg_gated (clk_cfg_gated),
    .rst_fast      (rst_fast),
    .rst_div2      (rst_div2),
    .rst_div4      (rst_div4),
    .rst_cfg       (rst_cfg),
    .div2_edge_next(div2_edge_next),
    .div4_edge_next(div4_edge_next),
    .cfg_running   (cfg_running)
  );

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;

  logic        cap_arm;
  logic [7:0]  ref_delay;
  logic [7:0]  obs_delay;
  logic        cap_busy = 1'b0;
  logic        cap_gap = 1'b0;
  logic        ref_dropped = 1'b0;
  logic        obs_dropped = 1'b0;
  logic        est_run;
  logic [2:0]  segments;
  logic [15:0] weight;
  logic [15:0] floor;
  logic [4:0]  sh_x = '0;
  logic [4:0]  sh_p = '0;
  logic        solve_done = 1'b0;
  logic [5:0]  order = '0;
  logic        order_limited = 1'b0;
  logic        tap_sat = 1'b0;
  logic        fir_load;
  logic        fir_start;
  logic        sw_tap_wr;
  logic [4:0]  sw_tap_index;
  logic [27:0] sw_tap_wdata;
  logic [27:0] sw_tap_rdata;
  logic        fir_busy;
  logic        fir_reading;
  logic        load_pending = 1'b0;
  logic        frame_done;

  orxeq_regs #(
    .MAC_LANES(MAC_LANES)
  ) dut (
    .clk_cfg(clk_cfg_gated),
    .*
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 40) $display("FAIL at %0t: %s", $time, text);
  endtask

  // REGISTER MAP
  localparam logic [15:0] ID         = 16'h0000;
  localparam logic [15:0] CTRL       = 16'h0001;
  localparam logic [15:0] STATUS     = 16'h0002;
  localparam logic [15:0] IRQ_ENABLE = 16'h0003;
  localparam logic [15:0] DELAY      = 16'h0004;
  localparam logic [15:0] SEGMENTS   = 16'h0005;
  localparam logic [15:0] WEIGHT     = 16'h0006;
  localparam logic [15:0] FLOOR      = 16'h0007;
  localparam logic [15:0] DROP_COUNT = 16'h0008;
  localparam logic [15:0] SCALE      = 16'h0009;
  localparam logic [15:0] CONFIG     = 16'h000A;
  localparam logic [15:0] TAP        = 16'h0100;

  localparam int CAPTURE_BUSY   = 0;
  localparam int ESTIMATE_BUSY  = 1;
  localparam int FIR_BUSY       = 2;
  localparam int START_PENDING  = 3;
  localparam int LOAD_PENDING   = 4;
  localparam int DONE           = 8;
  localparam int FRAME_DONE     = 9;
  localparam int ORDER_LIMITED  = 10;
  localparam int TAP_SAT        = 11;
  localparam int CAPTURE_GAP    = 12;
  localparam int CMD_REJECTED   = 13;
  localparam int START_DEFERRED = 14;

  // FIR MODEL
  logic [27:0] shadow [32];
  logic [27:0] active [32];
  int          fir_loads = 0;
  int          fir_starts = 0;
  int          tap_writes = 0;

  assign sw_tap_rdata = active[sw_tap_index];

  // A started pass reads for 20 cycles and ends after 40
  logic manual_busy = 1'b0;
  logic manual_reading = 1'b0;
  logic manual_frame_done = 1'b0;
  logic pass_busy = 1'b0;
  logic pass_reading = 1'b0;
  logic pass_frame_done = 1'b0;
  bit   pass_held = 1'b0;
  int   pass_timer = 0;

  assign fir_busy    = manual_busy | pass_busy;
  assign fir_reading = manual_reading | pass_reading;
  assign frame_done  = manual_frame_done | pass_frame_done;

  always @(posedge clk_fast) begin
    pass_frame_done <= 1'b0;
    if (rst_fast) begin
      pass_busy    <= 1'b0;
      pass_reading <= 1'b0;
      pass_held    <= 1'b0;
    end else if (pass_busy) begin
      pass_timer <= pass_timer + 1;
      if (fir_start) pass_held <= 1'b1;
      if (pass_timer == 20) pass_reading <= 1'b0;
      if (pass_timer == 40) begin
        pass_frame_done <= 1'b1;
        pass_busy <= 1'b0;
      end
    end else if ((fir_start || pass_held) && !manual_busy) begin
      pass_busy    <= 1'b1;
      pass_reading <= 1'b1;
      pass_held    <= 1'b0;
      pass_timer   <= 0;
    end else if (fir_start) begin
      pass_held <= 1'b1;
    end
  end

  always @(posedge clk_fast) begin
    if (rst_fast) begin
      for (int k = 0; k < 32; k++) begin
        shadow[k] <= '0;
        active[k] <= '0;
      end
    end else begin
      if (sw_tap_wr) begin
        shadow[sw_tap_index] <= sw_tap_wdata;
        tap_writes <= tap_writes + 1;
      end
      if (fir_load) begin
        active <= shadow;
        fir_loads <= fir_loads + 1;
      end
      if (fir_start) fir_starts <= fir_starts + 1;
    end
  end

  // CAPTURE AND SOLVER MODELS
  int  arms = 0;
  bit  capture_auto = 1'b1;
  bit  capture_gap_mode = 1'b0;
  int  capture_timer = 0;
  bit  solver_auto = 1'b1;
  int  solver_timer = 0;
  int  run_low_timer = 0;

  always @(posedge clk_fast) begin
    cap_gap <= 1'b0;
    if (cap_arm) begin
      arms <= arms + 1;
      if (capture_auto) begin
        cap_busy <= 1'b1;
        capture_timer <= 0;
      end
    end else if (cap_busy) begin
      capture_timer <= capture_timer + 1;
      if (capture_gap_mode && capture_timer == 10) begin
        cap_gap  <= 1'b1;
        cap_busy <= 1'b0;
      end else if (!capture_gap_mode && capture_timer == 30) begin
        cap_busy <= 1'b0;
      end
    end
    if (rst_fast) cap_busy <= 1'b0;

    // solve_done falls a few cycles after est_run, as on clk_div4
    if (est_run) begin
      solver_timer <= solver_timer + 1;
      run_low_timer <= 0;
      if (solver_auto && solver_timer == 60) solve_done <= 1'b1;
    end else begin
      solver_timer <= 0;
      run_low_timer <= run_low_timer + 1;
      if (run_low_timer == 3) solve_done <= 1'b0;
    end
  end

  // HANDSHAKE MONITOR
  logic        req_at_edge = 1'b0;
  logic        ack_last = 1'b0;
  logic [31:0] rdata_last;

  always @(posedge clk_cfg) begin
    #2;
    if (cfg_ack && !ack_last && !req_at_edge) fail("cfg_ack raised without cfg_req");
    if (cfg_ack && ack_last && cfg_rdata !== rdata_last) fail("cfg_rdata changed while cfg_ack is high");
    ack_last = cfg_ack;
    rdata_last = cfg_rdata;
    req_at_edge = cfg_req;
  end

  // The read holding register must be settled when the cfg side takes it,
  // because its bits cross without synchronizers.
  time         hold_change = 0;
  logic [31:0] hold_last = '0;

  always @(posedge clk_fast) begin
    #1;
    if (dut.u_crossing.hold_rdata !== hold_last) hold_change = $time;
    hold_last = dut.u_crossing.hold_rdata;
  end

  always @(posedge clk_cfg_gated) begin
    if (dut.u_crossing.cfg_state == 2'b01 && dut.u_crossing.ack_synced && $time - hold_change < 4 * FAST_HALF)
      fail($sformatf("read data taken %0d ps after it changed", $time - hold_change));
  end

  // TRANSFERS
  bit check_length = 1'b1;

  task automatic transfer(bit we, logic [15:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit ok);
    int cycles;
    @(posedge clk_cfg);
    #1;
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cycles    = 0;
    ok        = 1'b0;
    while (cycles < 200) begin
      @(posedge clk_cfg);
      #1;
      cycles++;
      if (cfg_ack) begin
        ok = 1'b1;
        break;
      end
    end
    rdata = cfg_rdata;
    if (!ok) fail($sformatf("no cfg_ack for address %h", addr));
    if (ok && check_length && (cycles < 4 || cycles > 8)) fail($sformatf("transfer took %0d cycles", cycles));
    if (ok && we && rdata !== 32'd0) fail("write returned nonzero cfg_rdata");
    cfg_req = 1'b0;
    while (cfg_ack) begin
      @(posedge clk_cfg);
      #1;
    end
  endtask

  task automatic write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    transfer(1'b1, addr, data, unused, ok);
  endtask

  task automatic read(logic [15:0] addr, output logic [31:0] data);
    bit ok;
    transfer(1'b0, addr, 32'd0, data, ok);
  endtask

  task automatic expect_read(logic [15:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected) fail($sformatf("%s read %h, expected %h", name, data, expected));
  endtask

  task automatic expect_status(int bit_index, logic value, string name);
    logic [31:0] data;
    read(STATUS, data);
    if (data[bit_index] !== value) fail($sformatf("STATUS %s is %b (STATUS %h)", name, data[bit_index], data));
  endtask

  task automatic clear_status();
    write(STATUS, 32'h0000_7F00);
  endtask

  task automatic fast_cycles(int n);
    repeat (n) @(posedge clk_fast);
    #2;
  endtask

  task automatic reset_both();
    rst_fast_n = 1'b0;
    rst_cfg_n  = 1'b0;
    repeat (4) @(posedge clk_cfg);
    #300;
    rst_fast_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (6) @(posedge clk_cfg);
  endtask

  // RESET VALUES
  task automatic check_reset_values();
    expect_read(ID, 32'h4F52_5845, "ID");
    expect_read(CTRL, 32'd0, "CTRL");
    expect_read(STATUS, 32'd0, "STATUS");
    expect_read(IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_read(DELAY, 32'd0, "DELAY");
    expect_read(SEGMENTS, 32'd7, "SEGMENTS");
    expect_read(WEIGHT, 32'h10, "WEIGHT");
    expect_read(FLOOR, 32'h10, "FLOOR");
    expect_read(DROP_COUNT, 32'd0, "DROP_COUNT");
    expect_read(SCALE, 32'd0, "SCALE");
    expect_read(CONFIG, 32'(MAC_LANES), "CONFIG");
    expect_read(TAP + 16'd0, 32'd0, "TAP[0]");
    expect_read(TAP + 16'd31, 32'd0, "TAP[31]");
    if (est_run || cap_busy) fail("estimate running after reset");
  endtask

  // REGISTERS
  task automatic check_registers();
    logic [31:0] data;

    write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h0000_7F00, "IRQ_ENABLE");
    write(IRQ_ENABLE, 32'd0);
    write(DELAY, 32'hFFFF_FFFF);
    expect_read(DELAY, 32'h00FF_00FF, "DELAY");
    write(DELAY, 32'h0012_0034);
    expect_read(DELAY, 32'h0012_0034, "DELAY");
    if (ref_delay !== 8'h34 || obs_delay !== 8'h12) fail("delay outputs");
    write(SEGMENTS, 32'hFFFF_FFFB);
    expect_read(SEGMENTS, 32'd3, "SEGMENTS");
    if (segments !== 3'd3) fail("segments output");
    write(SEGMENTS, 32'd0);
    expect_read(SEGMENTS, 32'd0, "SEGMENTS");
    if (segments !== 3'd1) fail("SEGMENTS of 0 not taken as 1");
    write(SEGMENTS, 32'd7);
    write(WEIGHT, 32'hABCD_1234);
    expect_read(WEIGHT, 32'h0000_1234, "WEIGHT");
    if (weight !== 16'h1234) fail("weight output");
    write(FLOOR, 32'h5678_9ABC);
    expect_read(FLOOR, 32'h0000_9ABC, "FLOOR");
    if (floor !== 16'h9ABC) fail("floor output");

    // Read-only and unlisted addresses
    write(ID, 32'd0);
    write(SCALE, 32'hFFFF_FFFF);
    write(CONFIG, 32'hFFFF_FFFF);
    write(16'h000B, 32'hFFFF_FFFF);
    write(16'h0120, 32'hFFFF_FFFF);
    write(16'hFFFF, 32'hFFFF_FFFF);
    expect_read(ID, 32'h4F52_5845, "ID");
    expect_read(SCALE, 32'd0, "SCALE");
    expect_read(CONFIG, 32'(MAC_LANES), "CONFIG");
    expect_read(16'h000B, 32'd0, "0x000B");
    expect_read(16'h00FF, 32'd0, "0x00FF");
    expect_read(16'h0120, 32'd0, "0x0120");
    expect_read(16'h8104, 32'd0, "0x8104");
    expect_read(16'hFFFF, 32'd0, "0xFFFF");
    expect_read(CTRL, 32'd0, "CTRL");
    expect_status(CMD_REJECTED, 1'b0, "CMD_REJECTED");

    // Taps go to the shadow set and read back from the active set
    write(TAP + 16'd5, 32'hC001_2003);
    write(TAP + 16'd31, 32'h1FFF_1FFF);
    if (shadow[5] !== {14'h0001, 14'h2003}) fail($sformatf("shadow tap 5 is %h", shadow[5]));
    expect_read(TAP + 16'd5, 32'd0, "TAP[5] before load");
    write(CTRL, 32'h4);
    if (fir_loads != 1) fail("LOAD_TAPS gave no fir_load");
    expect_read(TAP + 16'd5, 32'h0001_E003, "TAP[5]");
    expect_read(TAP + 16'd31, 32'h1FFF_1FFF, "TAP[31]");
    write(TAP + 16'd31, 32'h2000_2000);
    write(CTRL, 32'h4);
    expect_read(TAP + 16'd31, 32'hE000_E000, "TAP[31] negative");

    // Drop counters saturate and clear on a write
    repeat (3) begin
      @(posedge clk_fast);
      ref_dropped <= 1'b1;
      @(posedge clk_fast);
      ref_dropped <= 1'b0;
    end
    repeat (5) begin
      @(posedge clk_fast);
      obs_dropped <= 1'b1;
    end
    @(posedge clk_fast);
    obs_dropped <= 1'b0;
    expect_read(DROP_COUNT, 32'h0005_0003, "DROP_COUNT");
    @(posedge clk_fast);
    ref_dropped <= 1'b1;
    repeat (70000) @(posedge clk_fast);
    ref_dropped <= 1'b0;
    expect_read(DROP_COUNT, 32'h0005_FFFF, "DROP_COUNT saturated");
    write(DROP_COUNT, 32'd0);
    expect_read(DROP_COUNT, 32'd0, "DROP_COUNT cleared");
  endtask

  // STICKY STATUS AND INTERRUPT
  task automatic pulse_frame_done();
    @(posedge clk_fast);
    manual_frame_done <= 1'b1;
    @(posedge clk_fast);
    manual_frame_done <= 1'b0;
  endtask

  task automatic expect_irq(logic value, string name);
    repeat (4) @(posedge clk_cfg);
    #2;
    if (cfg_irq !== value) fail($sformatf("cfg_irq %b %s", cfg_irq, name));
  endtask

  task automatic check_sticky();
    logic [31:0] data;

    pulse_frame_done();
    expect_status(FRAME_DONE, 1'b1, "FRAME_DONE");
    expect_irq(1'b0, "without enable");
    write(IRQ_ENABLE, 32'h0000_0200);
    expect_irq(1'b1, "with FRAME_DONE enabled");
    write(STATUS, 32'h0000_FDFF);
    expect_status(FRAME_DONE, 1'b1, "FRAME_DONE after writing 0");
    write(STATUS, 32'h0000_0200);
    expect_status(FRAME_DONE, 1'b0, "FRAME_DONE after W1C");
    expect_irq(1'b0, "after W1C");

    // A set in the cycle of the clearing write wins
    fork
      write(STATUS, 32'h0000_0200);
      begin
        @(posedge clk_fast);
        while (!dut.access) @(posedge clk_fast);
        manual_frame_done <= 1'b1;
        @(posedge clk_fast);
        manual_frame_done <= 1'b0;
      end
    join
    expect_status(FRAME_DONE, 1'b1, "FRAME_DONE set while cleared");
    write(STATUS, 32'h0000_0200);

    // A drop in the cycle of the clearing write
    fork
      write(DROP_COUNT, 32'd0);
      begin
        @(posedge clk_fast);
        while (!dut.access) @(posedge clk_fast);
        ref_dropped <= 1'b1;
        @(posedge clk_fast);
        ref_dropped <= 1'b0;
      end
    join
    read(DROP_COUNT, data);
    if (data !== 32'd0 && data !== 32'd1) fail($sformatf("DROP_COUNT %h after a clear with a drop", data));
    write(IRQ_ENABLE, 32'd0);
    clear_status();
    expect_read(STATUS, 32'd0, "STATUS");
  endtask

  // COMMANDS
  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((est_run || dut.estimate_busy || dut.start_pending || !dut.quiet) && guard < 2000) begin
      @(posedge clk_fast);
      guard++;
    end
    if (guard >= 2000) fail("estimate does not finish");
    fast_cycles(4);
  endtask

  task automatic check_rejected(logic [15:0] addr, logic [31:0] data, string name);
    logic [31:0] status;
    clear_status();
    write(addr, data);
    read(STATUS, status);
    if (!status[CMD_REJECTED]) fail($sformatf("%s not rejected", name));
  endtask

  task automatic check_commands();
    logic [31:0] data;
    int arms_before;
    int starts_before;
    int loads_before;

    // FIR_START needs a completed capture
    starts_before = fir_starts;
    check_rejected(CTRL, 32'h2, "FIR_START before a capture");
    if (fir_starts != starts_before) fail("FIR_START ran before a capture");

    // Two command bits
    arms_before = arms;
    loads_before = fir_loads;
    check_rejected(CTRL, 32'h5, "START with LOAD_TAPS");
    check_rejected(CTRL, 32'h3, "START with FIR_START");
    check_rejected(CTRL, 32'h7, "three commands");
    if (arms != arms_before || fir_loads != loads_before) fail("a double command did something");
    clear_status();
    write(CTRL, 32'h0);
    write(CTRL, 32'hFFFF_FFF8);
    expect_status(CMD_REJECTED, 1'b0, "CMD_REJECTED after a write of no command");

    // START with a run to completion
    solver_auto = 1'b0;
    sh_x = 5'd3;
    sh_p = 5'd17;
    order = 6'd21;
    order_limited = 1'b1;
    tap_sat = 1'b1;
    arms_before = arms;
    starts_before = fir_starts;
    loads_before = fir_loads;
    write(CTRL, 32'h1);
    if (arms != arms_before + 1) fail("START did not arm");
    read(STATUS, data);
    if (!data[ESTIMATE_BUSY] || data[START_PENDING] || data[START_DEFERRED]) fail($sformatf("STATUS %h after START", data));
    if (!est_run) fail("est_run low after START");

    // Everything that needs an idle estimate is refused
    check_rejected(CTRL, 32'h1, "START while running");
    check_rejected(CTRL, 32'h2, "FIR_START while running");
    check_rejected(CTRL, 32'h4, "LOAD_TAPS while running");
    check_rejected(DELAY, 32'h0000_0001, "DELAY while running");
    check_rejected(SEGMENTS, 32'h0000_0001, "SEGMENTS while running");
    check_rejected(WEIGHT, 32'h0000_0001, "WEIGHT while running");
    check_rejected(FLOOR, 32'h0000_0001, "FLOOR while running");
    check_rejected(TAP + 16'd3, 32'h0000_0001, "TAP while running");
    expect_read(DELAY, 32'h0012_0034, "DELAY after a refused write");
    expect_read(SEGMENTS, 32'd7, "SEGMENTS after a refused write");
    if (shadow[3] !== 28'd0) fail("refused tap write reached the shadow set");
    if (arms != arms_before + 1 || fir_loads != loads_before || fir_starts != starts_before) fail("a refused command did something");
    write(IRQ_ENABLE, 32'h0000_0100);
    expect_read(IRQ_ENABLE, 32'h0000_0100, "IRQ_ENABLE while running");

    // Completion
    solve_done <= 1'b1;
    fast_cycles(4);
    if (est_run) fail("est_run high after solve_done");
    if (fir_loads != loads_before + 1 || fir_starts != starts_before + 1) fail("completion did not load and start the FIR");
    read(STATUS, data);
    if (data[ESTIMATE_BUSY] || !data[DONE] || !data[ORDER_LIMITED] || !data[TAP_SAT] || data[21:16] != 6'd21)
      fail($sformatf("STATUS %h after completion", data));
    expect_read(SCALE, {19'd0, 5'd17, 3'd0, 5'd3}, "SCALE");
    expect_irq(1'b1, "after DONE");
    write(IRQ_ENABLE, 32'd0);
    solver_auto = 1'b1;
    order_limited = 1'b0;
    tap_sat = 1'b0;
    order = 6'd32;
    wait_idle();
    clear_status();

    // A second estimate clears ORDER_LIMITED only through W1C and updates ORDER
    write(CTRL, 32'h1);
    wait_idle();
    read(STATUS, data);
    if (!data[DONE] || data[ORDER_LIMITED] || data[21:16] != 6'd32) fail($sformatf("STATUS %h after a second estimate", data));

    // FIR_START after a completed capture
    clear_status();
    starts_before = fir_starts;
    write(CTRL, 32'h2);
    if (fir_starts != starts_before + 1) fail("FIR_START refused after a capture");
    manual_busy = 1'b1;
    check_rejected(CTRL, 32'h2, "FIR_START while a pass runs");
    expect_status(FIR_BUSY, 1'b1, "FIR_BUSY");
    load_pending = 1'b1;
    expect_status(LOAD_PENDING, 1'b1, "LOAD_PENDING");
    load_pending = 1'b0;

    // START while the pass reads the capture is deferred
    clear_status();
    manual_reading = 1'b1;
    arms_before = arms;
    write(CTRL, 32'h1);
    read(STATUS, data);
    if (!data[START_PENDING] || !data[START_DEFERRED] || data[ESTIMATE_BUSY]) fail($sformatf("STATUS %h after a deferred START", data));
    if (arms != arms_before) fail("deferred START armed capture");
    check_rejected(CTRL, 32'h1, "START while pending");
    check_rejected(DELAY, 32'h0000_0001, "DELAY while pending");
    check_rejected(CTRL, 32'h4, "LOAD_TAPS while pending");
    manual_reading = 1'b0;
    fast_cycles(3);
    if (arms != arms_before + 1) fail("deferred START did not arm");
    read(STATUS, data);
    if (data[START_PENDING] || !data[ESTIMATE_BUSY]) fail($sformatf("STATUS %h after the pass read its last word", data));
    wait_idle();

    // START while a pass runs that has read all its words arms at once
    clear_status();
    arms_before = arms;
    manual_reading = 1'b1;
    fast_cycles(2);
    manual_reading = 1'b0;
    write(CTRL, 32'h1);
    if (arms != arms_before + 1) fail("START behind a finished read did not arm");
    expect_status(START_DEFERRED, 1'b0, "START_DEFERRED");

    // The pass of that estimate has not begun, so the next START waits for it
    wait_idle();
    clear_status();
    arms_before = arms;
    write(CTRL, 32'h1);
    expect_status(START_PENDING, 1'b1, "START_PENDING behind a requested pass");
    manual_reading = 1'b1;
    fast_cycles(20);
    if (arms != arms_before) fail("START armed while the pass reads");
    manual_reading = 1'b0;
    fast_cycles(3);
    if (arms != arms_before + 1) fail("START behind a requested pass did not arm");
    wait_idle();
    manual_reading = 1'b1;
    fast_cycles(2);
    manual_reading = 1'b0;
    manual_busy = 1'b0;

    // Capture gap aborts
    clear_status();
    capture_gap_mode = 1'b1;
    starts_before = fir_starts;
    loads_before = fir_loads;
    write(CTRL, 32'h1);
    wait_idle();
    read(STATUS, data);
    if (!data[CAPTURE_GAP] || data[DONE] || data[ESTIMATE_BUSY]) fail($sformatf("STATUS %h after a gap", data));
    if (fir_starts != starts_before || fir_loads != loads_before) fail("abort touched the FIR");
    capture_gap_mode = 1'b0;
    clear_status();
  endtask

  // RESETS DURING TRANSFERS
  time rst_fast_release;
  int  fast_offsets_before = 0;
  int  fast_offsets_after = 0;

  task automatic fast_reset_pulse(int offset_fast);
    repeat (offset_fast) @(posedge clk_fast);
    #100;
    rst_fast_n = 1'b0;
    repeat (8) @(posedge clk_fast);
    #100;
    rst_fast_n = 1'b1;
    @(negedge rst_fast);
    rst_fast_release = $time;
  endtask

  task automatic check_fast_reset(bit we, int offset_fast);
    logic [31:0] data;
    bit ok;
    time ack_time;

    write(DELAY, 32'h0011_0022);
    check_length = 1'b0;
    fork
      begin
        transfer(we, DELAY, 32'h0033_0044, data, ok);
      end
      begin
        if (offset_fast < 0) begin
          fast_reset_pulse(0);
        end else begin
          @(posedge clk_cfg);
          fast_reset_pulse(offset_fast);
        end
      end
      begin
        @(posedge cfg_ack);
        ack_time = $time;
      end
    join
    check_length = 1'b1;
    if (!ok) fail($sformatf("transfer hung with rst_fast at offset %0d", offset_fast));
    if (we) begin
      read(DELAY, data);
      if (data !== 32'h0033_0044 && data !== 32'd0) fail($sformatf("write with rst_fast at %0d left DELAY %h", offset_fast, data));
      if (offset_fast < 0 && data !== 32'h0033_0044) fail($sformatf("write started in rst_fast lost, DELAY %h", data));
      if (data === 32'h0033_0044) fast_offsets_after++;
      else fast_offsets_before++;
    end else begin
      if (data !== 32'h0011_0022 && data !== 32'd0) fail($sformatf("read with rst_fast at %0d returned %h", offset_fast, data));
      if (offset_fast < 0 && data !== 32'd0) fail($sformatf("read started in rst_fast returned %h", data));
    end
    if (offset_fast < 0 && ack_time < rst_fast_release) fail("cfg_ack before the fast side left reset");
  endtask

  // The master drops its request when its own side is reset
  task automatic check_cfg_reset(bit we, int offset_ps);
    logic [31:0] data;
    bit acked_in_reset;

    write(IRQ_ENABLE, 32'h0000_0200);
    @(posedge clk_cfg);
    #1;
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = IRQ_ENABLE;
    cfg_wdata = 32'h0000_4400;
    #(offset_ps);
    rst_cfg_n = 1'b0;
    cfg_req   = 1'b0;
    repeat (2) @(posedge clk_cfg);
    #2;
    if (cfg_ack) fail($sformatf("cfg_ack high two edges into rst_cfg at %0d ps", offset_ps));
    if (cfg_irq) fail("cfg_irq high in rst_cfg");
    acked_in_reset = 1'b0;
    repeat (2) begin
      @(posedge clk_cfg);
      #2;
      if (cfg_ack) acked_in_reset = 1'b1;
    end
    if (acked_in_reset) fail("cfg_ack high in rst_cfg");
    rst_cfg_n = 1'b1;
    ack_last = 1'b0;
    if (!est_run) fail("estimate stopped by rst_cfg");

    // First cycle after the reset
    read(IRQ_ENABLE, data);
    if (data !== 32'h0000_0200 && data !== 32'h0000_4400) fail($sformatf("rst_cfg at %0d ps left DELAY %h", offset_ps, data));
  endtask

  task automatic check_resets();
    logic [31:0] data;

    // Both resets together
    write(IRQ_ENABLE, 32'h0000_7F00);
    write(DELAY, 32'h0001_0002);
    write(TAP + 16'd1, 32'h0001_0001);
    write(CTRL, 32'h4);
    pulse_frame_done();
    expect_irq(1'b1, "before reset");
    reset_both();
    if (cfg_irq) fail("cfg_irq after both resets");
    check_reset_values();

    // rst_fast alone during a write and a read, at each offset
    for (int offset = -6; offset < 90; offset++) begin
      check_fast_reset(1'b1, offset);
    end
    for (int offset = -6; offset < 90; offset++) begin
      check_fast_reset(1'b0, offset);
    end
    $display("rst_fast in a write: %0d offsets kept it, %0d lost it to the reset", fast_offsets_after, fast_offsets_before);

    // rst_fast alone during an estimate
    $display("rst_fast during an estimate");
    write(DELAY, 32'h0011_0022);
    solver_auto = 1'b0;
    write(CTRL, 32'h1);
    fast_reset_pulse(0);
    if (est_run) fail("est_run survived rst_fast");
    solver_auto = 1'b1;
    check_reset_values();

    // rst_cfg alone, estimate running
    $display("rst_cfg during transfers");
    solver_auto = 1'b0;
    write(CTRL, 32'h1);
    write(IRQ_ENABLE, 32'h0000_0200);
    pulse_frame_done();
    for (int offset = 0; offset < 60000; offset += 2300) begin
      check_cfg_reset(1'b1, offset);
      check_cfg_reset(1'b0, offset);
    end
    solve_done <= 1'b1;
    wait_idle();
    expect_status(DONE, 1'b1, "DONE after rst_cfg");
    write(IRQ_ENABLE, 32'h0);
    clear_status();

    // First cycle after rst_fast
    rst_fast_n = 1'b0;
    fast_cycles(10);
    rst_fast_n = 1'b1;
    write(DELAY, 32'h0077_0088);
    expect_read(DELAY, 32'h0077_0088, "DELAY written just after rst_fast");
  endtask

  initial begin
    #2000000000;
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    repeat (4) @(posedge clk_cfg);
    rst_fast_n = 1'b1;
    rst_cfg_n  = 1'b1;

    // First cycle after power-up reset
    check_reset_values();
    check_registers();
    check_sticky();
    check_commands();
    check_resets();

    if (errors == 0) begin
      $display("PASS tb_regs MAC_LANES=%0d", MAC_LANES);
    end else begin
      $display("FAIL tb_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
