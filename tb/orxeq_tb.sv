/* verilator lint_off ZERODLY */

module orxeq_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0001;
  localparam logic [15:0] ADDR_STATUS     = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0003;
  localparam logic [15:0] ADDR_DELAY      = 16'h0004;
  localparam logic [15:0] ADDR_SEGMENTS   = 16'h0005;
  localparam logic [15:0] ADDR_WEIGHT     = 16'h0006;
  localparam logic [15:0] ADDR_FLOOR      = 16'h0007;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_SCALE      = 16'h0009;
  localparam logic [15:0] ADDR_CONFIG     = 16'h000A;
  localparam logic [15:0] ADDR_TAP        = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h4F525845;

  localparam logic [31:0] CMD_START     = 32'h1;
  localparam logic [31:0] CMD_FIR_START = 32'h2;
  localparam logic [31:0] CMD_LOAD_TAPS = 32'h4;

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

  localparam logic [31:0] STICKY_MASK = 32'h00007F00;
  localparam int FRAME_LENGTH = 1024;
  localparam int STREAM_DEPTH = 4096;

  // PORTS
  logic        clk_fast;
  logic        rst_fast_n;
  logic        clk_cfg;
  logic        rst_cfg_n;
  logic [31:0] ref_tdata;
  logic        ref_tvalid;
  logic [31:0] obs_tdata;
  logic        obs_tvalid;
  logic [31:0] eq_tdata;
  logic        eq_tvalid;
  logic        eq_tlast;
  logic        eq_tready;
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  orxeq dut (
    .clk_fast  (clk_fast),
    .rst_fast_n(rst_fast_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .ref_tdata (ref_tdata),
    .ref_tvalid(ref_tvalid),
    .obs_tdata (obs_tdata),
    .obs_tvalid(obs_tvalid),
    .eq_tdata  (eq_tdata),
    .eq_tvalid (eq_tvalid),
    .eq_tlast  (eq_tlast),
    .eq_tready (eq_tready),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_irq   (cfg_irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN SETTINGS
  string    test_name;
  // Times are kept in the simulator's time unit, built from 1ns literals,
  // so the bench runs under any default timescale down to 1 ps precision.
  realtime  fast_period;
  realtime  cfg_period;
  realtime  cfg_phase;                   // first clk_cfg edge
  realtime  watchdog_limit;
  bit       settings_ready = 1'b0;    // set before any clock runs
  int       errors;

  // CASE DATA
  // Bit 32 (or 48) marks an entry that the file did not fill. The simulator
  // is two-state and a missing file only warns, so an X marker would not do.
  logic [48:0] case_regs [0:255];
  logic [32:0] case_ref [0:STREAM_DEPTH-1];
  logic [32:0] case_obs [0:STREAM_DEPTH-1];
  logic [32:0] case_taps [0:31];
  logic [32:0] case_out [0:FRAME_LENGTH-1];
  logic [32:0] case_expect [0:3];
  int          ref_length;
  int          obs_length;
  int          case_ref_delay;
  int          case_obs_delay;
  string       case_name;

  // OUTPUT MONITOR STATE
  logic [31:0] expected_out [0:FRAME_LENGTH-1];
  logic [31:0] next_out [0:FRAME_LENGTH-1];
  bit          frame_armed;                // a frame may be sent
  bit          next_armed;                 // a second frame may follow it at once
  int          out_index;                  // samples of the frame taken
  int          frames_done;
  realtime     first_valid_time;
  realtime     last_handshake_time;
  int          interval_min;
  int          interval_max;
  bit          held_valid;
  logic [31:0] held_data;
  logic        held_last;
  bit          monitor_fast;
  bit          monitor_cfg;
  bit          fast_reset_active;
  bit          cfg_reset_active;
  int          ready_mode;                 // 0 high, 1 low, 2 random
  int          ready_hold_index;           // hold eq_tready low once this many are taken
  int          stretch_at;                 // random mode: long low stretch after this sample
  int          stretch_left;
  int          last_stretch_left;
  realtime     trigger_time;
  realtime     ack_rise_time;
  realtime     fast_release_time;

  // REGISTER PORT MONITOR STATE
  logic        ack_previous;
  logic        req_previous;
  logic [31:0] rdata_previous;

  // STREAM DRIVER STATE
  bit          stream_abort;               // stop the stream drivers at the next cycle

  // BASIC CHECKS

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (test %s, %0.3f us)", message, test_name, $realtime / 1us);
    $error("%s", message);
  endtask

  task automatic check_equal(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, actual, expected));
  endtask

  function automatic int cycles_between(input realtime earlier, input realtime later);
    return int'((later - earlier) / fast_period);
  endfunction

  // CLOCKS

  initial begin : clock_fast_generator
    realtime next_edge;
    clk_fast = 1'b0;
    wait (settings_ready);
    next_edge = fast_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk_fast = ~clk_fast;
      next_edge = next_edge + fast_period / 2.0;
    end
  end

  initial begin : clock_cfg_generator
    realtime next_edge;
    clk_cfg = 1'b0;
    wait (settings_ready);
    next_edge = cfg_phase;
    forever begin
      #(next_edge - $realtime);
      clk_cfg = ~clk_cfg;
      next_edge = next_edge + cfg_period / 2.0;
    end
  end

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_limit);
    fail($sformatf("watchdog expired at %0.0f us", watchdog_limit / 1us));
    $finish;
  end

  // OUTPUT STREAM MONITOR AND READY GENERATOR

  // Outputs are sampled on the falling edge, where the values that the next
  // rising edge takes are settled. A rising-edge sample would race the
  // design's own updates, which the simulator may run first.
  always @(negedge clk_fast) begin : output_monitor
    int interval;

    if (monitor_fast && !fast_reset_active) begin
      if ($isunknown(eq_tvalid))
        fail("eq_tvalid is unknown after reset");

      if (held_valid) begin
        if (eq_tvalid !== 1'b1)
          fail("eq_tvalid fell while eq_tready was low");
        else if (eq_tdata !== held_data || eq_tlast !== held_last)
          fail($sformatf("eq_tdata or eq_tlast changed while stalled (0x%08h to 0x%08h)", held_data, eq_tdata));
      end

      if (eq_tvalid === 1'b1 && !frame_armed)
        fail("eq_tvalid high with no frame expected");

      if (eq_tvalid === 1'b1 && frame_armed) begin
        if (out_index == 0 && !held_valid)
          first_valid_time = $realtime - fast_period / 2.0;
        if (eq_tready === 1'b1) begin
          if (eq_tdata !== expected_out[out_index])
            fail($sformatf("eq_tdata sample %0d is 0x%08h, expected 0x%08h", out_index, eq_tdata, expected_out[out_index]));
          if (eq_tlast !== (out_index == FRAME_LENGTH - 1))
            fail($sformatf("eq_tlast is %b on sample %0d", eq_tlast, out_index));
          if (out_index >= 2) begin
            interval = cycles_between(last_handshake_time, $realtime);
            if (interval < interval_min)
              interval_min = interval;
            if (interval > interval_max)
              interval_max = interval;
          end
          last_handshake_time = $realtime;
          out_index++;
          if (out_index == FRAME_LENGTH) begin
            frame_armed = 1'b0;
            frames_done++;
            if (next_armed) begin
              for (int n = 0; n < FRAME_LENGTH; n++)
                expected_out[n] = next_out[n];
              next_armed = 1'b0;
              out_index = 0;
              interval_min = 1 << 30;
              interval_max = 0;
              frame_armed = 1'b1;
            end
          end
        end
      end

      held_valid = (eq_tvalid === 1'b1) && (eq_tready !== 1'b1);
      held_data = eq_tdata;
      held_last = eq_tlast;
    end else begin
      held_valid = 1'b0;
    end
  end

  always @(posedge clk_fast) begin : ready_generator
    bit ready_next;
    case (ready_mode)
      0: ready_next = 1'b1;
      1: ready_next = 1'b0;
      default: begin
        ready_next = ($urandom_range(0, 2) != 0);
        if (out_index == stretch_at && stretch_left > 0) begin
          ready_next = 1'b0;
          stretch_left--;
        end
        if (out_index == FRAME_LENGTH - 1 && last_stretch_left > 0) begin
          ready_next = 1'b0;
          last_stretch_left--;
        end
      end
    endcase
    if (ready_hold_index >= 0 && out_index >= ready_hold_index)
      ready_next = 1'b0;
    eq_tready <= ready_next;
  end

  // REGISTER PORT MONITOR

  // The register driver changes cfg_req on falling edges, so the port is
  // sampled a quarter period later. A change of cfg_ack seen in one sample
  // was made at the rising edge before it, which took cfg_req as it was in
  // the previous sample.
  always @(negedge clk_cfg) begin : cfg_monitor
    #(cfg_period / 4.0);
    if (monitor_cfg && !cfg_reset_active) begin
      if ($isunknown(cfg_ack) || $isunknown(cfg_irq))
        fail("cfg_ack or cfg_irq is unknown after reset");
      if (cfg_ack === 1'b1 && ack_previous !== 1'b1 && req_previous !== 1'b1)
        fail("cfg_ack rose without cfg_req");
      if (cfg_ack !== 1'b1 && ack_previous === 1'b1 && req_previous === 1'b1)
        fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack === 1'b1 && ack_previous === 1'b1 && cfg_rdata !== rdata_previous)
        fail("cfg_rdata changed while cfg_ack was high");
    end
    ack_previous = cfg_ack;
    req_previous = cfg_req;
    rdata_previous = cfg_rdata;
  end

  // REGISTER DRIVER

  // One process owns the port, and the tasks below hand it their requests.
  // This keeps the generated model small, because every call of a task is
  // expanded in place.
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;
  bit          request_strict;
  bit          request_at_this_edge;

  // One four-phase transfer. Inputs are driven and outputs sampled on
  // falling edges. A drive from a task on the rising edge would reach the
  // design's flops at that same edge in this simulator. cfg_ack must rise 4 to
  // 8 clk_cfg cycles after cfg_req, counted from the rising edge before the
  // request as for a master that launches it from a flop. The request is held
  // a random 0 to 2 cycles after cfg_ack, so that the ack phase is seen.
  initial begin : register_driver
    realtime launch_time;
    int cycles;
    request_pending = 1'b0;
    forever begin
      wait (request_pending);
      if (!request_at_this_edge)
        @(negedge clk_cfg);
      cfg_req = 1'b1;
      cfg_we = request_write;
      cfg_addr = request_address;
      cfg_wdata = request_wdata;
      launch_time = $realtime - cfg_period / 2.0;
      cycles = 0;
      do begin
        @(negedge clk_cfg);
        cycles++;
        if (cycles > 200) begin
          fail($sformatf("no cfg_ack for address 0x%04h", request_address));
          $finish;
        end
      end while (cfg_ack !== 1'b1);
      ack_rise_time = $realtime - cfg_period / 2.0;
      request_rdata = cfg_rdata;
      cycles = int'((ack_rise_time - launch_time) / cfg_period);
      if (request_strict && (cycles < 4 || cycles > 8))
        fail($sformatf("cfg_ack came %0d clk_cfg cycles after cfg_req (address 0x%04h)", cycles, request_address));
      if (request_write && request_rdata !== 32'h0)
        fail($sformatf("cfg_rdata is 0x%08h on a write", request_rdata));

      repeat ($urandom_range(0, 2)) @(negedge clk_cfg);
      cfg_req = 1'b0;
      cycles = 0;
      do begin
        @(negedge clk_cfg);
        cycles++;
        if (cycles > 200) begin
          fail($sformatf("cfg_ack stuck high for address 0x%04h", request_address));
          $finish;
        end
      end while (cfg_ack !== 1'b0);
      cfg_we = 1'b0;
      cfg_addr = 16'h0;
      cfg_wdata = 32'h0;
      request_pending = 1'b0;
    end
  end

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit strict = 1'b1,
                            input bit at_this_edge = 1'b0);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_strict = strict;
    request_at_this_edge = at_this_edge;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = request_rdata;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_access(1'b1, address, wdata, unused);
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] rdata);
    cfg_access(1'b0, address, 32'h0, rdata);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_read(address, value);
    check_equal(what, value, expected);
  endtask

  task automatic read_status(output logic [31:0] status);
    cfg_read(ADDR_STATUS, status);
  endtask

  task automatic expect_status_bit(input int bit_index, input bit expected, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== expected)
      fail($sformatf("%s: STATUS bit %0d is %b (STATUS 0x%08h)", what, bit_index, status[bit_index], status));
  endtask

  task automatic clear_sticky();
    cfg_write(ADDR_STATUS, STICKY_MASK);
  endtask

  // Poll STATUS until the masked bits equal the value.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_reads, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > max_reads) begin
        fail($sformatf("timed out waiting for %s (STATUS 0x%08h)", what, status));
        return;
      end
    end while ((status & mask) !== value);
  endtask

  task automatic wait_fast_cycles(input int cycles);
    repeat (cycles) @(posedge clk_fast);
  endtask

  task automatic wait_cfg_cycles(input int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  // CASE FILES

  task automatic load_case(input string name);
    string path;
    int i;

    case_name = name;
    path = {"tests/cases/", name, "/"};
    for (i = 0; i < 256; i++)
      case_regs[i] = {1'b1, 48'h0};
    for (i = 0; i < STREAM_DEPTH; i++) begin
      case_ref[i] = {1'b1, 32'h0};
      case_obs[i] = {1'b1, 32'h0};
    end
    for (i = 0; i < 32; i++)
      case_taps[i] = {1'b1, 32'h0};
    for (i = 0; i < FRAME_LENGTH; i++)
      case_out[i] = {1'b1, 32'h0};
    for (i = 0; i < 4; i++)
      case_expect[i] = {1'b1, 32'h0};

    $readmemh({path, "regs.hex"}, case_regs);
    $readmemh({path, "ref.hex"}, case_ref);
    $readmemh({path, "obs.hex"}, case_obs);
    $readmemh({path, "taps.hex"}, case_taps);
    $readmemh({path, "out.hex"}, case_out);
    $readmemh({path, "expect.hex"}, case_expect);

    ref_length = 0;
    while (ref_length < STREAM_DEPTH && !case_ref[ref_length][32])
      ref_length++;
    obs_length = 0;
    while (obs_length < STREAM_DEPTH && !case_obs[obs_length][32])
      obs_length++;
    for (i = 0; i < 32; i++)
      if (case_taps[i][32])
        fail($sformatf("case %s: taps.hex is missing or short", name));
    for (i = 0; i < FRAME_LENGTH; i++)
      if (case_out[i][32]) begin
        fail($sformatf("case %s: out.hex is missing or short", name));
        break;
      end
    for (i = 0; i < 4; i++)
      if (case_expect[i][32])
        fail($sformatf("case %s: expect.hex is missing or short", name));

    case_ref_delay = 0;
    case_obs_delay = 0;
    for (i = 0; i < 256; i++) begin
      if (case_regs[i][48]) begin
        fail($sformatf("case %s: regs.hex is missing or has no end marker", name));
        break;
      end
      if (case_regs[i][47:0] == 48'hFFFFFFFFFFFF)
        break;
      if (case_regs[i][47:32] == ADDR_DELAY) begin
        case_ref_delay = int'(case_regs[i][7:0]);
        case_obs_delay = int'(case_regs[i][23:16]);
      end
    end
    if (ref_length < case_ref_delay + FRAME_LENGTH || obs_length < case_obs_delay + FRAME_LENGTH)
      fail($sformatf("case %s: streams too short (%0d, %0d samples)", name, ref_length, obs_length));
  endtask

  task automatic expect_case_frame();
    for (int i = 0; i < FRAME_LENGTH; i++)
      expected_out[i] = case_out[i][31:0];
  endtask

  // The case register writes assume every static register at its reset value.
  task automatic apply_case_registers();
    int i;
    cfg_write(ADDR_DELAY, 32'h0);
    cfg_write(ADDR_SEGMENTS, 32'h7);
    cfg_write(ADDR_WEIGHT, 32'h10);
    cfg_write(ADDR_FLOOR, 32'h10);
    for (i = 0; i < 256; i++) begin
      if (case_regs[i][48] || case_regs[i][47:0] == 48'hFFFFFFFFFFFF)
        break;
      cfg_write(case_regs[i][47:32], case_regs[i][31:0]);
    end
  endtask

  // STREAM DRIVER

  // Sample i of the case goes out in trigger cycle + i, driven on falling
  // edges. A gap index drops TVALID of that stream for one cycle (-1 for
  // none). trigger_time is the rising edge that takes sample 0.
  task automatic drive_case_streams(input int ref_gap, input int obs_gap);
    int i;
    int length;
    length = (ref_length > obs_length) ? ref_length : obs_length;
    stream_abort = 1'b0;
    @(negedge clk_fast);
    trigger_time = $realtime + fast_period / 2.0;
    for (i = 0; i < length && !stream_abort; i++) begin
      ref_tvalid = (i < ref_length) && (i != ref_gap);
      ref_tdata = (i < ref_length) ? case_ref[i][31:0] : 32'h0;
      obs_tvalid = (i < obs_length) && (i != obs_gap);
      obs_tdata = (i < obs_length) ? case_obs[i][31:0] : 32'h0;
      @(negedge clk_fast);
    end
    ref_tvalid = 1'b0;
    obs_tvalid = 1'b0;
    ref_tdata = 32'h0;
    obs_tdata = 32'h0;
  endtask

  task automatic drive_random_streams(input int cycles, input bit ref_on, input bit obs_on);
    stream_abort = 1'b0;
    repeat (cycles) begin
      @(negedge clk_fast);
      if (stream_abort)
        break;
      ref_tvalid = ref_on;
      obs_tvalid = obs_on;
      ref_tdata = $urandom;
      obs_tdata = $urandom;
    end
    @(negedge clk_fast);
    ref_tvalid = 1'b0;
    obs_tvalid = 1'b0;
    ref_tdata = 32'h0;
    obs_tdata = 32'h0;
  endtask

  // FRAME EXPECTATIONS

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // Inverse FIR of the ORXEQ specification over the case observation window,
  // with taps in the TAP read format.
  task automatic expect_frame_from_taps(input logic [31:0] taps [0:31]);
    int n;
    int k;
    longint acc_re;
    longint acc_im;
    longint tap_re;
    longint tap_im;
    longint y_re;
    longint y_im;
    logic [31:0] y;
    for (n = 0; n < FRAME_LENGTH; n++) begin
      acc_re = 0;
      acc_im = 0;
      for (k = 0; k < 32; k++) begin
        if (n - k >= 0) begin
          y = case_obs[case_obs_delay + n - k][31:0];
          tap_re = longint'($signed(taps[k][15:0]));
          tap_im = longint'($signed(taps[k][31:16]));
          y_re = longint'($signed(y[15:0]));
          y_im = longint'($signed(y[31:16]));
          acc_re += tap_re * y_re - tap_im * y_im;
          acc_im += tap_re * y_im + tap_im * y_re;
        end
      end
      expected_out[n] = {saturate16((acc_im + 2048) >>> 12), saturate16((acc_re + 2048) >>> 12)};
    end
  endtask

  task automatic arm_frame();
    out_index = 0;
    interval_min = 1 << 30;
    interval_max = 0;
    frame_armed = 1'b1;
  endtask

  task automatic wait_frame(input int max_cycles, input string what);
    int cycles;
    int target;
    target = frames_done + 1;
    cycles = 0;
    while (frames_done < target) begin
      @(posedge clk_fast);
      cycles++;
      if (cycles > max_cycles) begin
        fail($sformatf("%s: frame not complete after %0d clk_fast cycles (%0d samples)", what, max_cycles, out_index));
        $finish;
      end
    end
  endtask

  task automatic wait_frames_done(input int target, input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (frames_done < target) begin
      @(posedge clk_fast);
      cycles++;
      if (cycles > max_cycles) begin
        fail($sformatf("%s: frame not complete after %0d clk_fast cycles (%0d samples)", what, max_cycles, out_index));
        $finish;
      end
    end
  endtask

  task automatic wait_out_index(input int index, input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (out_index < index) begin
      @(posedge clk_fast);
      cycles++;
      if (cycles > max_cycles) begin
        fail($sformatf("%s: sample %0d not reached", what, index));
        $finish;
      end
    end
  endtask

  // RESULT CHECKS

  task automatic check_case_taps();
    int k;
    for (k = 0; k < 32; k++)
      expect_register(ADDR_TAP + 16'(k), case_taps[k][31:0], $sformatf("case %s TAP[%0d]", case_name, k));
  endtask

  task automatic check_case_results();
    check_case_status();
    check_case_taps();
  endtask

  task automatic check_case_status();
    logic [31:0] status;
    logic [31:0] expected;
    read_status(status);
    expected = 32'h0;
    expected[DONE] = 1'b1;
    expected[FRAME_DONE] = 1'b1;
    expected[ORDER_LIMITED] = case_expect[1][0];
    expected[TAP_SAT] = case_expect[2][0];
    expected[21:16] = case_expect[0][5:0];
    check_equal($sformatf("case %s STATUS", case_name), status, expected);
    expect_register(ADDR_SCALE, case_expect[3][31:0], $sformatf("case %s SCALE", case_name));
  endtask

  task automatic start_capture();
    cfg_write(ADDR_CTRL, CMD_START);
    wait_status(32'h1, 32'h1, 50, "CAPTURE_BUSY after START");
  endtask

  // Full estimate of one case, its pass with eq_tready high, and every result.
  task automatic run_case(input string name, input int max_cycles);
    load_case(name);
    apply_case_registers();
    clear_sticky();
    expect_case_frame();
    arm_frame();
    start_capture();
    drive_case_streams(-1, -1);
    wait_frame(max_cycles, {"case ", name});
    wait_cfg_cycles(2);
    check_case_results();
  endtask

  task automatic load_taps(input logic [31:0] taps [0:31]);
    int k;
    for (k = 0; k < 32; k++)
      cfg_write(ADDR_TAP + 16'(k), taps[k]);
    cfg_write(ADDR_CTRL, CMD_LOAD_TAPS);
  endtask

  task automatic check_taps(input logic [31:0] taps [0:31], input string what);
    int k;
    for (k = 0; k < 32; k++)
      expect_register(ADDR_TAP + 16'(k), taps[k], $sformatf("%s TAP[%0d]", what, k));
  endtask

  function automatic logic [31:0] tap_read_value(input logic [31:0] written);
    return {{2{written[29]}}, written[29:16], {2{written[13]}}, written[13:0]};
  endfunction

  task automatic random_taps(output logic [31:0] taps [0:31], input int magnitude);
    int k;
    int re;
    int im;
    for (k = 0; k < 32; k++) begin
      re = $urandom_range(0, 2 * magnitude) - magnitude;
      im = $urandom_range(0, 2 * magnitude) - magnitude;
      taps[k] = {16'(im), 16'(re)};
    end
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] value;
    int k;
    expect_register(ADDR_ID, ID_VALUE, {what, " ID"});
    expect_register(ADDR_CTRL, 32'h0, {what, " CTRL"});
    expect_register(ADDR_STATUS, 32'h0, {what, " STATUS"});
    expect_register(ADDR_IRQ_ENABLE, 32'h0, {what, " IRQ_ENABLE"});
    expect_register(ADDR_DELAY, 32'h0, {what, " DELAY"});
    expect_register(ADDR_SEGMENTS, 32'h7, {what, " SEGMENTS"});
    expect_register(ADDR_WEIGHT, 32'h10, {what, " WEIGHT"});
    expect_register(ADDR_FLOOR, 32'h10, {what, " FLOOR"});
    expect_register(ADDR_DROP_COUNT, 32'h0, {what, " DROP_COUNT"});
    expect_register(ADDR_SCALE, 32'h0, {what, " SCALE"});
    cfg_read(ADDR_CONFIG, value);
    if (value < 1 || value > 3)
      fail($sformatf("%s CONFIG: read 0x%08h, expected 1 to 3", what, value));
    for (k = 0; k < 32; k++)
      expect_register(ADDR_TAP + 16'(k), 32'h0, $sformatf("%s TAP[%0d]", what, k));
    if (cfg_irq !== 1'b0)
      fail({what, " cfg_irq is high"});
    if (eq_tvalid !== 1'b0)
      fail({what, " eq_tvalid is high"});
  endtask

  // RESETS

  // Optionally drive samples in every reset cycle but the last, which the
  // block must drop without counting.
  task automatic reset_fast_pulse(input int cycles, input bit with_samples = 1'b0);
    @(negedge clk_fast);
    fast_reset_active = 1'b1;
    frame_armed = 1'b0;
    next_armed = 1'b0;
    rst_fast_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      if (with_samples) begin
        ref_tvalid = (i < cycles - 1);
        obs_tvalid = (i < cycles - 1);
        ref_tdata = $urandom;
        obs_tdata = $urandom;
      end
      @(negedge clk_fast);
    end
    if (eq_tvalid !== 1'b0)
      fail("eq_tvalid still high at the end of rst_fast_n");
    rst_fast_n = 1'b1;
    fast_release_time = $realtime;
    repeat (4) begin
      @(negedge clk_fast);
      if (eq_tvalid !== 1'b0)
        fail("eq_tvalid high while the fast side leaves reset");
    end
    fast_reset_active = 1'b0;
  endtask

  task automatic power_on_reset();
    rst_fast_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cfg_cycles(5);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    @(negedge clk_fast);
    rst_fast_n = 1'b1;
    wait_cfg_cycles(4);
    monitor_fast = 1'b1;
    monitor_cfg = 1'b1;
    ack_previous = cfg_ack;
    req_previous = cfg_req;
  endtask

  // TEST: WORKLOAD

  // estimate_div4_cycles counts clk_fast cycles from the trigger (the first
  // cycle with both TVALID high) to the first eq_tvalid of the frame, over 4.
  // It includes the tap copy and the first output of the pass, so it is a
  // slight overestimate of the trigger to loaded taps.
  task automatic test_workload();
    logic [31:0] config_value;
    int lanes;
    int estimate_cycles;

    cfg_read(ADDR_CONFIG, config_value);
    lanes = int'(config_value[1:0]);
    run_case("workload", 200000);
    estimate_cycles = cycles_between(trigger_time, first_valid_time);
    if (interval_min != interval_max || lanes == 0 || interval_max != (32 + lanes - 1) / lanes)
      fail($sformatf("output interval %0d to %0d clk_fast cycles with %0d lanes", interval_min, interval_max, lanes));
    $display("FIGURE estimate_div4_cycles %0d", (estimate_cycles + 3) / 4);
    $display("FIGURE output_interval_cycles %0d", interval_max);
    $display("FIGURE mac_lanes %0d", lanes);
  endtask

  // TEST: TAP SATURATION

  task automatic test_saturation();
    load_case("sat");
    if (case_expect[2][0] !== 1'b1)
      fail("case sat: the model expects no TAP_SAT");
    run_case("sat", 200000);
  endtask

  // TEST: BACKPRESSURE

  task automatic test_backpressure();
    stretch_at = 300;
    stretch_left = 3000;
    last_stretch_left = 40;
    ready_mode = 2;
    run_case("short", 200000);
    ready_mode = 0;
    sweep_tap_read_at_copy();
  endtask

  // A TAP read raced against the copy at a frame boundary. The pass stalls
  // on its last sample with a copy pending, and eq_tready rises the offset
  // in clk_fast cycles after cfg_req of the read. Each copy inverts every
  // bit of the tap, so that a mix of the two sets cannot pass for either.
  task automatic sweep_tap_read_at_copy();
    logic [31:0] active [0:31];
    logic [31:0] written;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    int offset;
    int index;
    int old_seen;
    int new_seen;
    int target;

    for (int k = 0; k < 32; k++)
      active[k] = case_taps[k][31:0];
    index = 5;
    old_seen = 0;
    new_seen = 0;
    for (offset = 0; offset <= 12; offset++) begin
      old_value = active[index];
      written = {2'b00, ~old_value[29:16], 2'b00, ~old_value[13:0]};
      new_value = tap_read_value(written);
      expect_frame_from_taps(active);
      arm_frame();
      ready_hold_index = FRAME_LENGTH - 1;
      cfg_write(ADDR_CTRL, CMD_FIR_START);
      cfg_write(ADDR_TAP + 16'(index), written);
      cfg_write(ADDR_CTRL, CMD_LOAD_TAPS);
      wait_out_index(FRAME_LENGTH - 1, 40000, "pass held on its last sample");
      expect_status_bit(LOAD_PENDING, 1'b1, "LOAD_TAPS during the held pass");
      target = frames_done + 1;
      fork
        cfg_read(ADDR_TAP + 16'(index), rdata);
        begin
          wait (cfg_req === 1'b1);
          repeat (offset) @(negedge clk_fast);
          ready_hold_index = -1;
        end
      join
      wait_frames_done(target, 1000, "held last sample");
      if (rdata === old_value)
        old_seen++;
      else if (rdata === new_value)
        new_seen++;
      else
        fail($sformatf("TAP[%0d] read at the copy (offset %0d) is 0x%08h, old 0x%08h, new 0x%08h",
                       index, offset, rdata, old_value, new_value));
      active[index] = new_value;
      expect_register(ADDR_TAP + 16'(index), new_value, "TAP after the copy at the frame boundary");
    end
    if (old_seen == 0 || new_seen == 0)
      fail($sformatf("tap read sweep saw %0d old and %0d new values, so it missed the copy", old_seen, new_seen));
  endtask

  // TEST: GAP

  // An estimate that went on past the abort would finish within the wait,
  // which is longer than a one-segment estimate.
  task automatic check_gap_abort(input string what, input logic [31:0] taps [0:31]);
    logic [31:0] status;
    wait_status(32'h3, 32'h0, 100, {what, ": estimate to end"});
    wait_fast_cycles(50000);
    read_status(status);
    if (status[CAPTURE_GAP] !== 1'b1)
      fail({what, ": CAPTURE_GAP not set"});
    if (status[DONE] !== 1'b0)
      fail({what, ": DONE set after a gap"});
    if (status[4:0] !== 5'h0)
      fail($sformatf("%s: STATUS levels 0x%02h after abort", what, status[4:0]));
    check_taps(taps, {what, ": taps after abort"});
    if (frames_done != 0)
      fail({what, ": a pass was started"});
    expect_rejected(ADDR_CTRL, CMD_FIR_START, {what, ": FIR_START after the aborted capture"});
    wait_fast_cycles(200);
  endtask

  task automatic test_gap();
    logic [31:0] taps [0:31];
    random_taps(taps, 2000);
    load_taps(taps);
    check_taps(taps, "gap: loaded taps");

    load_case("short");
    apply_case_registers();
    clear_sticky();

    start_capture();
    drive_case_streams(case_ref_delay + 700, -1);
    check_gap_abort("gap on reference", taps);

    clear_sticky();
    start_capture();
    drive_case_streams(-1, case_obs_delay + 100);
    check_gap_abort("gap on observation", taps);

    clear_sticky();
    expect_case_frame();
    arm_frame();
    start_capture();
    drive_case_streams(-1, -1);
    wait_frame(200000, "gap: clean estimate");
    wait_cfg_cycles(2);
    check_case_results();

    sweep_gap_end();
  endtask

  // A CTRL write raced against a gap, both timed from one clk_cfg falling
  // edge that lies a fraction f into the clk_fast cycle. TVALID rises at the
  // next clk_fast falling edge and drops offset cycles later, which is
  // offset + 1 - f clk_fast cycles after the edge. cfg_req rises three
  // clk_cfg cycles after it, which with the gap run's clk_cfg period is
  // 33.5625 clk_fast cycles at 0.888889 ns and 36.1875 at 0.833333 ns. A
  // phase of 0 to 3 picks the edge by its quarter of the clk_fast cycle,
  // because the cycle in which the write takes effect moves with that phase.
  localparam int PHASE_SEARCH_EDGES = 16;  // every sixteenth of the cycle once

  task automatic gap_race(input int offset, input int phase, input logic [31:0] command,
                          output logic [31:0] status);
    logic [31:0] rdata;
    real         position;
    int          quarter;
    int          edges;
    clear_sticky();
    start_capture();

    // Phase search
    edges = 0;
    do begin
      @(negedge clk_cfg);
      edges++;
      position = $realtime / fast_period;
      quarter = int'($floor(4.0 * (position - $floor(position))));
      if (phase >= 0 && quarter != phase && edges >= PHASE_SEARCH_EDGES) begin
        fail($sformatf("gap race: no clk_cfg falling edge in quarter %0d of the clk_fast cycle within %0d edges (clk_cfg %0.6f ns, clk_fast %0.6f ns)",
                       phase, edges, cfg_period / 1ns, fast_period / 1ns));
        $finish;
      end
    end while (phase >= 0 && quarter != phase);

    fork
      begin
        @(negedge clk_fast);
        ref_tvalid = 1'b1;
        obs_tvalid = 1'b1;
        repeat (offset) @(negedge clk_fast);
        ref_tvalid = 1'b0;
        obs_tvalid = 1'b0;
      end
      begin
        repeat (3) @(negedge clk_cfg);
        cfg_access(1'b1, ADDR_CTRL, command, rdata, 1'b1, 1'b1);
      end
    join
    read_status(status);
  endtask

  // The sweep runs from a gap well after the write to one well before it,
  // so every START lands first inside the estimate, then in the cycles
  // right after its end, then later.
  task automatic sweep_gap_end();
    logic [31:0] status;
    int offset;
    int phase;
    int accepted;
    int refused;
    int boundary;

    accepted = 0;
    refused = 0;
    boundary = 0;
    for (offset = 56; offset >= 16; offset--) begin
      gap_race(offset, -1, CMD_START, status);
      if (status[CAPTURE_GAP] !== 1'b1)
        fail($sformatf("START race at offset %0d: CAPTURE_GAP not set (STATUS 0x%08h)", offset, status));
      if (status[CMD_REJECTED] === 1'b1) begin
        refused++;
        if (status[4:0] !== 5'h0)
          fail($sformatf("START race at offset %0d: rejected but STATUS 0x%08h", offset, status));
      end else begin
        accepted++;
        if (accepted == 1)
          boundary = offset;
        if (status[4:0] !== 5'h3 || status[START_DEFERRED] !== 1'b0)
          fail($sformatf("START race at offset %0d: STATUS 0x%08h, expected capture armed", offset, status));
        if (accepted == 1 || accepted == 4) begin
          clear_sticky();
          expect_case_frame();
          arm_frame();
          drive_case_streams(-1, -1);
          wait_frame(200000, $sformatf("estimate of a START at offset %0d", offset));
          wait_cfg_cycles(2);
          check_case_results();
        end else begin
          gap_abort_quickly();
        end
      end
    end
    $display("START race: %0d rejected and %0d taken, first taken at offset %0d", refused, accepted, boundary);
    if (refused == 0 || accepted < 8)
      fail($sformatf("START race: %0d rejected and %0d taken, the sweep missed the end of the estimate", refused, accepted));

    // A rejected command in the cycle of the abort records both
    for (offset = boundary + 6; offset >= boundary - 4; offset--)
      for (phase = 0; phase < 4; phase++) begin
        gap_race(offset, phase, CMD_START | CMD_FIR_START, status);
        if (status[CAPTURE_GAP] !== 1'b1 || status[CMD_REJECTED] !== 1'b1 || status[4:0] !== 5'h0)
          fail($sformatf("rejected write raced with a gap at offset %0d, phase %0d: STATUS 0x%08h", offset, phase, status));
      end
  endtask

  // TEST: COMMANDS

  task automatic expect_rejected(input logic [15:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] status;
    cfg_write(ADDR_STATUS, 32'h1 << CMD_REJECTED);
    cfg_write(address, wdata);
    read_status(status);
    if (status[CMD_REJECTED] !== 1'b1)
      fail({what, ": CMD_REJECTED not set"});
    cfg_write(ADDR_STATUS, 32'h1 << CMD_REJECTED);
  endtask

  task automatic test_commands();
    logic [31:0] status;
    logic [31:0] taps [0:31];
    logic [31:0] shadow [0:31];
    logic [31:0] readback [0:31];
    logic [31:0] short_taps [0:31];
    logic [31:0] zero_taps [0:31];
    int k;
    int target;

    // Idle: no capture yet, so FIR_START is refused
    expect_rejected(ADDR_CTRL, CMD_FIR_START, "FIR_START before any capture");
    wait_fast_cycles(200);
    expect_status_bit(FIR_BUSY, 1'b0, "FIR_START before any capture");

    // Several command bits in one write
    expect_rejected(ADDR_CTRL, CMD_START | CMD_FIR_START, "START and FIR_START together");
    expect_rejected(ADDR_CTRL, CMD_START | CMD_LOAD_TAPS, "START and LOAD_TAPS together");
    expect_rejected(ADDR_CTRL, CMD_FIR_START | CMD_LOAD_TAPS, "FIR_START and LOAD_TAPS together");
    expect_rejected(ADDR_CTRL, 32'h7, "all three commands");
    read_status(status);
    check_equal("STATUS after combined commands", status, 32'h0);
    cfg_write(ADDR_CTRL, 32'h0);
    read_status(status);
    check_equal("STATUS after a CTRL write of 0", status, 32'h0);

    // Tap writes go to the shadow set, and LOAD_TAPS copies at once when idle
    random_taps(shadow, 8191);
    for (k = 0; k < 32; k++)
      cfg_write(ADDR_TAP + 16'(k), shadow[k] ^ 32'hC000C000);
    for (k = 0; k < 32; k++)
      expect_register(ADDR_TAP + 16'(k), 32'h0, $sformatf("active TAP[%0d] before LOAD_TAPS", k));
    cfg_write(ADDR_CTRL, CMD_LOAD_TAPS);
    for (k = 0; k < 32; k++)
      readback[k] = tap_read_value(shadow[k]);
    check_taps(readback, "after LOAD_TAPS while idle");

    // Commands and writes while an estimate runs
    load_case("short");
    for (k = 0; k < 32; k++)
      short_taps[k] = case_taps[k][31:0];
    apply_case_registers();
    clear_sticky();
    expect_case_frame();
    arm_frame();
    start_capture();
    expect_rejected(ADDR_CTRL, CMD_START, "START while capture is armed");
    fork
      drive_case_streams(-1, -1);
      begin
        expect_rejected(ADDR_CTRL, CMD_START, "START while an estimate runs");
        expect_rejected(ADDR_CTRL, CMD_FIR_START, "FIR_START while an estimate runs");
        expect_rejected(ADDR_CTRL, CMD_LOAD_TAPS, "LOAD_TAPS while an estimate runs");
        expect_rejected(ADDR_TAP + 16'd3, 32'h00010001, "tap write while an estimate runs");
        expect_rejected(ADDR_DELAY, 32'h00050005, "DELAY write while an estimate runs");
        expect_rejected(ADDR_SEGMENTS, 32'h3, "SEGMENTS write while an estimate runs");
        expect_rejected(ADDR_WEIGHT, 32'h1234, "WEIGHT write while an estimate runs");
        expect_rejected(ADDR_FLOOR, 32'h4321, "FLOOR write while an estimate runs");
        check_taps(readback, "active taps while the estimate runs");
      end
    join
    expect_register(ADDR_DELAY, 32'(case_ref_delay) | (32'(case_obs_delay) << 16), "DELAY after a rejected write");

    // LOAD_TAPS during the estimate's pass waits for the frame boundary
    wait_out_index(100, 200000, "first pass");
    random_taps(taps, 3000);
    for (k = 0; k < 32; k++)
      cfg_write(ADDR_TAP + 16'(k), taps[k]);
    cfg_write(ADDR_CTRL, CMD_LOAD_TAPS);
    expect_status_bit(LOAD_PENDING, 1'b1, "LOAD_TAPS during a pass");
    check_taps(short_taps, "active taps during the pass");
    expect_rejected(ADDR_CTRL, CMD_FIR_START, "FIR_START while a pass runs");
    if (frame_armed && out_index > FRAME_LENGTH - 50)
      fail("pass ended too soon for the LOAD_TAPS check");
    wait_frame(40000, "first pass");
    wait_cfg_cycles(2);
    check_case_status();
    check_taps(taps, "taps copied at the frame boundary");
    wait_fast_cycles(300);
    if (frames_done != 1)
      fail("LOAD_TAPS started a pass");

    // FIR_START pass with the loaded taps, stalled, and a START in mid-frame
    expect_frame_from_taps(taps);
    arm_frame();
    ready_hold_index = 200;
    clear_sticky();
    cfg_write(ADDR_CTRL, CMD_FIR_START);
    wait_out_index(200, 40000, "FIR_START pass");
    wait_fast_cycles(100);
    cfg_write(ADDR_CTRL, CMD_START);
    read_status(status);
    if (status[START_PENDING] !== 1'b1 || status[START_DEFERRED] !== 1'b1 || status[CAPTURE_BUSY] !== 1'b0)
      fail($sformatf("START during a stalled pass: STATUS 0x%08h", status));
    expect_rejected(ADDR_CTRL, CMD_START, "START while a START is pending");
    expect_rejected(ADDR_CTRL, CMD_FIR_START, "FIR_START while a START is pending");
    expect_rejected(ADDR_CTRL, CMD_LOAD_TAPS, "LOAD_TAPS while a START is pending");
    expect_rejected(ADDR_DELAY, 32'h00010001, "DELAY write while a START is pending");
    drive_random_streams(1500, 1'b1, 1'b1);
    expect_status_bit(CAPTURE_BUSY, 1'b0, "capture while the pass still reads");
    ready_hold_index = -1;
    wait_frame(40000, "FIR_START pass");

    // The deferred capture, its estimate and its pass
    expect_frame_from_taps(short_taps);
    for (k = 0; k < FRAME_LENGTH; k++)
      if (expected_out[k] !== case_out[k][31:0]) begin
        fail($sformatf("bench FIR model disagrees with out.hex of short at sample %0d", k));
        break;
      end
    arm_frame();
    ready_hold_index = FRAME_LENGTH - 1;
    wait_status(32'h9, 32'h1, 50, "deferred capture to arm");
    cfg_write(ADDR_STATUS, 32'h1 << START_DEFERRED);
    drive_case_streams(-1, -1);
    wait_out_index(FRAME_LENGTH - 1, 200000, "deferred estimate pass");
    wait_fast_cycles(20);
    check_taps(short_taps, "taps of the deferred estimate");

    // START after the held pass has read its last word, completing during it
    load_case("zero");
    for (k = 0; k < 32; k++)
      zero_taps[k] = case_taps[k][31:0];
    apply_case_registers();
    clear_sticky();
    cfg_write(ADDR_CTRL, CMD_START);
    read_status(status);
    if (status[CAPTURE_BUSY] !== 1'b1 || status[START_DEFERRED] !== 1'b0 || status[FIR_BUSY] !== 1'b1)
      fail($sformatf("START after the last capture word: STATUS 0x%08h", status));
    for (k = 0; k < FRAME_LENGTH; k++)
      next_out[k] = case_out[k][31:0];
    next_armed = 1'b1;
    drive_case_streams(-1, -1);
    wait_status(32'h2, 32'h0, 20000, "estimate during the held sample");
    wait_fast_cycles(50);
    read_status(status);
    if (status[DONE] !== 1'b1 || status[LOAD_PENDING] !== 1'b1 || status[FIR_BUSY] !== 1'b1)
      fail($sformatf("estimate done during a pass: STATUS 0x%08h", status));
    check_taps(short_taps, "active taps while the copy waits");
    if (out_index != FRAME_LENGTH - 1)
      fail("held sample was taken");
    ready_hold_index = -1;
    wait_frame(1000, "held last sample");
    wait_frame(40000, "pass after the copy");
    wait_cfg_cycles(2);
    check_case_results();
    if (frames_done != 4)
      fail($sformatf("%0d frames in the commands run, expected 4", frames_done));

    // START after an estimate has completed, before its pass has begun reading
    clear_sticky();
    expect_frame_from_taps(zero_taps);
    arm_frame();
    ready_hold_index = FRAME_LENGTH - 1;
    cfg_write(ADDR_CTRL, CMD_FIR_START);
    wait_out_index(FRAME_LENGTH - 1, 40000, "pass ahead of the estimate");
    cfg_write(ADDR_CTRL, CMD_START);
    for (k = 0; k < FRAME_LENGTH; k++)
      next_out[k] = case_out[k][31:0];
    next_armed = 1'b1;
    drive_case_streams(-1, -1);
    wait_status(32'h2, 32'h0, 20000, "estimate during the held sample");
    cfg_write(ADDR_CTRL, CMD_START);
    read_status(status);
    if (status[START_PENDING] !== 1'b1 || status[START_DEFERRED] !== 1'b1 || status[CAPTURE_BUSY] !== 1'b0
        || status[CMD_REJECTED] !== 1'b0 || status[LOAD_PENDING] !== 1'b1)
      fail($sformatf("START before the pass of a completed estimate: STATUS 0x%08h", status));
    ready_hold_index = -1;
    target = frames_done + 2;
    wait_frame(1000, "held last sample");
    wait_out_index(100, 40000, "pass of the completed estimate");
    expect_status_bit(CAPTURE_BUSY, 1'b0, "START held behind the pass of a completed estimate");
    wait_status(32'h9, 32'h1, 400, "capture armed behind the pass");
    clear_sticky();
    wait_frames_done(target, 40000, "pass of the completed estimate");
    load_case("short");
    expect_case_frame();
    arm_frame();
    drive_case_streams(-1, -1);
    wait_frame(200000, "estimate of the held START");
    wait_cfg_cycles(2);
    check_case_results();
  endtask

  // TEST: RESET OF THE FAST SIDE

  task automatic check_after_fast_reset(input string what);
    logic [31:0] value;
    read_status(value);
    check_equal({what, " STATUS"}, value, 32'h0);
    expect_register(ADDR_DELAY, 32'h0, {what, " DELAY"});
    expect_register(ADDR_SEGMENTS, 32'h7, {what, " SEGMENTS"});
    expect_register(ADDR_WEIGHT, 32'h10, {what, " WEIGHT"});
    expect_register(ADDR_FLOOR, 32'h10, {what, " FLOOR"});
    expect_register(ADDR_IRQ_ENABLE, 32'h0, {what, " IRQ_ENABLE"});
    expect_register(ADDR_DROP_COUNT, 32'h0, {what, " DROP_COUNT"});
    expect_register(ADDR_SCALE, 32'h0, {what, " SCALE"});
    for (int k = 0; k < 32; k++)
      expect_register(ADDR_TAP + 16'(k), 32'h0, $sformatf("%s TAP[%0d]", what, k));
    if (eq_tvalid !== 1'b0)
      fail({what, " eq_tvalid high"});
  endtask

  // One DELAY transfer with rst_fast_n pulsed an offset of clk_fast cycles
  // after cfg_req rises.
  task automatic fast_reset_transfer(input bit write, input int offset, input logic [31:0] value,
                                     output logic [31:0] rdata);
    logic [31:0] result;
    fork
      cfg_access(write, ADDR_DELAY, value, result, 1'b0);
      begin
        wait (cfg_req === 1'b1);
        repeat (offset) @(negedge clk_fast);
        reset_fast_pulse(8);
      end
    join
    rdata = result;
  endtask

  task automatic test_reset_fast();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] rdata;
    logic [31:0] previous;
    realtime     request_time;
    realtime     reset_time;
    int          duration;
    int          offset;

    // Mid-pass, with an interrupt pending
    run_case("short", 200000);
    clear_sticky();
    cfg_write(ADDR_IRQ_ENABLE, STICKY_MASK);
    cfg_write(ADDR_CTRL, CMD_START | CMD_FIR_START);
    expect_case_frame();
    arm_frame();
    cfg_write(ADDR_CTRL, CMD_FIR_START);
    wait_out_index(300, 40000, "pass before reset");
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low before the fast reset");
    reset_fast_pulse(8);
    wait_cfg_cycles(6);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high after the fast reset");
    check_after_fast_reset("after rst_fast_n in mid-pass");
    expect_rejected(ADDR_CTRL, CMD_FIR_START, "FIR_START after rst_fast_n");
    wait_fast_cycles(300);

    // Mid-estimate, with samples during the reset
    apply_case_registers();
    start_capture();
    drive_case_streams(-1, -1);
    wait_fast_cycles(2500);
    reset_fast_pulse(8, 1'b1);
    reset_time = $realtime;
    check_after_fast_reset("after rst_fast_n in mid-estimate");

    // Length of an undisturbed transfer
    fork
      cfg_write(ADDR_DELAY, 32'h00110022);
      begin
        wait (cfg_req === 1'b1);
        request_time = $realtime;
        wait (cfg_ack === 1'b1);
        wait (cfg_ack === 1'b0);
      end
    join
    duration = cycles_between(request_time, $realtime) + 8;

    // Sweep the reset over the transfer, alternating writes and reads
    for (offset = 0; offset <= duration; offset++) begin
      previous = 32'h00A5005A ^ 32'(offset & 8'hFF);
      cfg_write(ADDR_DELAY, previous);
      if (offset % 2 == 0) begin
        value = 32'h00C30033 ^ (32'(offset & 8'hFF) << 16);
        fast_reset_transfer(1'b1, offset, value, rdata);
        cfg_read(ADDR_DELAY, rdata);
        if (rdata !== value && rdata !== 32'h0)
          fail($sformatf("write with rst_fast_n at offset %0d left DELAY 0x%08h", offset, rdata));
      end else begin
        fast_reset_transfer(1'b0, offset, 32'h0, rdata);
        if (rdata !== previous && rdata !== 32'h0)
          fail($sformatf("read with rst_fast_n at offset %0d returned 0x%08h", offset, rdata));
      end
    end

    // Transfers started in the reset and in the first cycle after it
    fork
      reset_fast_pulse(40);
      begin
        wait_fast_cycles(10);
        cfg_access(1'b1, ADDR_DELAY, 32'h00440033, rdata, 1'b0);
        if (cycles_between(fast_release_time, ack_rise_time) < 3)
          fail("cfg_ack rose before the fast side left reset");
      end
    join
    expect_register(ADDR_DELAY, 32'h00440033, "write started during rst_fast_n");
    fork
      reset_fast_pulse(8);
      begin
        @(posedge rst_fast_n);
        cfg_access(1'b1, ADDR_WEIGHT, 32'h00001234, rdata, 1'b0);
      end
    join
    expect_register(ADDR_WEIGHT, 32'h00001234, "write in the first cycle after rst_fast_n");
    fork
      reset_fast_pulse(8);
      begin
        @(posedge rst_fast_n);
        cfg_access(1'b0, ADDR_SEGMENTS, 32'h0, rdata, 1'b0);
        check_equal("read in the first cycle after rst_fast_n", rdata, 32'h7);
      end
    join
    // Long enough for the aborted estimate to have finished had it gone on
    while ($realtime < reset_time + 50000.0 * fast_period)
      @(posedge clk_fast);
    read_status(status);
    check_equal("STATUS after the sweep", status, 32'h0);

    // Clean estimate
    run_case("short", 200000);
  endtask

  // TEST: RESET OF THE CLK_CFG SIDE

  // A transfer cut by rst_cfg_n at an offset in tenths of a clk_cfg cycle
  // after cfg_req. The master is reset as well, so cfg_req falls with it. The
  // next request is raised in the first cycle after the release.
  task automatic cfg_reset_transfer(input bit write, input int tenths, input logic [31:0] value,
                                    output logic [31:0] rdata);
    realtime release_time;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = write ? ADDR_IRQ_ENABLE : ADDR_ID;
    cfg_wdata = value;
    #(cfg_period * real'(tenths) / 10.0 + 0.05ns);
    cfg_reset_active = 1'b1;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    repeat (2) @(posedge clk_cfg);
    @(negedge clk_cfg);
    if (cfg_ack !== 1'b0)
      fail($sformatf("cfg_ack high 2 clk_cfg cycles into rst_cfg_n (offset %0d tenths)", tenths));
    @(posedge clk_cfg);
    @(negedge clk_cfg);
    if (cfg_irq !== 1'b0)
      fail($sformatf("cfg_irq high during rst_cfg_n (offset %0d tenths)", tenths));
    rst_cfg_n = 1'b1;
    release_time = $realtime;
    ack_previous = 1'b0;
    req_previous = 1'b0;
    cfg_reset_active = 1'b0;
    fork
      cfg_access(1'b0, ADDR_IRQ_ENABLE, 32'h0, rdata, 1'b0, 1'b1);
      repeat (3) begin
        @(negedge clk_cfg);
        if (cfg_irq !== 1'b0)
          fail($sformatf("cfg_irq high within three cycles of the release (offset %0d tenths)", tenths));
      end
    join
    if (ack_rise_time - release_time < 2.5 * cfg_period)
      fail("cfg_ack rose before the clk_cfg side left reset");
  endtask

  task automatic test_reset_cfg();
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] value;
    int          tenths;

    load_case("short");
    apply_case_registers();
    clear_sticky();
    previous = 32'h1 << CMD_REJECTED;
    cfg_write(ADDR_IRQ_ENABLE, previous);
    cfg_write(ADDR_CTRL, CMD_START | CMD_LOAD_TAPS);
    wait_cfg_cycles(5);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with CMD_REJECTED enabled");

    expect_case_frame();
    arm_frame();
    start_capture();
    fork
      drive_case_streams(-1, -1);
      begin
        for (tenths = 0; tenths < 100; tenths += 3) begin
          value = (32'(tenths) << 8) & STICKY_MASK;
          value[CMD_REJECTED] = 1'b1;
          cfg_reset_transfer(tenths % 2 == 0, tenths, value, rdata);
          if (tenths % 2 == 0) begin
            if (rdata !== previous && rdata !== value)
              fail($sformatf("abandoned write at offset %0d tenths left IRQ_ENABLE 0x%08h", tenths, rdata));
            previous = rdata;
          end else begin
            check_equal("IRQ_ENABLE after an abandoned read", rdata, previous);
          end
          wait_cfg_cycles(5);
          if (cfg_irq !== 1'b1)
            fail($sformatf("cfg_irq not back after rst_cfg_n (offset %0d tenths)", tenths));
        end
        read_status(value);
        if (value[ESTIMATE_BUSY] !== 1'b1)
          fail("estimate ended during the rst_cfg_n sweep");
      end
    join
    wait_frame(200000, "estimate across rst_cfg_n");
    cfg_write(ADDR_STATUS, 32'h1 << CMD_REJECTED);
    wait_cfg_cycles(2);
    check_case_results();
  endtask

  // TEST: BOTH RESETS

  task automatic both_resets_pulse();
    stream_abort = 1'b1;
    fast_reset_active = 1'b1;
    cfg_reset_active = 1'b1;
    frame_armed = 1'b0;
    @(negedge clk_fast);
    rst_fast_n = 1'b0;
    rst_cfg_n = 1'b0;
    fork
      begin
        repeat (8) @(negedge clk_fast);
        rst_fast_n = 1'b1;
      end
      begin
        // clk_cfg cycles counted from its own first edge in the reset
        @(posedge clk_cfg);
        repeat (3) @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    wait_fast_cycles(4);
    fast_reset_active = 1'b0;
    wait_cfg_cycles(4);
    ack_previous = cfg_ack;
    req_previous = cfg_req;
    cfg_reset_active = 1'b0;
  endtask

  task automatic test_reset_both();
    logic [31:0] taps [0:31];
    logic [31:0] status;
    realtime     reset_time;
    int          latency;
    int k;

    cfg_write(ADDR_IRQ_ENABLE, $urandom & STICKY_MASK);
    random_taps(taps, 8191);
    load_taps(taps);
    random_taps(taps, 8191);
    for (k = 0; k < 32; k++)
      cfg_write(ADDR_TAP + 16'(k), taps[k]);
    cfg_write(ADDR_DELAY, $urandom & 32'h00FF00FF);
    cfg_write(ADDR_SEGMENTS, 32'h1);
    cfg_write(ADDR_WEIGHT, $urandom);
    cfg_write(ADDR_FLOOR, $urandom);
    cfg_write(ADDR_CTRL, CMD_START | CMD_FIR_START);
    cfg_write(ADDR_CTRL, CMD_START);
    fork
      drive_random_streams(1600, 1'b1, 1'b1);
      begin
        wait_fast_cycles($urandom_range(100, 1500));
        both_resets_pulse();
      end
    join
    check_reset_values("after both resets");
    run_case("short", 200000);

    // Late in the estimate, while the Levinson recursion runs. The budget
    // gives it about 34,000 clk_fast cycles ahead of 256 for the tap load.
    latency = cycles_between(trigger_time, first_valid_time);
    random_taps(taps, 8191);
    load_taps(taps);
    cfg_write(ADDR_IRQ_ENABLE, STICKY_MASK);
    clear_sticky();
    cfg_write(ADDR_CTRL, 32'h3);
    start_capture();
    trigger_time = 0.0;
    fork
      drive_case_streams(-1, -1);
      begin
        wait (trigger_time > 0.0);
        reset_time = trigger_time + real'(latency - 4000) * fast_period;
        while ($realtime < reset_time - 2000.0 * fast_period)
          @(posedge clk_fast);
        read_status(status);
        if (status[ESTIMATE_BUSY] !== 1'b1 || status[CAPTURE_BUSY] !== 1'b0 || status[DONE] !== 1'b0)
          fail($sformatf("reset_both: STATUS 0x%08h before the reset late in the estimate", status));
        while ($realtime < reset_time)
          @(posedge clk_fast);
        both_resets_pulse();
      end
    join
    check_reset_values("after both resets late in an estimate");
    while ($realtime < reset_time + 20000.0 * fast_period)
      @(posedge clk_fast);
    read_status(status);
    check_equal("STATUS long after both resets late in an estimate", status, 32'h0);
    for (k = 0; k < 32; k++)
      expect_register(ADDR_TAP + 16'(k), 32'h0, $sformatf("TAP[%0d] long after both resets", k));
    run_case("short", 200000);
  endtask

  // TEST: REGISTERS

  task automatic check_mask(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] restore, input string name);
    cfg_write(address, 32'hFFFFFFFF);
    expect_register(address, mask, {name, " all ones"});
    cfg_write(address, 32'h0);
    expect_register(address, 32'h0, {name, " zero"});
    cfg_write(address, 32'h5A5AA5A5);
    expect_register(address, 32'h5A5AA5A5 & mask, {name, " pattern"});
    cfg_write(address, restore);
  endtask

  // Enable one sticky bit alone, then clear it by W1C if it is set, after a
  // W1C of the bits that are clear.
  task automatic check_irq_bit(input int bit_index, input bit is_set);
    logic [31:0] status;
    logic [31:0] others;
    cfg_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
    wait_cfg_cycles(4);
    if (cfg_irq !== is_set)
      fail($sformatf("cfg_irq is %b with only bit %0d enabled", cfg_irq, bit_index));
    if (is_set) begin
      read_status(status);
      others = status & STICKY_MASK & ~(32'h1 << bit_index);
      cfg_write(ADDR_STATUS, STICKY_MASK & ~status);
      read_status(status);
      if (status[bit_index] !== 1'b1)
        fail($sformatf("STATUS bit %0d cleared by a write to other bits", bit_index));
      cfg_write(ADDR_STATUS, 32'h1 << bit_index);
      wait_cfg_cycles(4);
      read_status(status);
      if (status[bit_index] !== 1'b0)
        fail($sformatf("STATUS bit %0d not cleared by writing 1", bit_index));
      if ((status & STICKY_MASK) !== others)
        fail($sformatf("clearing STATUS bit %0d changed others (0x%08h)", bit_index, status));
      if (cfg_irq !== 1'b0)
        fail($sformatf("cfg_irq stays high after clearing bit %0d", bit_index));
    end
  endtask

  // A DROP_COUNT write inside a run of drops on both streams. The drop of
  // the write cycle counts 1, and every later drop adds to it. The write
  // cycle lies between cfg_req and cfg_ack, and a sample takes up to 8
  // cycles from the port to its count, which gives the bounds.
  task automatic check_drop_clear_in_drop();
    logic [31:0] value;
    realtime     request_time;
    realtime     ack_time;
    realtime     stream_end;
    int          after_ack;
    int          after_request;
    int          count;

    fork
      drive_random_streams(1200, 1'b1, 1'b1);
      begin
        wait_fast_cycles(600);
        fork
          cfg_write(ADDR_DROP_COUNT, 32'h0);
          begin
            wait (cfg_req === 1'b1);
            request_time = $realtime;
          end
        join
        ack_time = ack_rise_time;
      end
    join
    stream_end = $realtime;
    wait_fast_cycles(20);
    cfg_read(ADDR_DROP_COUNT, value);
    after_ack = cycles_between(ack_time, stream_end) - 1;
    after_request = cycles_between(request_time, stream_end) + 9;
    if (after_ack < 100)
      fail($sformatf("drop run ended %0d cycles after cfg_ack of the DROP_COUNT write", after_ack));
    for (int field = 0; field < 2; field++) begin
      count = int'(field == 0 ? value[15:0] : value[31:16]);
      if (count < after_ack + 1 || count > after_request + 1)
        fail($sformatf("DROP_COUNT field %0d is %0d after a write inside a drop run, expected %0d to %0d",
                       field, count, after_ack + 1, after_request + 1));
    end
  endtask

  task automatic gap_abort_quickly();
    @(negedge clk_fast);
    ref_tvalid = 1'b1;
    obs_tvalid = 1'b1;
    @(negedge clk_fast);
    ref_tvalid = 1'b0;
    obs_tvalid = 1'b0;
    wait_status(32'h3, 32'h0, 50, "abort after a gap");
  endtask

  task automatic test_regs();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] written [0:31];
    logic [31:0] readback [0:31];
    logic [31:0] sticky;
    int k;

    // Reset values and unlisted addresses
    check_reset_values("after reset");
    expect_register(16'h000B, 32'h0, "address 0x000B");
    expect_register(16'h00FF, 32'h0, "address 0x00FF");
    expect_register(16'h0120, 32'h0, "address 0x0120");
    expect_register(16'hFFFF, 32'h0, "address 0xFFFF");
    cfg_write(16'h000B, 32'hFFFFFFFF);
    cfg_write(16'h00FF, 32'hFFFFFFFF);
    cfg_write(16'h0120, 32'hFFFFFFFF);
    cfg_write(16'h8004, 32'hFFFFFFFF);
    cfg_write(16'hFFFF, 32'hFFFFFFFF);
    cfg_write(ADDR_ID, 32'h0);
    cfg_write(ADDR_SCALE, 32'hFFFFFFFF);
    cfg_write(ADDR_CONFIG, 32'hFFFFFFFF);
    cfg_write(ADDR_STATUS, 32'hFFFFFFFF);
    cfg_write(ADDR_CTRL, 32'h0);
    check_reset_values("after writes to read-only and unlisted addresses");

    // Write masks
    check_mask(ADDR_IRQ_ENABLE, 32'h00007F00, 32'h0, "IRQ_ENABLE");
    check_mask(ADDR_DELAY, 32'h00FF00FF, 32'h0, "DELAY");
    check_mask(ADDR_SEGMENTS, 32'h00000007, 32'h7, "SEGMENTS");
    check_mask(ADDR_WEIGHT, 32'h0000FFFF, 32'h10, "WEIGHT");
    check_mask(ADDR_FLOOR, 32'h0000FFFF, 32'h10, "FLOOR");
    cfg_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after a write");

    // Taps: shadow on write, active on read
    for (k = 0; k < 32; k++) begin
      written[k] = $urandom;
      readback[k] = tap_read_value(written[k]);
      cfg_write(ADDR_TAP + 16'(k), written[k]);
    end
    for (k = 0; k < 32; k++)
      expect_register(ADDR_TAP + 16'(k), 32'h0, $sformatf("TAP[%0d] before LOAD_TAPS", k));
    cfg_write(ADDR_CTRL, CMD_LOAD_TAPS);
    check_taps(readback, "after LOAD_TAPS");
    cfg_write(ADDR_TAP, 32'h3FFF3FFF);
    cfg_write(ADDR_TAP + 16'd31, 32'h20002000);
    cfg_write(ADDR_CTRL, CMD_LOAD_TAPS);
    readback[0] = tap_read_value(32'h3FFF3FFF);
    readback[31] = tap_read_value(32'h20002000);
    check_taps(readback, "after the second LOAD_TAPS");
    expect_register(ADDR_TAP, 32'hFFFFFFFF, "TAP[0] all ones");
    expect_register(ADDR_TAP + 16'd31, 32'hE000E000, "TAP[31] most negative");

    // DROP_COUNT
    drive_random_streams(37, 1'b1, 1'b0);
    drive_random_streams(53, 1'b0, 1'b1);
    drive_random_streams(11, 1'b1, 1'b1);
    wait_fast_cycles(20);
    expect_register(ADDR_DROP_COUNT, 32'h0040_0030, "DROP_COUNT");
    cfg_write(ADDR_DROP_COUNT, 32'h0);
    expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
    drive_random_streams(65540, 1'b1, 1'b0);
    drive_random_streams(5, 1'b0, 1'b1);
    wait_fast_cycles(20);
    expect_register(ADDR_DROP_COUNT, 32'h0005_FFFF, "DROP_COUNT saturated");
    cfg_write(ADDR_DROP_COUNT, 32'h12345678);
    expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a second write");
    drive_random_streams(7, 1'b1, 1'b0);
    drive_random_streams(65540, 1'b0, 1'b1);
    wait_fast_cycles(20);
    expect_register(ADDR_DROP_COUNT, 32'hFFFF_0007, "DROP_COUNT observation saturated");
    check_drop_clear_in_drop();
    cfg_write(ADDR_DROP_COUNT, 32'h0);
    expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after the clear in a drop");

    // Sticky bits: CMD_REJECTED and CAPTURE_GAP
    cfg_write(ADDR_CTRL, 32'h3);
    start_capture();
    gap_abort_quickly();
    read_status(status);
    value = (32'h1 << CMD_REJECTED) | (32'h1 << CAPTURE_GAP);
    check_equal("STATUS after a rejected command and a gap", status, value);
    check_irq_bit(CMD_REJECTED, 1'b1);
    check_irq_bit(CAPTURE_GAP, 1'b1);
    for (k = 8; k < 15; k++)
      check_irq_bit(k, 1'b0);
    expect_register(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a capture");

    // Sticky bits of an estimate and a deferred START
    load_case("zero");
    apply_case_registers();
    clear_sticky();
    expect_case_frame();
    arm_frame();
    ready_hold_index = 100;
    start_capture();
    drive_case_streams(-1, -1);
    wait_out_index(100, 200000, "regs: pass");
    cfg_write(ADDR_CTRL, CMD_START);
    ready_hold_index = -1;
    wait_frame(40000, "regs: pass");
    wait_status(32'h9, 32'h1, 50, "deferred capture");
    gap_abort_quickly();
    read_status(sticky);
    value = (32'h1 << DONE) | (32'h1 << FRAME_DONE) | (32'h1 << CAPTURE_GAP) | (32'h1 << START_DEFERRED);
    value[ORDER_LIMITED] = case_expect[1][0];
    value[TAP_SAT] = case_expect[2][0];
    value[21:16] = case_expect[0][5:0];
    check_equal("STATUS after estimate, deferred START and gap", sticky, value);
    for (k = 8; k < 15; k++)
      check_irq_bit(k, sticky[k]);
    cfg_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_ID, ID_VALUE, "ID");
  endtask

  // RUNS

  // Each run is its own process to keep the generated functions small.
  bit run_started = 1'b0;
  bit test_claimed = 1'b0;
  bit test_finished = 1'b0;

  initial begin : run_workload
    wait (run_started);
    if (test_name == "workload") begin
      test_claimed = 1'b1;
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : run_tone
    wait (run_started);
    if (test_name == "tone") begin
      test_claimed = 1'b1;
      run_case("tone", 200000);
      test_finished = 1'b1;
    end
  end

  initial begin : run_zero
    wait (run_started);
    if (test_name == "zero") begin
      test_claimed = 1'b1;
      run_case("zero", 200000);
      test_saturation();
      test_finished = 1'b1;
    end
  end

  initial begin : run_delay
    wait (run_started);
    if (test_name == "delay") begin
      test_claimed = 1'b1;
      begin
      run_case("ref255", 200000);
      run_case("obs255", 200000);
    end
      test_finished = 1'b1;
    end
  end

  initial begin : run_lowlevel
    wait (run_started);
    if (test_name == "lowlevel") begin
      test_claimed = 1'b1;
      run_case("lowlevel", 200000);
      test_finished = 1'b1;
    end
  end

  initial begin : run_backpressure
    wait (run_started);
    if (test_name == "backpressure") begin
      test_claimed = 1'b1;
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin : run_gap
    wait (run_started);
    if (test_name == "gap") begin
      test_claimed = 1'b1;
      test_gap();
      test_finished = 1'b1;
    end
  end

  initial begin : run_commands
    wait (run_started);
    if (test_name == "commands") begin
      test_claimed = 1'b1;
      test_commands();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_fast
    wait (run_started);
    if (test_name == "reset_fast") begin
      test_claimed = 1'b1;
      test_reset_fast();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_cfg
    wait (run_started);
    if (test_name == "reset_cfg") begin
      test_claimed = 1'b1;
      test_reset_cfg();
      test_finished = 1'b1;
    end
  end

  initial begin : run_reset_both
    wait (run_started);
    if (test_name == "reset_both") begin
      test_claimed = 1'b1;
      test_reset_both();
      test_finished = 1'b1;
    end
  end

  initial begin : run_regs
    wait (run_started);
    if (test_name == "regs") begin
      test_claimed = 1'b1;
      test_regs();
      test_finished = 1'b1;
    end
  end

  // RUN SELECTION

  initial begin : main
    real period_value;
    int  gap_cfg_periods;

    errors = 0;
    run_started = 1'b0;
    test_claimed = 1'b0;
    test_finished = 1'b0;
    settings_ready = 1'b0;
    monitor_fast = 1'b0;
    monitor_cfg = 1'b0;
    fast_reset_active = 1'b0;
    cfg_reset_active = 1'b0;
    frame_armed = 1'b0;
    out_index = 0;
    frames_done = 0;
    held_valid = 1'b0;
    held_data = 32'h0;
    held_last = 1'b0;
    ready_mode = 0;
    ready_hold_index = -1;
    stretch_at = -1;
    stretch_left = 0;
    interval_min = 0;
    interval_max = 0;
    first_valid_time = 0.0;
    last_handshake_time = 0.0;
    trigger_time = 0.0;
    ack_previous = 1'b0;
    req_previous = 1'b0;
    rdata_previous = 32'h0;
    stream_abort = 1'b0;
    next_armed = 1'b0;
    last_stretch_left = 0;
    ack_rise_time = 0.0;
    fast_release_time = 0.0;

    rst_fast_n = 1'b0;
    rst_cfg_n = 1'b0;
    ref_tdata = 32'h0;
    ref_tvalid = 1'b0;
    obs_tdata = 32'h0;
    obs_tvalid = 1'b0;
    eq_tready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 16'h0;
    cfg_wdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_value))
      fast_period = period_value * 1ns;
    else
      fast_period = 0.888889ns;

    // clk_cfg phase and period move the crossing from run to run
    cfg_period = 10.0ns;
    cfg_phase = 3.217ns;
    watchdog_limit = 400us;
    case (test_name)
      "backpressure": cfg_period = 10.07ns;
      "commands":     begin cfg_period = 10.07ns; cfg_phase = 7.771ns; end
      "reset_fast":   begin cfg_period = 10.07ns; cfg_phase = 1.093ns; end
      "reset_cfg":    begin cfg_period = 9.93ns; cfg_phase = 5.519ns; end
      "reset_both":   cfg_phase = 8.641ns;
      "regs":         cfg_phase = 2.333ns;
      default: ;
    endcase

    // The gap races need clk_cfg falling edges in every quarter of the
    // clk_fast cycle, which a fixed 10 ns never gives where it is a whole
    // number of clk_fast cycles (12 at 0.833333 ns). The gap run therefore
    // uses n + k/16 clk_fast cycles with k odd, the value nearest 10 ns. It
    // is off by at most 1/16 of a clk_fast cycle (0.06 ns at 0.95 ns), and 16
    // successive edges visit every sixteenth of the cycle. Both clk_cfg edges
    // fall on odd 64ths of the cycle, clear of the clk_fast edges and of the
    // quarter boundaries. +gap_cfg_periods=N sets exactly N cycles instead,
    // which holds every falling edge at one phase, so the phase search of
    // gap_race must give up.
    if (test_name == "gap") begin
      if ($value$plusargs("gap_cfg_periods=%d", gap_cfg_periods))
        cfg_period = real'(gap_cfg_periods) * fast_period;
      else
        cfg_period = fast_period * (2.0 * $floor(80.0ns / fast_period) + 1.0) / 16.0;
      cfg_phase = fast_period * (3.0 + 21.0 / 64.0);
    end
    settings_ready = 1'b1;

    power_on_reset();
    run_started = 1'b1;
    #1ps;
    if (!test_claimed)
      fail({"unknown test ", test_name});
    wait (test_finished);

    wait_cfg_cycles(4);
    if (frame_armed && out_index != 0)
      fail("run ended inside a frame");
    $display("run %s ends at %0.1f us", test_name, $realtime / 1us);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
