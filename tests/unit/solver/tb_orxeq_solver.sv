// Testbench of the solver with a behavioural lag source and model-computed taps.
`timescale 1ns / 1ps
module tb_orxeq_solver;

  logic        clk_div4 = 1'b0;
  logic        rst_div4 = 1'b1;
  logic        est_run = 1'b0;
  logic [15:0] weight = '0;
  logic [15:0] floor = '0;
  logic [1:0]  lag_phase = 2'd0;
  logic [31:0] lag_rdata = '0;
  logic [4:0]  sh_x = '0;
  logic [4:0]  sh_p = '0;
  logic        lag_rd;
  logic [4:0]  lag_index;
  logic [1:0]  lag_ack;
  logic        tap_wr;
  logic [4:0]  tap_wr_index;
  logic [27:0] tap_wr_data;
  logic        solve_done;
  logic [5:0]  order;
  logic        order_limited;
  logic        tap_sat;
  logic        solve_busy;

  orxeq_solver dut (.*);

  always #1.778 clk_div4 = ~clk_div4;

  // CASES
  localparam int MAX_CASES = 64;

  int          case_count;
  logic [15:0] case_weight [MAX_CASES];
  logic [15:0] case_floor [MAX_CASES];
  int          case_sh_x [MAX_CASES];
  int          case_sh_p [MAX_CASES];
  int          case_order [MAX_CASES];
  int          case_limited [MAX_CASES];
  int          case_sat [MAX_CASES];
  logic [31:0] case_cross [MAX_CASES][32];
  logic [31:0] case_auto [MAX_CASES][32];
  logic [27:0] case_taps [MAX_CASES][32];

  task automatic load_cases(input string path);
    int file;
    int fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    fields = $fscanf(file, "%d\n", case_count);
    if (fields != 1 || case_count < 1 || case_count > MAX_CASES) begin
      $display("FAIL: bad case file %s", path);
      $finish;
    end
    for (int k = 0; k < case_count; k++) begin
      fields = $fscanf(file, "%d %d %h %h %d %d %d\n", case_sh_x[k], case_sh_p[k],
                       case_weight[k], case_floor[k], case_order[k], case_limited[k],
                       case_sat[k]);
      if (fields != 7) begin
        $display("FAIL: bad header of case %0d", k);
        $finish;
      end
      for (int m = 0; m < 32; m++) fields = $fscanf(file, "%h", case_cross[k][m]);
      for (int m = 0; m < 32; m++) fields = $fscanf(file, "%h", case_auto[k][m]);
      for (int m = 0; m < 32; m++) fields = $fscanf(file, "%h", case_taps[k][m]);
      if (fields != 1) begin
        $display("FAIL: short case %0d", k);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // LAG SOURCE
  // Data follow the read request a little after the edge and are valid at the next one;
  // outside a read the bus carries junk.
  int current;

  always @(posedge clk_div4) begin
    #0.5;
    if (lag_rd && lag_phase == 2'd1) begin
      lag_rdata <= case_cross[current][lag_index];
    end else if (lag_rd && lag_phase == 2'd2) begin
      lag_rdata <= case_auto[current][lag_index];
    end else begin
      lag_rdata <= $urandom;
    end
  end

  always @(posedge clk_div4) begin
    if (!rst_div4 && lag_rd && lag_phase != 2'd1 && lag_phase != 2'd2) begin
      $display("FAIL: lag read of lag %0d with lag_phase %0d at cycle %0d", lag_index, lag_phase, cycle);
      errors++;
    end
  end

  // CHECKS
  int errors = 0;
  int cycle = 0;
  int first_read_cycle;
  int ack2_cycle;
  int done_cycle;
  int first_tap_cycle;
  int taps_seen;
  logic [31:0] tap_written;
  logic checking = 1'b0;

  always @(posedge clk_div4) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_div4) begin
    if (checking) begin
      if (lag_rd && first_read_cycle < 0) first_read_cycle = cycle;
      if (lag_ack == 2'd2 && ack2_cycle < 0) ack2_cycle = cycle;
      if (tap_wr) begin
        if (first_tap_cycle < 0) first_tap_cycle = cycle;
        if (solve_done) begin
          $display("FAIL: tap write after solve_done");
          errors++;
        end
        if (tap_written[tap_wr_index]) begin
          $display("FAIL: tap %0d written twice", tap_wr_index);
          errors++;
        end
        tap_written[tap_wr_index] = 1'b1;
        taps_seen++;
        if (tap_wr_data !== case_taps[current][tap_wr_index]) begin
          $display("FAIL: case %0d tap %0d = %07x, expected %07x", current, tap_wr_index,
                   tap_wr_data, case_taps[current][tap_wr_index]);
          errors++;
        end
      end
      if (solve_done && done_cycle < 0) done_cycle = cycle;
    end
  end

  // SEQUENCER CONTRACTS
  // State codes of orxeq_solver's unit_state_t
  localparam logic [2:0] U_SOLVE = 3'd4;
  localparam logic [2:0] U_DRAIN = 3'd5;

  int stops;
  int drain_cycles;

  always @(posedge clk_div4) begin
    if (checking) begin
      if (dut.u_pred.stop_now) begin
        stops++;
        if (dut.u_pred.stopped) begin
          $display("FAIL: case %0d predictor stop raised again while stopped at cycle %0d", current, cycle);
          errors++;
        end
      end
      if (dut.state == U_DRAIN) begin
        if (drain_cycles == 0 && dut.drain_count !== 4'd0) begin
          $display("FAIL: case %0d drain starts at count %0d", current, dut.drain_count);
          errors++;
        end
        drain_cycles++;
      end
    end
  end

  task automatic check_idle(input string where);
    if (tap_wr !== 1'b0 || solve_done !== 1'b0 || order !== 6'd0 || order_limited !== 1'b0
        || tap_sat !== 1'b0 || solve_busy !== 1'b0 || lag_rd !== 1'b0 || lag_ack !== 2'd0
        || lag_index !== 5'd0 || tap_wr_index !== 5'd0 || tap_wr_data !== 28'd0) begin
      $display("FAIL: outputs not at reset values %s", where);
      errors++;
    end
  endtask

  // Runs case k; abort_at > 0 drops est_run that many cycles after the autocorrelation ack,
  // and stale_drain > 0 loads that value into the drain counter during the solve
  task automatic run_case(input int k, input int phase_gap, input int abort_at, input int stale_drain = 0);
    int timeout;
    current = k;
    weight = case_weight[k];
    floor = case_floor[k];
    sh_x = 5'(case_sh_x[k]);
    sh_p = 5'(case_sh_p[k]);
    first_read_cycle = -1;
    ack2_cycle = -1;
    done_cycle = -1;
    first_tap_cycle = -1;
    taps_seen = 0;
    tap_written = '0;
    stops = 0;
    drain_cycles = 0;
    checking = (abort_at == 0);

    @(negedge clk_div4);
    est_run = 1'b1;
    repeat (5) @(negedge clk_div4);
    lag_phase = 2'd1;

    timeout = 0;
    while (lag_ack != 2'd1 && timeout < 1000) begin
      @(negedge clk_div4);
      timeout++;
    end
    if (lag_ack != 2'd1) begin
      $display("FAIL: case %0d no ack of the cross lags", k);
      errors++;
    end

    // The spectral estimator runs its second transform in between
    lag_phase = 2'd0;
    repeat (phase_gap) @(negedge clk_div4);
    lag_phase = 2'd2;

    timeout = 0;
    while (lag_ack != 2'd2 && timeout < 1000) begin
      @(negedge clk_div4);
      timeout++;
    end
    if (lag_ack != 2'd2) begin
      $display("FAIL: case %0d no ack of the autocorrelation lags", k);
      errors++;
    end

    if (abort_at > 0) begin
      repeat (abort_at) @(negedge clk_div4);
      est_run = 1'b0;
      lag_phase = 2'd0;
      @(negedge clk_div4);
      @(negedge clk_div4);
      check_idle("after an abort");
      repeat (3) @(negedge clk_div4);
      return;
    end

    // Load a stale drain count during the solve. The counter is otherwise always zero when
    // U_SOLVE is left, and its clear there would go unchecked.
    if (stale_drain > 0) begin
      if (dut.state !== U_SOLVE) begin
        $display("FAIL: case %0d not in the solve after the autocorrelation ack", k);
        errors++;
      end
      dut.drain_count = 4'(stale_drain);
    end

    timeout = 0;
    while (!solve_done && timeout < 20000) begin
      @(negedge clk_div4);
      timeout++;
    end
    if (!solve_done) begin
      $display("FAIL: case %0d no solve_done", k);
      errors++;
    end

    repeat (4) @(negedge clk_div4);
    if (!solve_done) begin
      $display("FAIL: case %0d solve_done not held", k);
      errors++;
    end
    if (taps_seen != 32 || tap_written != 32'hffffffff) begin
      $display("FAIL: case %0d wrote %0d taps", k, taps_seen);
      errors++;
    end
    if (stops != case_limited[k]) begin
      $display("FAIL: case %0d predictor stopped %0d times, expected %0d", k, stops, case_limited[k]);
      errors++;
    end
    if (drain_cycles != 8) begin
      $display("FAIL: case %0d drain of %0d cycles, expected 8", k, drain_cycles);
      errors++;
    end
    if (order !== 6'(case_order[k]) || order_limited !== 1'(case_limited[k])
        || tap_sat !== 1'(case_sat[k])) begin
      $display("FAIL: case %0d order %0d limited %0d sat %0d, expected %0d %0d %0d", k,
               order, order_limited, tap_sat, case_order[k], case_limited[k], case_sat[k]);
      errors++;
    end
    $display("case %0d: order %0d limited %0d sat %0d, cycles: %0d first lag read to solve_done, %0d autocorrelation ack to first tap write",
             k, order, order_limited, tap_sat, done_cycle - first_read_cycle, first_tap_cycle - ack2_cycle);

    checking = 1'b0;
    est_run = 1'b0;
    lag_phase = 2'd0;
    @(negedge clk_div4);
    @(negedge clk_div4);
    check_idle("after est_run fell");
  endtask

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("FAIL: no +cases");
      $finish;
    end
    load_cases(path);

    repeat (4) @(negedge clk_div4);
    rst_div4 = 1'b0;
    repeat (2) @(negedge clk_div4);
    check_idle("after reset");

    for (int k = 0; k < case_count; k++) begin
      run_case(k, 20 + 13 * k, 0);
    end

    // Aborts at the start of the recursion, early in it and late in it, then two full runs
    run_case(1, 3, 1);
    run_case(2, 7, 300);
    run_case(3, 7, 6000);
    run_case(1, 50, 0);
    run_case(1, 20, 0, 7);

    if (errors == 0) begin
      $display("PASS: %0d solver cases", case_count);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
