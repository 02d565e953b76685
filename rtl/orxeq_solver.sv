// Solver: lag conversion, Levinson recursion on one FP32 FMA and tap rounding.
module orxeq_solver (
  input  logic        clk_div4,
  input  logic        rst_div4,
  input  logic        est_run,
  input  logic [15:0] weight,
  input  logic [15:0] floor,
  input  logic [1:0]  lag_phase,
  input  logic [31:0] lag_rdata,
  input  logic [4:0]  sh_x,
  input  logic [4:0]  sh_p,
  output logic        lag_rd,
  output logic [4:0]  lag_index,
  output logic [1:0]  lag_ack,
  output logic        tap_wr,
  output logic [4:0]  tap_wr_index,
  output logic [27:0] tap_wr_data,
  output logic        solve_done,
  output logic [5:0]  order,
  output logic        order_limited,
  output logic        tap_sat,
  output logic        solve_busy
);

  typedef enum logic [2:0] {
    U_IDLE,
    U_WAIT,
    U_LAG,
    U_LAG_END,
    U_SOLVE,
    U_DRAIN,
    U_TAPS,
    U_DONE
  } unit_state_t;

  unit_state_t state;
  logic        lag_set;      // 0 cross lags into p, 1 autocorrelation lags into r
  logic [15:0] weight_q;
  logic [15:0] floor_q;
  logic [4:0]  sh_x_q;
  logic [4:0]  sh_p_q;

  // LAG CAPTURE
  logic [31:0] lag_q;
  logic        lag_valid;
  logic [4:0]  lag_write_index;

  always_ff @(posedge clk_div4) begin
    if (rst_div4 || !est_run) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= lag_rd;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (lag_rd) begin
      lag_q <= lag_rdata;
      lag_write_index <= lag_index;
    end
  end

  // CONVERSION
  // The converters serve the lags while they stream in and w and F afterwards
  logic signed [5:0] lag_shift;
  logic [15:0] lag_re_magnitude;
  logic [15:0] lag_im_magnitude;
  logic [31:0] convert_re;
  logic [31:0] convert_im;

  assign lag_shift = lag_set ? (6'sd2 + $signed({1'b0, sh_p_q})) : (6'sd3 + $signed({1'b0, sh_x_q}));
  assign lag_re_magnitude = lag_q[15] ? (16'd0 - lag_q[15:0]) : lag_q[15:0];
  assign lag_im_magnitude = lag_q[31] ? (16'd0 - lag_q[31:16]) : lag_q[31:16];

  orxeq_solver_lagconv u_convert_re (
    .negative (lag_valid && lag_q[15]),
    .magnitude(lag_valid ? lag_re_magnitude : weight_q),
    .shift    (lag_valid ? lag_shift : -6'sd16),
    .value    (convert_re)
  );

  orxeq_solver_lagconv u_convert_im (
    .negative (lag_valid && lag_q[31]),
    .magnitude(lag_valid ? lag_im_magnitude : floor_q),
    .shift    (lag_valid ? lag_shift : (6'sd2 + $signed({1'b0, sh_p_q}))),
    .value    (convert_im)
  );

  // SEQUENCE
  logic       s_done;
  logic [5:0] s_order;
  logic [3:0] drain_count;
  logic [5:0] tap_count;
  logic       launch;
  logic [1:0] slot;
  logic       active;

  assign active = (state == U_SOLVE) || (state == U_DRAIN);

  always_ff @(posedge clk_div4) begin
    if (rst_div4 || !est_run) begin
      state <= U_IDLE;
      lag_set <= 1'b0;
      lag_rd <= 1'b0;
      lag_index <= 5'd0;
      lag_ack <= 2'd0;
      launch <= 1'b0;
      drain_count <= 4'd0;
      solve_busy <= 1'b0;
      solve_done <= 1'b0;
      order <= 6'd0;
      order_limited <= 1'b0;
    end else begin
      case (state)
        U_IDLE: begin
          weight_q <= weight;
          floor_q <= floor;
          lag_set <= 1'b0;
          solve_busy <= 1'b1;
          state <= U_WAIT;
        end
        U_WAIT: begin
          if (lag_phase == (lag_set ? 2'd2 : 2'd1)) begin
            // The shifts are static from lag_phase 1 on, so they are taken with their lags
            if (lag_set) begin
              sh_p_q <= sh_p;
            end else begin
              sh_x_q <= sh_x;
            end
            lag_rd <= 1'b1;
            lag_index <= 5'd0;
            state <= U_LAG;
          end
        end
        U_LAG: begin
          if (lag_index == 5'd31) begin
            lag_rd <= 1'b0;
            state <= U_LAG_END;
          end else begin
            lag_index <= lag_index + 5'd1;
          end
        end
        U_LAG_END: begin
          // The last lag is written in this cycle
          lag_ack <= lag_set ? 2'd2 : 2'd1;
          lag_set <= 1'b1;
          launch <= lag_set;
          state <= lag_set ? U_SOLVE : U_WAIT;
        end
        U_SOLVE: begin
          if (slot == 2'd3) begin
            launch <= 1'b0;
          end
          if (s_done) begin
            order <= s_order;
            order_limited <= (s_order != 6'd32);
            drain_count <= 4'd0;
            state <= U_DRAIN;
          end
        end
        U_DRAIN: begin
          // Results still in the FMA land before the taps are read
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'd7) begin
            state <= U_TAPS;
          end
        end
        U_TAPS: begin
          if (tap_wr && tap_wr_index == 5'd31) begin
            solve_busy <= 1'b0;
            solve_done <= 1'b1;
            state <= U_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4 || !active) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // LEVINSON SEQUENCERS
  logic [31:0] fma_result;
  logic [11:0] fma_tag;
  logic [63:0] ws0_rdata;
  logic [63:0] ws1_rdata;
  logic        start;

  assign start = (state == U_SOLVE) && launch && (slot == 2'd3);

  logic [31:0] pred_a;
  logic [31:0] pred_b;
  logic [31:0] pred_c;
  logic [11:0] pred_tag;
  logic        pred_ws0_read;
  logic [6:0]  pred_ws0_addr;
  logic        pred_ws1_read;
  logic        pred_ws1_write;
  logic [6:0]  pred_ws1_addr;
  logic [63:0] pred_ws1_wdata;
  logic [31:0] inverse;
  logic [5:0]  inverse_count;
  logic        pred_stopped;

  orxeq_solver_pred u_pred (
    .clk_div4     (clk_div4),
    .rst_div4     (rst_div4),
    .start        (start),
    .active       (active),
    .slot         (slot),
    .fma_result   (fma_result),
    .fma_tag      (fma_tag),
    .ws0_rdata    (ws0_rdata),
    .ws1_rdata    (ws1_rdata),
    .weight_value (convert_re),
    .floor_value  (convert_im),
    .op_a         (pred_a),
    .op_b         (pred_b),
    .op_c         (pred_c),
    .op_tag       (pred_tag),
    .ws0_read     (pred_ws0_read),
    .ws0_addr     (pred_ws0_addr),
    .ws1_read     (pred_ws1_read),
    .ws1_write    (pred_ws1_write),
    .ws1_addr     (pred_ws1_addr),
    .ws1_wdata    (pred_ws1_wdata),
    .inverse      (inverse),
    .inverse_count(inverse_count),
    .stopped      (pred_stopped)
  );

  logic [31:0] sol_a;
  logic [31:0] sol_b;
  logic [31:0] sol_c;
  logic [11:0] sol_tag;
  logic        sol_ws0_read;
  logic [6:0]  sol_ws0_addr;
  logic        sol_ws1_read;
  logic        sol_ws1_write;
  logic [6:0]  sol_ws1_addr;
  logic [63:0] sol_ws1_wdata;

  orxeq_solver_sol u_sol (
    .clk_div4     (clk_div4),
    .rst_div4     (rst_div4),
    .start        (start),
    .active       (active),
    .slot         (slot),
    .fma_result   (fma_result),
    .fma_tag      (fma_tag),
    .ws0_rdata    (ws0_rdata),
    .ws1_rdata    (ws1_rdata),
    .inverse      (inverse),
    .inverse_count(inverse_count),
    .pred_stopped (pred_stopped),
    .op_a         (sol_a),
    .op_b         (sol_b),
    .op_c         (sol_c),
    .op_tag       (sol_tag),
    .ws0_read     (sol_ws0_read),
    .ws0_addr     (sol_ws0_addr),
    .ws1_read     (sol_ws1_read),
    .ws1_write    (sol_ws1_write),
    .ws1_addr     (sol_ws1_addr),
    .ws1_wdata    (sol_ws1_wdata),
    .done         (s_done),
    .order        (s_order)
  );

  // FMA
  // Slots 0 and 1 of every group belong to the predictor, slots 2 and 3 to the solution
  orxeq_fma #(.TAG_WIDTH(12)) u_fma (
    .clk_div4(clk_div4),
    .rst_div4(rst_div4),
    .a       (slot[1] ? sol_a : pred_a),
    .b       (slot[1] ? sol_b : pred_b),
    .c       (slot[1] ? sol_c : pred_c),
    .tag_in  (active ? (slot[1] ? sol_tag : pred_tag) : 12'd0),
    .result  (fma_result),
    .tag_out (fma_tag)
  );

  // WORKSPACE
  logic        ws0_ce;
  logic        ws0_we;
  logic [6:0]  ws0_addr;
  logic        ws1_ce;
  logic        ws1_we;
  logic [6:0]  ws1_addr;
  logic [63:0] ws1_wdata;
  logic        tap_read;

  always_comb begin
    ws0_ce = 1'b0;
    ws0_we = 1'b0;
    ws0_addr = {1'b0, lag_set, lag_write_index};
    if (lag_valid) begin
      ws0_ce = 1'b1;
      ws0_we = 1'b1;
    end else if (active) begin
      ws0_ce = slot[1] ? sol_ws0_read : pred_ws0_read;
      ws0_addr = slot[1] ? sol_ws0_addr : pred_ws0_addr;
    end
  end

  always_comb begin
    ws1_ce = 1'b0;
    ws1_we = 1'b0;
    ws1_addr = {2'b10, tap_count[4:0]};
    ws1_wdata = slot[1] ? sol_ws1_wdata : pred_ws1_wdata;
    if (active) begin
      ws1_ce = slot[1] ? (sol_ws1_read || sol_ws1_write) : (pred_ws1_read || pred_ws1_write);
      ws1_we = slot[1] ? sol_ws1_write : pred_ws1_write;
      ws1_addr = slot[1] ? sol_ws1_addr : pred_ws1_addr;
    end else if (tap_read) begin
      ws1_ce = 1'b1;
    end
  end

  orxeq_sram_128x64 u_ws0 (
    .clk  (clk_div4),
    .ce   (ws0_ce),
    .we   (ws0_we),
    .addr (ws0_addr),
    .wdata({convert_im, convert_re}),
    .rdata(ws0_rdata)
  );

  orxeq_sram_128x64 u_ws1 (
    .clk  (clk_div4),
    .ce   (ws1_ce),
    .we   (ws1_we),
    .addr (ws1_addr),
    .wdata(ws1_wdata),
    .rdata(ws1_rdata)
  );

  // TAP ROUNDING
  logic        tap_pending;
  logic [4:0]  tap_pending_index;
  logic [13:0] tap_re;
  logic [13:0] tap_im;
  logic        sat_re;
  logic        sat_im;
  logic        tap_used;

  assign tap_read = (state == U_TAPS) && !tap_count[5];

  orxeq_solver_round u_round_re (
    .value    (ws1_rdata[31:0]),
    .tap      (tap_re),
    .saturated(sat_re)
  );

  orxeq_solver_round u_round_im (
    .value    (ws1_rdata[63:32]),
    .tap      (tap_im),
    .saturated(sat_im)
  );

  // Taps at and above the order reached are zero
  assign tap_used = ({1'b0, tap_pending_index} < order);

  always_ff @(posedge clk_div4) begin
    if (rst_div4 || !est_run) begin
      tap_count <= 6'd0;
      tap_pending <= 1'b0;
      tap_pending_index <= 5'd0;
      tap_wr <= 1'b0;
      tap_wr_index <= 5'd0;
      tap_wr_data <= 28'd0;
      tap_sat <= 1'b0;
    end else begin
      if (tap_read) begin
        tap_count <= tap_count + 6'd1;
      end
      tap_pending <= tap_read;
      tap_pending_index <= tap_count[4:0];
      tap_wr <= tap_pending;
      if (tap_pending) begin
        tap_wr_index <= tap_pending_index;
        tap_wr_data <= tap_used ? {tap_im, tap_re} : 28'd0;
        tap_sat <= tap_sat || (tap_used && (sat_re || sat_im));
      end
    end
  end

endmodule
