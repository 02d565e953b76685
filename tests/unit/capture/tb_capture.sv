// Unit testbench of the capture windows, SRAM writes and read ports.
`timescale 1ps / 1ps
module tb_capture;

  localparam int HALF = 500;

  logic clk_fast = 1'b0;
  logic rst_fast_n = 1'b0;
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

  logic [31:0] ref_tdata = '0;
  logic        ref_tvalid = 1'b0;
  logic [31:0] obs_tdata = '0;
  logic        obs_tvalid = 1'b0;
  logic        cap_arm = 1'b0;
  logic [7:0]  ref_delay = '0;
  logic [7:0]  obs_delay = '0;
  logic        cap_busy;
  logic        cap_gap;
  logic        ref_dropped;
  logic        obs_dropped;
  logic [1:0]  ref_full;
  logic [1:0]  obs_full;
  logic        spec_rd_en = 1'b0;
  logic        spec_rd_obs = 1'b0;
  logic [8:0]  spec_rd_addr = '0;
  logic [63:0] spec_rd_data;
  logic        fir_rd_en = 1'b0;
  logic [8:0]  fir_rd_addr = '0;
  logic [63:0] fir_rd_data;

  always #HALF clk_fast = ~clk_fast;

  orxeq_clkrst u_clkrst (
    .clk_fast      (clk_fast),
    .clk_cfg       (clk_fast),
    .rst_fast_n    (rst_fast_n),
    .rst_cfg_n     (rst_fast_n),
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

  orxeq_capture dut (.*);

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors < 20) $display("FAIL at %0t: %s", $time, text);
  endtask

  // STIMULUS
  // Port cycle k is the value taken by clk_fast edge k.
  int cycle = 0;

  always @(posedge clk_fast) cycle++;

  function automatic logic [31:0] ref_sample(int k);
    return {k[15:0] ^ 16'h5A00, k[15:0]};
  endfunction

  function automatic logic [31:0] obs_sample(int k);
    return {~k[15:0], k[15:0] + 16'h1234};
  endfunction

  // Called at a falling edge, drives the values for the next rising edge
  task automatic drive(logic ref_valid, logic obs_valid);
    ref_tvalid = ref_valid;
    obs_tvalid = obs_valid;
    ref_tdata  = ref_sample(cycle + 1);
    obs_tdata  = obs_sample(cycle + 1);
    @(negedge clk_fast);
  endtask

  // WRITE MONITOR
  int  trigger_cycle;
  int  expected_delay [2];
  int  writes [4];
  int  worst_latency [2];
  bit  monitor_on = 1'b0;
  int  last_write_cycle;

  // Edge number from the time, free of ordering races with the counter
  function automatic int edge_now();
    return int'(($time - HALF) / (2 * HALF)) + 1;
  endfunction

  always @(posedge clk_div2) begin
    if (monitor_on) begin
      for (int m = 0; m < 4; m++) begin
        if (dut.macro_ce[m] && dut.macro_we[m]) begin
          int stream;
          int first;
          int port_cycle;
          logic [63:0] expected;
          stream = m / 2;
          first = (m % 2) * 512 + 2 * dut.macro_addr[m];
          port_cycle = trigger_cycle + expected_delay[stream] + first;
          expected = stream == 0 ? {ref_sample(port_cycle + 1), ref_sample(port_cycle)}
                                 : {obs_sample(port_cycle + 1), obs_sample(port_cycle)};
          if (dut.macro_wdata[m] !== expected) fail($sformatf("macro %0d word %0d wrote %h, expected %h", m, dut.macro_addr[m], dut.macro_wdata[m], expected));
          if (edge_now() - port_cycle > worst_latency[stream]) worst_latency[stream] = edge_now() - port_cycle;
          writes[m]++;
          last_write_cycle = edge_now();
        end
      end
    end
  end

  // DROP MONITOR
  int ref_drops = 0;
  int obs_drops = 0;
  int gaps = 0;

  always @(posedge clk_fast) begin
    if (ref_dropped) ref_drops++;
    if (obs_dropped) obs_drops++;
    if (cap_gap) gaps++;
  end

  // CAPTURE RUN
  // Drops are counted for samples before the arming edge and after the last
  // window sample.
  task automatic run_capture(int delay_ref, int delay_obs, int gap_stream, int gap_sample, bit collide);
    int arm_cycle;
    int last_cycle;
    int expected_ref_drops;
    int expected_obs_drops;
    int base_ref_drops;
    int base_obs_drops;
    int base_gaps;

    ref_delay = 8'(delay_ref);
    obs_delay = 8'(delay_obs);
    expected_delay[0] = delay_ref;
    expected_delay[1] = delay_obs;
    for (int m = 0; m < 4; m++) writes[m] = 0;
    worst_latency[0] = 0;
    worst_latency[1] = 0;
    base_ref_drops = ref_drops;
    base_obs_drops = obs_drops;
    base_gaps = gaps;
    expected_ref_drops = 0;
    expected_obs_drops = 0;

    // Unarmed traffic is dropped and counted
    @(negedge clk_fast);
    for (int i = 0; i < 20; i++) begin
      drive(i % 3 != 0, i % 2 == 0);
      if (i % 3 != 0) expected_ref_drops++;
      if (i % 2 == 0) expected_obs_drops++;
    end

    cap_arm = 1'b1;
    arm_cycle = cycle + 1;
    drive(1'b0, 1'b0);
    cap_arm = 1'b0;
    if (ref_full != 2'b00 || obs_full != 2'b00) begin
      @(posedge clk_div2);
      #1;
      if (ref_full != 2'b00 || obs_full != 2'b00) fail("full flags not cleared by cap_arm");
    end

    // One stream alone does not trigger
    repeat (5) drive(1'b1, 1'b0);
    repeat (3) drive(1'b0, 1'b1);

    trigger_cycle = cycle + 1;
    monitor_on = 1'b1;
    last_cycle = trigger_cycle + ((delay_ref > delay_obs) ? delay_ref : delay_obs) + 1023;
    while (cycle + 1 <= last_cycle + 12) begin
      int k;
      int n_ref;
      int n_obs;
      logic ref_valid;
      logic obs_valid;
      k = cycle + 1;
      n_ref = k - trigger_cycle - delay_ref;
      n_obs = k - trigger_cycle - delay_obs;
      // Outside its window a stream's TVALID toggles and is not checked
      ref_valid = (n_ref >= 0 && n_ref < 1024) ? 1'b1 : 1'(k % 2);
      obs_valid = (n_obs >= 0 && n_obs < 1024) ? 1'b1 : 1'(k % 3 != 0);
      if (k == trigger_cycle) begin
        ref_valid = 1'b1;
        obs_valid = 1'b1;
      end
      if (gap_stream == 0 && n_ref == gap_sample) ref_valid = 1'b0;
      if (gap_stream == 1 && n_obs == gap_sample) obs_valid = 1'b0;
      if (k > last_cycle && gap_stream < 0) begin
        if (ref_valid) expected_ref_drops++;
        if (obs_valid) expected_obs_drops++;
      end
      drive(ref_valid, obs_valid);
      if (collide && n_obs == 300) begin
        spec_rd_en   = 1'b1;
        spec_rd_obs  = 1'b1;
        spec_rd_addr = 9'd10;
      end
    end
    spec_rd_en = 1'b0;
    drive(1'b0, 1'b0);
    repeat (12) @(posedge clk_fast);
    monitor_on = 1'b0;

    if (cap_busy) fail("cap_busy still high after the windows");
    if (gap_stream < 0) begin
      for (int m = 0; m < 4; m++) begin
        if (writes[m] != 256) fail($sformatf("macro %0d took %0d writes", m, writes[m]));
      end
      if (ref_full != 2'b11 || obs_full != 2'b11) fail($sformatf("full flags %b %b", ref_full, obs_full));
      if (gaps != base_gaps) fail("cap_gap without a gap");
      if (ref_drops - base_ref_drops != expected_ref_drops) fail($sformatf("ref drops %0d, expected %0d", ref_drops - base_ref_drops, expected_ref_drops));
      if (obs_drops - base_obs_drops != expected_obs_drops) fail($sformatf("obs drops %0d, expected %0d", obs_drops - base_obs_drops, expected_obs_drops));
      for (int s = 0; s < 2; s++) begin
        if (worst_latency[s] > 8) fail($sformatf("stream %0d took %0d cycles to its SRAM", s, worst_latency[s]));
      end
      $display("delays %0d/%0d: latency %0d/%0d cycles", delay_ref, delay_obs, worst_latency[0], worst_latency[1]);
    end else begin
      int stored;
      int gap_cycle;
      if (gaps - base_gaps != 1) fail($sformatf("%0d cap_gap pulses", gaps - base_gaps));
      stored = gap_sample / 2;
      if (gap_stream == 0) begin
        if (writes[0] + writes[1] != stored) fail($sformatf("reference kept %0d words after the gap at %0d", writes[0] + writes[1], gap_sample));
      end else begin
        if (writes[2] + writes[3] != stored) fail($sformatf("observation kept %0d words after the gap at %0d", writes[2] + writes[3], gap_sample));
      end
      gap_cycle = trigger_cycle + expected_delay[gap_stream] + gap_sample;
      if (last_write_cycle > gap_cycle + 8) fail("writes after the gap");
      if (ref_full[1] || obs_full[1]) fail("second macro full after a gap");
    end
  endtask

  // READ PORTS
  function automatic logic [63:0] stored_word(int stream, int word);
    int k;
    k = trigger_cycle + expected_delay[stream] + 2 * word;
    return stream == 0 ? {ref_sample(k + 1), ref_sample(k)} : {obs_sample(k + 1), obs_sample(k)};
  endfunction

  // Spectral reads the reference pair while the FIR reads the observation pair
  task automatic set_reads(int w, bit spec_obs);
    spec_rd_en   = w < 512;
    spec_rd_obs  = spec_obs;
    spec_rd_addr = spec_obs ? 9'(w ^ 9'h155) : 9'(w);
    fir_rd_en    = w < 512 && !spec_obs;
    fir_rd_addr  = 9'(511 - w);
  endtask

  task automatic read_pass(bit spec_obs);
    @(posedge clk_div2);
    #1;
    set_reads(0, spec_obs);
    for (int w = 0; w < 512; w++) begin
      int spec_word;
      @(posedge clk_div2);
      #1;
      spec_word = spec_obs ? (w ^ 9'h155) : w;
      if (spec_rd_data !== stored_word(spec_obs, spec_word)) fail($sformatf("spectral stream %0d word %0d read %h", spec_obs, spec_word, spec_rd_data));
      // The FIR takes the word on the clk_fast edge after the clk_div2 edge
      @(posedge clk_fast);
      if (!spec_obs && fir_rd_data !== stored_word(1, 511 - w)) fail($sformatf("FIR word %0d read %h", 511 - w, fir_rd_data));
      #1;
      set_reads(w + 1, spec_obs);
    end
  endtask

  task automatic read_both();
    read_pass(1'b0);
    read_pass(1'b1);
  endtask

  initial begin
    #40000000;
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    bit collide;
    collide = $test$plusargs("collide");
    repeat (10) @(posedge clk_fast);
    rst_fast_n = 1'b1;
    repeat (10) @(posedge clk_fast);

    if (collide) begin
      // A spectral read of a macro being written must stop the simulation
      run_capture(0, 0, -1, 0, 1'b1);
      $display("FAIL: collision not caught");
      $finish;
    end

    run_capture(0, 255, -1, 0, 1'b0);
    read_both();
    run_capture(255, 0, -1, 0, 1'b0);
    read_both();
    run_capture(0, 0, -1, 0, 1'b0);
    read_both();
    run_capture(17, 200, 1, 600, 1'b0);
    run_capture(3, 0, 0, 100, 1'b0);
    run_capture(255, 255, -1, 0, 1'b0);
    read_both();

    if (errors == 0) begin
      $display("PASS tb_capture");
    end else begin
      $display("FAIL tb_capture: %0d errors", errors);
    end
    $finish;
  end

endmodule
