// Alignment window of one capture stream.
module orxeq_capture_window (
  input  logic       clk,
  input  logic       rst,
  input  logic       cap_arm,
  input  logic       trigger,
  input  logic       gap,
  input  logic [7:0] delay,
  output logic       active,
  output logic       in_window,
  output logic [9:0] index       // sample number of the next stored sample
);

  logic       waiting;
  logic       open;
  logic [7:0] remaining;
  logic       delay_zero;
  logic       start;

  assign delay_zero = ~|delay;
  assign start      = (waiting & ~|remaining) | (trigger & delay_zero);
  assign in_window  = open | start;
  assign active     = waiting | open;

  always_ff @(posedge clk) begin
    if (rst || cap_arm || gap) begin
      waiting <= 1'b0;
      open    <= 1'b0;
      index   <= 10'd0;
    end else begin
      if (trigger && !delay_zero) begin
        waiting <= 1'b1;
      end else if (start) begin
        waiting <= 1'b0;
      end

      if (in_window) begin
        open  <= ~&index;
        index <= index + 10'd1;
      end
    end
  end

  // Delay count
  always_ff @(posedge clk) begin
    if (trigger) begin
      remaining <= delay - 8'd1;
    end else if (waiting) begin
      remaining <= remaining - 8'd1;
    end
  end

endmodule
