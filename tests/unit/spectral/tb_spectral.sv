`timescale 1ns / 1ps

module tb_spectral;

  // CLOCKS
  // clk_div4 rises on every second clk_div2 edge, as from the divider gates.
  logic clk_div2 = 1'b0;
  logic clk_div4 = 1'b0;
  logic rst_div2 = 1'b1;

  initial begin
    forever begin
      #0.889 clk_div2 = 1'b1;
      clk_div4 = !clk_div4;
      #0.889 clk_div2 = 1'b0;
    end
  end

  // DUT
  logic        est_run = 1'b0;
  logic [2:0]  segments = 3'd7;
  logic [1:0]  ref_full = 2'b00;
  logic [1:0]  obs_full = 2'b00;
  logic        spec_rd_en, spec_rd_obs;
  logic [8:0]  spec_rd_addr;
  logic [63:0] spec_rd_data;
  logic        spec_busy;
  logic [1:0]  lag_phase;
  logic        lag_rd = 1'b0;
  logic [4:0]  lag_index = 5'd0;
  logic [31:0] lag_rdata;
  logic [1:0]  lag_ack = 2'd0;
  logic [4:0]  sh_x, sh_p;

  orxeq_spectral u_dut (
    .clk_div2    (clk_div2),
    .rst_div2    (rst_div2),
    .est_run     (est_run),
    .segments    (segments),
    .ref_full    (ref_full),
    .obs_full    (obs_full),
    .spec_rd_en  (spec_rd_en),
    .spec_rd_obs (spec_rd_obs),
    .spec_rd_addr(spec_rd_addr),
    .spec_rd_data(spec_rd_data),
    .spec_busy   (spec_busy),
    .lag_phase   (lag_phase),
    .lag_rd      (lag_rd),
    .lag_index   (lag_index),
    .lag_rdata   (lag_rdata),
    .lag_ack     (lag_ack),
    .sh_x        (sh_x),
    .sh_p        (sh_p)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk_div2)
    cycle <= cycle + 1;

  // CAPTURE MODEL
  logic [31:0] ref_mem [0:1023];
  logic [31:0] obs_mem [0:1023];

  always @(posedge clk_div2) begin
    if (spec_rd_en) begin
      if (spec_rd_obs)
        spec_rd_data <= {obs_mem[2 * spec_rd_addr + 1], obs_mem[2 * spec_rd_addr]};
      else
        spec_rd_data <= {ref_mem[2 * spec_rd_addr + 1], ref_mem[2 * spec_rd_addr]};
      if (!(spec_rd_obs ? obs_full[spec_rd_addr[8]] : ref_full[spec_rd_addr[8]])) begin
        $display("ERROR cycle %0d: read of %s word %0d before its macro is full",
                 cycle, spec_rd_obs ? "obs" : "ref", spec_rd_addr);
        errors++;
      end
    end else begin
      spec_rd_data <= {$urandom, $urandom};
    end
  end

  // SOLVER MODEL
  int          ack_delay = 0;
  logic [31:0] cross_lags [0:31];
  logic [31:0] auto_lags [0:31];
  logic [4:0]  cross_sh_x, cross_sh_p;
  int          read_index;
  int          wait_count;
  int          solver_state;
  int          phase_cycle [0:2];

  always @(posedge clk_div4) begin
    if (!est_run) begin
      solver_state <= 0;
      lag_rd <= 1'b0;
      lag_ack <= 2'd0;
      wait_count <= 0;
    end else begin
      case (solver_state)
        0, 3: begin
          if (lag_phase == ((solver_state == 0) ? 2'd1 : 2'd2)) begin
            if (solver_state == 0) begin
              cross_sh_x <= sh_x;
              cross_sh_p <= sh_p;
            end
            if (wait_count >= ack_delay) begin
              lag_rd <= 1'b1;
              lag_index <= 5'd0;
              read_index <= 0;
              solver_state <= solver_state + 1;
            end
            wait_count <= wait_count + 1;
          end
        end
        1, 4: begin
          if (solver_state == 1)
            cross_lags[read_index] <= lag_rdata;
          else
            auto_lags[read_index] <= lag_rdata;
          if (read_index == 31) begin
            lag_rd <= 1'b0;
            lag_ack <= (solver_state == 1) ? 2'd1 : 2'd2;
            wait_count <= 0;
            solver_state <= solver_state + 1;
          end else begin
            read_index <= read_index + 1;
            lag_index <= 5'(read_index + 1);
          end
        end
        2: begin
          if (lag_phase != 2'd1)
            solver_state <= 3;
        end
        5: begin
          if (lag_phase == 2'd0)
            solver_state <= 6;
        end
        default: begin
        end
      endcase
    end
  end

  // Nothing may read the lag port outside a phase.
  always @(posedge clk_div2) begin
    if (lag_phase != 2'd0 && phase_cycle[lag_phase] == 0)
      phase_cycle[lag_phase] <= cycle;
    if (lag_rd && lag_phase == 2'd0) begin
      $display("ERROR cycle %0d: lag read outside a phase", cycle);
      errors++;
    end
  end

  // TEST SEQUENCE
  string       folder;
  int          segment_arg, ref_late, obs_late, abort_at;
  logic [31:0] expect_words [0:65];
  int          start_cycle;

  task automatic step(input int n);
    repeat (n) @(posedge clk_div2);
  endtask

  task automatic begin_estimate();
    @(posedge clk_div2);
    ref_full <= {ref_late == 0, 1'b1};
    obs_full <= {obs_late == 0, 1'b1};
    est_run <= 1'b1;
    @(posedge clk_div2);
    start_cycle = cycle;
    phase_cycle[1] = 0;
    phase_cycle[2] = 0;
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", folder))
      $fatal(1, "no +dir");
    if (!$value$plusargs("segments=%d", segment_arg))
      $fatal(1, "no +segments");
    if (!$value$plusargs("ref_late=%d", ref_late))
      ref_late = 0;
    if (!$value$plusargs("obs_late=%d", obs_late))
      obs_late = 0;
    if (!$value$plusargs("ack_delay=%d", ack_delay))
      ack_delay = 0;
    if (!$value$plusargs("abort=%d", abort_at))
      abort_at = 0;
    $readmemh({folder, "/ref.hex"}, ref_mem);
    $readmemh({folder, "/obs.hex"}, obs_mem);
    $readmemh({folder, "/expect.hex"}, expect_words);
    segments = 3'(segment_arg);

    step(4);
    rst_div2 <= 1'b0;
    step(2);
    if (spec_busy || spec_rd_en || lag_phase != 2'd0) begin
      $display("ERROR: unit not idle after reset");
      errors++;
    end

    // The unit must stay idle without est_run
    ref_full <= 2'b11;
    obs_full <= 2'b11;
    step(8);
    if (spec_busy || spec_rd_en) begin
      $display("ERROR: unit started without est_run");
      errors++;
    end
    ref_full <= 2'b00;
    obs_full <= 2'b00;
    step(2);

    if (abort_at > 0) begin
      begin_estimate();
      step(abort_at);
      est_run <= 1'b0;
      ref_full <= 2'b00;
      obs_full <= 2'b00;
      step(1);
      if (spec_busy || spec_rd_en || lag_phase != 2'd0) begin
        $display("ERROR: unit not idle in the cycle after est_run fell");
        errors++;
      end
      step(20);
      $display("aborted after %0d cycles", abort_at);
    end

    begin_estimate();
    fork
      begin
        if (ref_late > 0) begin
          step(ref_late);
          ref_full[1] <= 1'b1;
        end
      end
      begin
        if (obs_late > 0) begin
          step(obs_late);
          obs_full[1] <= 1'b1;
        end
      end
    join_none

    while (solver_state != 6 && cycle - start_cycle < 60000)
      step(1);
    if (solver_state != 6) begin
      $display("ERROR: estimate did not finish, solver state %0d, lag_phase %0d", solver_state, lag_phase);
      errors++;
    end
    step(4);
    if (spec_busy || lag_phase != 2'd0) begin
      $display("ERROR: unit not done after both phases");
      errors++;
    end

    // RESULTS
    if (cross_sh_x !== 5'(expect_words[0]) || cross_sh_p !== 5'(expect_words[1])) begin
      $display("ERROR: shifts %0d %0d, expected %0d %0d", cross_sh_x, cross_sh_p, expect_words[0], expect_words[1]);
      errors++;
    end
    if (sh_x !== 5'(expect_words[0]) || sh_p !== 5'(expect_words[1])) begin
      $display("ERROR: shifts not held after the estimate");
      errors++;
    end
    for (int m = 0; m < 32; m++) begin
      if (cross_lags[m] !== expect_words[2 + m]) begin
        $display("ERROR: cross lag %0d is %08x, expected %08x", m, cross_lags[m], expect_words[2 + m]);
        errors++;
      end
      if (auto_lags[m] !== expect_words[34 + m]) begin
        $display("ERROR: autocorrelation lag %0d is %08x, expected %08x", m, auto_lags[m], expect_words[34 + m]);
        errors++;
      end
    end

    est_run <= 1'b0;
    step(2);
    if (spec_busy || lag_phase != 2'd0) begin
      $display("ERROR: unit not idle after est_run fell");
      errors++;
    end

    $display("cycles: start to lag_phase 1 %0d, to lag_phase 2 %0d",
             phase_cycle[1] - start_cycle, phase_cycle[2] - start_cycle);
    if (errors != 0)
      $fatal(1, "FAIL %s: %0d errors", folder, errors);
    $display("PASS %s", folder);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
