// Divided clocks, test clock mux and domain resets.
module orxeq_clkrst (
  input  logic clk_fast,
  input  logic clk_cfg,
  input  logic rst_fast_n,
  input  logic rst_cfg_n,
  input  logic test_mode,
  output logic clk_div2,
  output logic clk_div4,
  output logic clk_cfg_gated,
  output logic rst_fast,
  output logic rst_div2,
  output logic rst_div4,
  output logic rst_cfg,
  output logic div2_edge_next,
  output logic div4_edge_next,
  output logic cfg_running     // low from the moment rst_cfg_n falls
);

  // RESET SYNCHRONIZERS
  logic fast_released;
  logic cfg_released;
  logic fast_reset_request;
  logic cfg_reset_request;

  orxeq_sync #(
    .STAGES     (3),
    .RESET_VALUE(1'b0),
    .ASYNC_RESET(1'b1)
  ) u_sync_rst_fast (
    .clk(clk_fast),
    .rst(~rst_fast_n),
    .d  (1'b1),
    .q  (fast_released)
  );

  orxeq_sync #(
    .STAGES     (3),
    .RESET_VALUE(1'b0),
    .ASYNC_RESET(1'b1)
  ) u_sync_rst_cfg (
    .clk(clk_cfg_gated),
    .rst(~rst_cfg_n),
    .d  (1'b1),
    .q  (cfg_released)
  );

  // Test mode takes the port resets straight to the domain registers
  assign fast_reset_request = test_mode ? ~rst_fast_n : ~fast_released;
  assign cfg_reset_request  = test_mode ? ~rst_cfg_n  : ~cfg_released;
  assign cfg_running        = test_mode ? rst_cfg_n   : cfg_released;

  // DIVIDER COUNTER
  logic [1:0] phase;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Both gates stay open while rst_fast is high, so the divided domains take
  // the reset on every clk_fast edge. The edge that releases rst_fast is the
  // last forced one and is common to all three clocks.
  assign div2_edge_next = rst_fast | test_mode | phase[0];
  assign div4_edge_next = rst_fast | test_mode | (&phase);

  // DIVIDER GATES
  orxeq_clock_gate u_gate_div2 (
    .clk        (clk_fast),
    .enable     (div2_edge_next),
    .test_enable(test_mode),
    .gclk       (clk_div2)
  );

  orxeq_clock_gate u_gate_div4 (
    .clk        (clk_fast),
    .enable     (div4_edge_next),
    .test_enable(test_mode),
    .gclk       (clk_div4)
  );

  // TEST CLOCK MUX
  orxeq_clock_mux u_mux_cfg (
    .clk0   (clk_cfg),
    .clk1   (clk_fast),
    .select (test_mode),
    .clk_out(clk_cfg_gated)
  );

  // DOMAIN RESET REGISTERS
  always_ff @(posedge clk_fast) begin
    rst_fast <= fast_reset_request;
  end

  always_ff @(posedge clk_div2) begin
    rst_div2 <= fast_reset_request;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4 <= fast_reset_request;
  end

  always_ff @(posedge clk_cfg_gated) begin
    rst_cfg <= cfg_reset_request;
  end

endmodule
