`timescale 1ps / 1ps

module tb_orxeq_fir;

  parameter int MAC_LANES = 2;

  localparam int TAPS     = 32;
  localparam int FRAME    = 1024;
  localparam int INTERVAL = (TAPS + MAC_LANES - 1) / MAC_LANES;
  localparam int HALF     = 444;
  localparam int PASSES   = 6;
  localparam int WATCHDOG = 2000000;

  // CLOCKS
  logic clk_fast       = 1'b0;
  logic clk_div2       = 1'b0;
  logic div2_edge_next = 1'b0;
  logic rst_fast       = 1'b1;
  longint cycle        = 0;

  // clk_div2 rises with clk_fast at the end of every cycle flagged by div2_edge_next
  initial begin
    forever begin
      #HALF;
      clk_fast = 1'b1;
      if (div2_edge_next) begin
        clk_div2 = 1'b1;
      end
      #HALF;
      clk_fast = 1'b0;
      clk_div2 = 1'b0;
    end
  end

  always @(posedge clk_fast) begin
    div2_edge_next <= !div2_edge_next;
    cycle          <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        fir_load     = 1'b0;
  logic        fir_start    = 1'b0;
  logic        tap_wr       = 1'b0;
  logic [4:0]  tap_wr_index = '0;
  logic [27:0] tap_wr_data  = '0;
  logic        sw_tap_wr    = 1'b0;
  logic [4:0]  sw_tap_index = '0;
  logic [27:0] sw_tap_wdata = '0;
  logic [27:0] sw_tap_rdata;
  logic        fir_busy;
  logic        fir_reading;
  logic        load_pending;
  logic        frame_done;
  logic        fir_rd_en;
  logic [8:0]  fir_rd_addr;
  logic [63:0] fir_rd_data;
  logic [31:0] eq_tdata;
  logic        eq_tvalid;
  logic        eq_tlast;
  logic        eq_tready    = 1'b1;

  orxeq_fir #(
    .MAC_LANES(MAC_LANES)
  ) dut (
    .clk_fast      (clk_fast),
    .rst_fast      (rst_fast),
    .div2_edge_next(div2_edge_next),
    .fir_load      (fir_load),
    .fir_start     (fir_start),
    .tap_wr        (tap_wr),
    .tap_wr_index  (tap_wr_index),
    .tap_wr_data   (tap_wr_data),
    .sw_tap_wr     (sw_tap_wr),
    .sw_tap_index  (sw_tap_index),
    .sw_tap_wdata  (sw_tap_wdata),
    .sw_tap_rdata  (sw_tap_rdata),
    .fir_busy      (fir_busy),
    .fir_reading   (fir_reading),
    .load_pending  (load_pending),
    .frame_done    (frame_done),
    .fir_rd_en     (fir_rd_en),
    .fir_rd_addr   (fir_rd_addr),
    .fir_rd_data   (fir_rd_data),
    .eq_tdata      (eq_tdata),
    .eq_tvalid     (eq_tvalid),
    .eq_tlast      (eq_tlast),
    .eq_tready     (eq_tready)
  );

  // CAPTURE MACROS
  logic        write_active = 1'b0;
  logic [8:0]  write_addr   = '0;
  logic [63:0] write_data   = '0;
  logic [1:0]  macro_ce;
  logic [7:0]  macro_addr;
  logic [63:0] macro_rdata [2];
  logic        read_select;

  assign macro_addr  = write_active ? write_addr[7:0] : fir_rd_addr[7:0];
  assign macro_ce[0] = write_active ? !write_addr[8] : fir_rd_en && !fir_rd_addr[8];
  assign macro_ce[1] = write_active ? write_addr[8] : fir_rd_en && fir_rd_addr[8];

  orxeq_sram_256x64 u_obs0 (
    .clk  (clk_div2),
    .ce   (macro_ce[0]),
    .we   (write_active),
    .addr (macro_addr),
    .wdata(write_data),
    .rdata(macro_rdata[0])
  );

  orxeq_sram_256x64 u_obs1 (
    .clk  (clk_div2),
    .ce   (macro_ce[1]),
    .we   (write_active),
    .addr (macro_addr),
    .wdata(write_data),
    .rdata(macro_rdata[1])
  );

  always @(posedge clk_div2) begin
    read_select <= fir_rd_addr[8];
  end

  assign fir_rd_data = read_select ? macro_rdata[1] : macro_rdata[0];

  // VECTORS
  string       vectors;
  logic [27:0] taps_t0 [TAPS];
  logic [27:0] taps_t1 [TAPS];
  logic [27:0] taps_t2 [TAPS];
  logic [27:0] taps_t3 [TAPS];
  logic [31:0] samples_s0 [FRAME];
  logic [31:0] samples_s1 [FRAME];
  logic [31:0] samples_s2 [FRAME];
  logic [31:0] expect_words [5][FRAME];
  int          pass_expect [PASSES] = '{0, 1, 2, 3, 3, 4};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $fatal(1, "FAIL: too many errors");
    end
  endtask

  // OUTPUT CHECKS
  int     pass_index   = 0;
  int     out_index    = 0;
  int     frames       = 0;
  longint last_taken   = 0;
  int     interval_min = 1000000;
  int     interval_max = 0;
  bit     measure      = 1'b0;
  bit     stalled      = 1'b0;
  logic [32:0] stalled_word;

  always @(posedge clk_fast) begin
    if (!rst_fast) begin
      if (stalled) begin
        if (!eq_tvalid || {eq_tlast, eq_tdata} != stalled_word) begin
          fail("output changed while stalled");
        end
      end
      stalled      <= eq_tvalid && !eq_tready;
      stalled_word <= {eq_tlast, eq_tdata};

      if (eq_tvalid && eq_tready) begin
        if (pass_index >= PASSES) begin
          fail("output after the last pass");
        end else begin
          if (eq_tdata !== expect_words[pass_expect[pass_index]][out_index]) begin
            fail($sformatf("pass %0d out[%0d] = %08x, expected %08x", pass_index, out_index,
                           eq_tdata, expect_words[pass_expect[pass_index]][out_index]));
          end
          if (eq_tlast !== (out_index == FRAME - 1)) begin
            fail($sformatf("pass %0d out[%0d] has tlast %0b", pass_index, out_index, eq_tlast));
          end
          if (!fir_busy) begin
            fail("output while not busy");
          end
        end
        if (measure && out_index > 0) begin
          if (cycle - last_taken < interval_min) interval_min = int'(cycle - last_taken);
          if (cycle - last_taken > interval_max) interval_max = int'(cycle - last_taken);
        end
        last_taken <= cycle;
        if (out_index == FRAME - 1) begin
          out_index  <= 0;
          pass_index <= pass_index + 1;
          frames     <= frames + 1;
        end else begin
          out_index <= out_index + 1;
        end
      end
    end else if (out_index != 0) begin
      pass_index <= pass_index + 1;
      out_index  <= 0;
    end
  end

  // A frame ends with a one-cycle frame_done just after its last sample is taken
  logic last_taken_before = 1'b0;

  always @(posedge clk_fast) begin
    if (!rst_fast && frame_done !== last_taken_before) begin
      fail("frame_done not in the cycle after the last sample");
    end
    last_taken_before <= !rst_fast && eq_tvalid && eq_tready && eq_tlast;
  end

  // A pending load holds load_pending through the copy cycle after the last
  // handshake, and the flag is low in the cycle after that
  logic [1:0] pending_at_end = '0;

  always @(posedge clk_fast) begin
    if (!rst_fast) begin
      if (pending_at_end[0] && load_pending !== 1'b1) begin
        fail("load_pending fell in the cycle after the last handshake");
      end
      if (pending_at_end[1] && load_pending !== 1'b0) begin
        fail("load_pending high two cycles after the last handshake");
      end
      pending_at_end <= {pending_at_end[0], eq_tvalid && eq_tready && eq_tlast && load_pending};
    end else begin
      pending_at_end <= '0;
    end
  end

  // READ CHECKS
  int  next_read     = 0;
  int  reads         = 0;
  bit  capture_last  = 1'b0;
  int  reading_after = 0;
  logic [9:0] read_sampled;

  always @(posedge clk_fast) begin
    if (!rst_fast) begin
      if (fir_rd_en && !fir_reading) begin
        fail("capture read outside a pass");
      end
      if (fir_rd_en && write_active) begin
        fail("capture read during a capture write");
      end

      // The read register takes the last word at this edge
      if (capture_last) begin
        if (!fir_reading) begin
          fail("fir_reading fell before the last word was captured");
        end
        reading_after <= 3;
      end
      if (reading_after == 1 && fir_reading) begin
        fail("fir_reading still high after the last word");
      end
      if (reading_after > 0) begin
        reading_after <= reading_after - 1;
      end
      capture_last <= 1'b0;

      if (div2_edge_next && fir_rd_en) begin
        if (int'(fir_rd_addr) != next_read) begin
          fail($sformatf("read of word %0d, expected %0d", fir_rd_addr, next_read));
        end
        next_read    <= (next_read + 1) % 512;
        reads        <= reads + 1;
        capture_last <= fir_rd_addr == 9'd511;
      end
    end else begin
      next_read     <= 0;
      capture_last  <= 1'b0;
      reading_after <= 0;
    end
  end

  // Enable and address must not change at a clk_div2 edge
  always @(posedge clk_fast) begin
    if (div2_edge_next) begin
      read_sampled <= {fir_rd_en, fir_rd_addr};
    end
  end

  always @(negedge clk_fast) begin
    if (!rst_fast && !div2_edge_next && cycle > 2) begin
      if ({fir_rd_en, fir_rd_addr} !== read_sampled) begin
        fail("capture read request changed at a clk_div2 edge");
      end
    end
  end

  // BACKPRESSURE
  int ready_mode = 0;

  always @(posedge clk_fast) begin
    case (ready_mode)
      0: eq_tready <= 1'b1;
      1: eq_tready <= ($urandom % 2) == 0;
      2: begin
        if (($urandom % 64) == 0) begin
          eq_tready <= 1'b0;
          repeat ($urandom % 200) @(posedge clk_fast);
        end
        eq_tready <= ($urandom % 4) != 0;
      end
      default: ;  // driven by the sequence
    endcase
  end


  // STIMULUS TASKS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_fast);
  endtask

  task automatic pulse_load_start(input bit load, input bit start);
    fir_load  = load;
    fir_start = start;
    @(negedge clk_fast);
    fir_load = 1'b0;
    fir_start = 1'b0;
  endtask

  // Stimulus changes at a falling clk_fast edge, and the macros take it at the
  // end of a cycle flagged by div2_edge_next
  task automatic wait_div2_cycle();
    @(negedge clk_fast);
    while (!div2_edge_next) @(negedge clk_fast);
  endtask

  task automatic write_capture(input logic [31:0] samples [FRAME]);
    if (fir_reading) begin
      fail("capture written while the FIR reads it");
    end
    for (int word = 0; word < 512; word++) begin
      wait_div2_cycle();
      write_active = 1'b1;
      write_addr   = 9'(word);
      write_data   = {samples[2*word+1], samples[2*word]};
    end
    wait_div2_cycle();
    write_active = 1'b0;
  endtask

  task automatic register_write_taps(input logic [27:0] taps [TAPS]);
    for (int index = 0; index < TAPS; index++) begin
      sw_tap_wr    = 1'b1;
      sw_tap_index = 5'(index);
      sw_tap_wdata = taps[index];
      @(negedge clk_fast);
    end
    sw_tap_wr = 1'b0;
  endtask

  // The solver holds each write for one clk_div4 cycle
  task automatic solver_write_taps(input logic [27:0] taps [TAPS]);
    while (cycle % 4 != 0) @(negedge clk_fast);
    for (int index = 0; index < TAPS; index++) begin
      tap_wr       = 1'b1;
      tap_wr_index = 5'(index);
      tap_wr_data  = taps[index];
      wait_cycles(4);
    end
    tap_wr = 1'b0;
  endtask

  task automatic check_active(input logic [27:0] taps [TAPS], input string label);
    for (int index = 0; index < TAPS; index++) begin
      sw_tap_index = 5'(index);
      @(negedge clk_fast);
      if (sw_tap_rdata !== taps[index]) begin
        fail($sformatf("%s: active tap %0d = %07x, expected %07x", label, index, sw_tap_rdata,
                       taps[index]));
      end
    end
  endtask

  task automatic check_tap(input logic [27:0] expected, input string label);
    if (sw_tap_rdata !== expected) begin
      fail($sformatf("%s: active tap %0d = %07x, expected %07x", label, sw_tap_index,
                     sw_tap_rdata, expected));
    end
  endtask

  task automatic wait_outputs(input int pass, input int count);
    while (pass_index < pass || (pass_index == pass && out_index < count)) begin
      @(negedge clk_fast);
    end
  endtask

  task automatic wait_frame_end(input int pass);
    while (pass_index <= pass) @(negedge clk_fast);
  endtask

  task automatic expect_flags(input bit busy, input bit reading, input bit pending,
                              input string label);
    if (fir_busy !== busy || fir_reading !== reading || load_pending !== pending) begin
      fail($sformatf("%s: busy %0b reading %0b load_pending %0b", label, fir_busy, fir_reading,
                     load_pending));
    end
  endtask

  // SEQUENCE
  logic [27:0] zero_taps [TAPS];
  logic [27:0] late_taps [TAPS];
  longint      start_cycle;
  int          file;
  string       vector_files [12] = '{"taps_t0.hex", "taps_t1.hex", "taps_t2.hex", "taps_t3.hex",
                                     "samples_s0.hex", "samples_s1.hex", "samples_s2.hex",
                                     "expect_0.hex", "expect_1.hex", "expect_2.hex",
                                     "expect_3.hex", "expect_4.hex"};

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "FAIL: +vectors=<directory> missing");
    end
    foreach (vector_files[index]) begin
      file = $fopen({vectors, "/", vector_files[index]}, "r");
      if (file == 0) begin
        $fatal(1, "FAIL: %s/%s missing", vectors, vector_files[index]);
      end
      $fclose(file);
    end
    $readmemh({vectors, "/taps_t0.hex"}, taps_t0);
    $readmemh({vectors, "/taps_t1.hex"}, taps_t1);
    $readmemh({vectors, "/taps_t2.hex"}, taps_t2);
    $readmemh({vectors, "/taps_t3.hex"}, taps_t3);
    $readmemh({vectors, "/samples_s0.hex"}, samples_s0);
    $readmemh({vectors, "/samples_s1.hex"}, samples_s1);
    $readmemh({vectors, "/samples_s2.hex"}, samples_s2);
    for (int index = 0; index < 5; index++) begin
      $readmemh($sformatf("%s/expect_%0d.hex", vectors, index), expect_words[index]);
    end
    if ($isunknown(taps_t3[TAPS-1]) || $isunknown(expect_words[4][FRAME-1])) begin
      $fatal(1, "FAIL: vector files incomplete");
    end
    foreach (zero_taps[index]) zero_taps[index] = '0;

    // Reset and idle state
    wait_cycles(10);
    rst_fast = 1'b0;
    wait_cycles(2);
    expect_flags(1'b0, 1'b0, 1'b0, "after reset");
    if (eq_tvalid !== 1'b0 || fir_rd_en !== 1'b0) begin
      fail("outputs active after reset");
    end
    check_active(zero_taps, "after reset");

    // Pass 0: load while idle, eq_tready held high
    write_capture(samples_s0);
    register_write_taps(taps_t0);
    check_active(zero_taps, "shadow write");
    pulse_load_start(1'b1, 1'b0);
    @(negedge clk_fast);
    expect_flags(1'b0, 1'b0, 1'b0, "load while idle");
    check_active(taps_t0, "load while idle");
    measure = 1'b1;
    pulse_load_start(1'b0, 1'b1);
    start_cycle = cycle;
    @(negedge clk_fast);
    expect_flags(1'b1, 1'b1, 1'b0, "pass 0 start");

    // Solver loads and a start arrive during the pass
    wait_outputs(0, 200);
    solver_write_taps(taps_t1);
    check_active(taps_t0, "solver write during pass");
    pulse_load_start(1'b1, 1'b0);
    @(negedge clk_fast);
    expect_flags(1'b1, 1'b1, 1'b1, "load during pass");
    pulse_load_start(1'b0, 1'b1);
    check_active(taps_t0, "load pending");

    // Reads across the boundary where pass 1 starts
    sw_tap_index = 5'd5;
    while (!(eq_tvalid && eq_tready && eq_tlast)) @(negedge clk_fast);
    check_tap(taps_t0[5], "pass 0 last handshake");
    @(negedge clk_fast);
    check_tap(taps_t0[5], "pass 0 copy cycle");
    @(negedge clk_fast);
    check_tap(taps_t1[5], "pass 0 after copy");
    wait_frame_end(0);
    measure = 1'b0;
    $display("pass 0: %0d cycles, interval %0d to %0d", cycle - start_cycle, interval_min,
             interval_max);
    if (interval_min != INTERVAL || interval_max != INTERVAL) begin
      fail($sformatf("output interval %0d to %0d, expected %0d", interval_min, interval_max,
                     INTERVAL));
    end
    @(negedge clk_fast);
    expect_flags(1'b1, 1'b1, 1'b0, "pass 1 start");
    check_active(taps_t1, "copy at frame boundary");

    // Pass 1: random backpressure
    ready_mode = 1;

    // Load during pass 1 with shadow tap 3 off by one
    wait_outputs(1, 300);
    register_write_taps(taps_t0);
    sw_tap_wr    = 1'b1;
    sw_tap_index = 5'd3;
    sw_tap_wdata = taps_t0[3] ^ 28'h1;
    @(negedge clk_fast);
    sw_tap_wr = 1'b0;
    pulse_load_start(1'b1, 1'b0);
    if (load_pending !== 1'b1) begin
      fail("load during pass 1 not pending");
    end

    // Hold back the last sample so that it waits with eq_tvalid and eq_tlast high
    wait_outputs(1, FRAME - 1);
    ready_mode = 3;
    eq_tready  = 1'b0;
    while (!(eq_tvalid && eq_tlast)) @(negedge clk_fast);
    wait_cycles(4);
    expect_flags(1'b1, 1'b0, 1'b1, "pass 1 last sample held");
    check_tap(taps_t1[3], "pass 1 last sample held");

    // Write tap 3 in the handshake cycle and again in the copy cycle
    eq_tready    = 1'b1;
    sw_tap_wr    = 1'b1;
    sw_tap_wdata = taps_t0[3];
    check_tap(taps_t1[3], "pass 1 last handshake");
    @(negedge clk_fast);
    sw_tap_wdata = ~taps_t0[3];
    check_tap(taps_t1[3], "pass 1 copy cycle");
    @(negedge clk_fast);
    sw_tap_wr = 1'b0;
    check_tap(taps_t0[3], "pass 1 after copy");
    check_active(taps_t0, "copy after pass 1");

    wait_frame_end(1);
    wait_cycles(2);
    expect_flags(1'b0, 1'b0, 1'b0, "pass 1 end");

    // The write in the copy cycle waits in the shadow set for the next load
    late_taps    = taps_t0;
    late_taps[3] = ~taps_t0[3];
    pulse_load_start(1'b1, 1'b0);
    @(negedge clk_fast);
    check_active(late_taps, "load after pass 1");

    // Pass 2: load and start together, bursty backpressure
    write_capture(samples_s1);
    register_write_taps(taps_t2);
    ready_mode = 2;
    pulse_load_start(1'b1, 1'b1);
    check_active(taps_t2, "load with start");
    wait_outputs(2, 500);
    register_write_taps(taps_t3);
    pulse_load_start(1'b1, 1'b0);
    @(negedge clk_fast);
    expect_flags(1'b1, 1'b1, 1'b1, "load without start");
    check_active(taps_t2, "load without start");
    wait_frame_end(2);
    @(negedge clk_fast);
    expect_flags(1'b0, 1'b0, 1'b0, "pass 2 end");
    check_active(taps_t3, "copy without start");

    // Pass 3: extremes with eq_tready high again
    ready_mode = 0;
    write_capture(samples_s2);
    interval_min = 1000000;
    interval_max = 0;
    measure = 1'b1;
    pulse_load_start(1'b0, 1'b1);
    wait_frame_end(3);
    measure = 1'b0;
    if (interval_min != INTERVAL || interval_max != INTERVAL) begin
      fail($sformatf("pass 3 interval %0d to %0d", interval_min, interval_max));
    end

    // Pass 4: reset in the middle of the pass
    wait_cycles(5);
    ready_mode = 1;
    pulse_load_start(1'b0, 1'b1);
    wait_outputs(4, 100);
    rst_fast = 1'b1;
    @(negedge clk_fast);
    if (eq_tvalid !== 1'b0) begin
      fail("eq_tvalid high in reset");
    end
    wait_cycles(7);
    rst_fast = 1'b0;
    wait_cycles(2);
    expect_flags(1'b0, 1'b0, 1'b0, "after reset in pass");
    if (eq_tvalid !== 1'b0 || fir_rd_en !== 1'b0) begin
      fail("outputs active after reset in pass");
    end
    check_active(zero_taps, "after reset in pass");

    // Pass 5: the capture is kept across the reset
    register_write_taps(taps_t0);
    pulse_load_start(1'b1, 1'b1);
    wait_frame_end(5);
    wait_cycles(20);
    expect_flags(1'b0, 1'b0, 1'b0, "end");
    if (frames != 5) begin
      fail($sformatf("%0d frames, expected 5", frames));
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("output_interval_cycles %0d", INTERVAL);
    $display("PASS: MAC_LANES %0d, %0d frames, %0d capture reads", MAC_LANES, frames, reads);
    $finish;
  end

  initial begin
    #(longint'(WATCHDOG) * 2 * HALF);
    $fatal(1, "FAIL: watchdog");
  end

endmodule
