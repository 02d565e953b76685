// Solution half of the Levinson sequencer, issuing in FMA slots 2 and 3.
module orxeq_solver_sol (
  input  logic        clk_div4,
  input  logic        rst_div4,
  input  logic        start,          // pulse in slot 3 of the group before the first
  input  logic        active,
  input  logic [1:0]  slot,
  input  logic [31:0] fma_result,
  input  logic [11:0] fma_tag,
  input  logic [63:0] ws0_rdata,
  input  logic [63:0] ws1_rdata,
  input  logic [31:0] inverse,
  input  logic [5:0]  inverse_count,
  input  logic        pred_stopped,
  output logic [31:0] op_a,
  output logic [31:0] op_b,
  output logic [31:0] op_c,
  output logic [11:0] op_tag,
  output logic        ws0_read,
  output logic [6:0]  ws0_addr,
  output logic        ws1_read,
  output logic        ws1_write,
  output logic [6:0]  ws1_addr,
  output logic [63:0] ws1_wdata,
  output logic        done,
  output logic [5:0]  order           // valid while done
);

  localparam logic [3:0] CAP_NONE = 4'd0;
  localparam logic [3:0] CAP_HOLD = 4'd1;
  localparam logic [3:0] CAP_U_RE = 4'd2;
  localparam logic [3:0] CAP_U_IM = 4'd3;

  typedef enum logic [2:0] {
    S_IDLE,
    S_PRE,
    S_U,
    S_GAP,
    S_G,
    S_H,
    S_DONE
  } sol_state_t;

  sol_state_t state;
  logic [4:0] iteration;    // n
  logic [4:0] step;         // i
  logic       half;
  logic       gap_last;
  logic       u_first;      // first group spent in S_U

  // WORKING REGISTERS
  logic [63:0] word_h;      // h[i]
  logic [63:0] word_w;      // r[n-i], or c = a'[n-i]
  logic [63:0] word_u;      // p[n] before the chain, then g, then u
  logic [31:0] hold;

  logic [31:0] result;
  logic        lane;
  logic        group_end;

  assign result = fma_result;
  assign lane = slot[0];
  assign group_end = (slot == 2'd3);

  // INVERSE HANDSHAKE
  logic inverse_ready;
  logic halt;
  assign inverse_ready = (inverse_count == {1'b0, iteration} + 6'd1);
  assign halt = pred_stopped && (inverse_count == {1'b0, iteration});

  // NEXT STEP
  sol_state_t next_state;
  logic [4:0] next_iteration;
  logic [4:0] next_step;
  logic       next_half;
  logic       last_group;

  always_comb begin
    next_state = state;
    next_iteration = iteration;
    next_step = step;
    next_half = half;
    last_group = 1'b0;
    case (state)
      S_PRE: begin
        next_state = S_U;
        next_iteration = 5'd0;
        last_group = 1'b1;
      end
      S_U: begin
        if (inverse_ready) begin
          last_group = 1'b1;
          next_step = 5'd0;
          next_half = 1'b0;
          next_state = (iteration == 5'd0) ? S_GAP : S_H;
        end else if (halt) begin
          next_state = S_DONE;
        end
      end
      S_GAP: begin
        if (gap_last) begin
          last_group = 1'b1;
          next_state = S_G;
          next_iteration = iteration + 5'd1;
          next_step = 5'd0;
          next_half = 1'b0;
        end
      end
      S_G: begin
        if (!half) begin
          next_half = 1'b1;
        end else begin
          last_group = 1'b1;
          next_half = 1'b0;
          if (step < iteration - 5'd1) begin
            next_step = step + 5'd1;
          end else begin
            next_state = S_U;
          end
        end
      end
      S_H: begin
        if (!half) begin
          next_half = 1'b1;
        end else begin
          last_group = 1'b1;
          next_half = 1'b0;
          if (step < iteration - 5'd1) begin
            next_step = step + 5'd1;
          end else if (iteration == 5'd31) begin
            next_state = S_DONE;
          end else if (iteration == 5'd1) begin
            // h'[0] is written two groups after its step, too late for a chain that
            // starts at once
            next_state = S_GAP;
          end else begin
            next_state = S_G;
            next_iteration = iteration + 5'd1;
            next_step = 5'd0;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // STATE
  always_ff @(posedge clk_div4) begin
    if (rst_div4 || !active) begin
      state <= S_IDLE;
      iteration <= 5'd0;
      step <= 5'd0;
      half <= 1'b0;
      gap_last <= 1'b0;
      u_first <= 1'b0;
      order <= 6'd0;
    end else if (start) begin
      state <= S_PRE;
    end else if (group_end) begin
      state <= next_state;
      iteration <= next_iteration;
      step <= next_step;
      half <= next_half;
      gap_last <= (state == S_GAP) && !gap_last;
      u_first <= (next_state == S_U) && (state != S_U);
      if (state == S_U && !inverse_ready && halt) begin
        order <= {1'b0, iteration};
      end else if (state == S_H && next_state == S_DONE) begin
        order <= 6'd32;
      end
    end
  end

  assign done = (state == S_DONE);

  // ADDRESSES
  function automatic logic [6:0] a_addr(input logic [4:0] index);
    return {1'b0, iteration[0], index};
  endfunction

  function automatic logic [6:0] h_addr(input logic [4:0] index);
    return {2'b10, index};
  endfunction

  function automatic logic [6:0] p_addr(input logic [4:0] index);
    return {2'b00, index};
  endfunction

  function automatic logic [6:0] r_addr(input logic [4:0] index);
    return {2'b01, index};
  endfunction

  // LOOK-AHEAD READS
  // Slot 2 reads word_h from ws1 and word_u from ws0, slot 3 reads word_w from either
  logic read_h_ws1;
  logic read_u_ws0;
  logic read_w_ws0;
  logic read_w_ws1;
  logic [6:0] addr_h;
  logic [6:0] addr_u;
  logic [6:0] addr_w;

  always_comb begin
    read_h_ws1 = 1'b0;
    read_u_ws0 = 1'b0;
    read_w_ws0 = 1'b0;
    read_w_ws1 = 1'b0;
    addr_h = h_addr(next_step);
    addr_u = p_addr(next_iteration);
    addr_w = 7'd0;
    if (last_group) begin
      case (next_state)
        S_U: begin
          read_u_ws0 = (state == S_PRE);
        end
        S_H: begin
          read_h_ws1 = 1'b1;
          read_w_ws1 = 1'b1;
          addr_w = a_addr(iteration - next_step);
        end
        S_G: begin
          read_h_ws1 = 1'b1;
          read_u_ws0 = (next_step == 5'd0);
          read_w_ws0 = 1'b1;
          addr_w = r_addr(next_iteration - next_step);
        end
        default: begin
        end
      endcase
    end
  end

  logic tag_write;
  logic [3:0] tag_capture;
  logic own_result;

  assign own_result = slot[1];
  assign tag_capture = own_result ? fma_tag[11:8] : CAP_NONE;
  assign tag_write = own_result && fma_tag[7];

  always_comb begin
    ws0_read = 1'b0;
    ws0_addr = addr_u;
    ws1_read = 1'b0;
    ws1_write = 1'b0;
    ws1_addr = addr_h;
    ws1_wdata = {result, (tag_capture == CAP_U_IM) ? word_u[31:0] : hold};
    if (slot == 2'd2) begin
      ws0_read = read_u_ws0;
      ws0_addr = addr_u;
      ws1_read = read_h_ws1;
      ws1_addr = addr_h;
    end else if (slot == 2'd3) begin
      ws0_read = read_w_ws0;
      ws0_addr = addr_w;
      ws1_read = read_w_ws1;
      ws1_addr = addr_w;
    end
    if (tag_write) begin
      ws1_write = 1'b1;
      ws1_read = 1'b0;
      ws1_addr = fma_tag[6:0];
    end
  end

  always_comb begin
    if (active && tag_write) begin
      assert (!(slot == 2'd2 && read_h_ws1) && !(slot == 2'd3 && read_w_ws1));
    end
  end

  // READ DATA AND RESULT CAPTURE
  logic pending_h;
  logic pending_u;
  logic pending_w0;
  logic pending_w1;

  always_ff @(posedge clk_div4) begin
    if (rst_div4 || !active) begin
      pending_h <= 1'b0;
      pending_u <= 1'b0;
      pending_w0 <= 1'b0;
      pending_w1 <= 1'b0;
    end else begin
      pending_h <= (slot == 2'd2) && read_h_ws1 && !tag_write;
      pending_u <= (slot == 2'd2) && read_u_ws0;
      pending_w0 <= (slot == 2'd3) && read_w_ws0;
      pending_w1 <= (slot == 2'd3) && read_w_ws1 && !tag_write;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (pending_h) begin
      word_h <= ws1_rdata;
    end

    if (pending_w0) begin
      word_w <= ws0_rdata;
    end else if (pending_w1) begin
      word_w <= ws1_rdata;
    end

    if (pending_u) begin
      word_u <= ws0_rdata;
    end else if (tag_capture == CAP_U_RE) begin
      word_u[31:0] <= result;
    end else if (tag_capture == CAP_U_IM) begin
      word_u[63:32] <= result;
    end

    if (tag_capture == CAP_HOLD) begin
      hold <= result;
    end
  end

  // ISSUE
  function automatic logic [11:0] make_tag(input logic [3:0] capture, input logic write,
                                           input logic [6:0] addr);
    return {capture, write, addr};
  endfunction

  logic issue;
  logic g_last;
  logic u_bypass;

  assign g_last = (step == iteration - 5'd1);
  assign u_bypass = u_first && (iteration != 5'd0);

  always_comb begin
    issue = 1'b0;
    op_a = result;
    op_b = result;
    op_c = 32'd0;
    op_tag = 12'd0;
    case (state)
      S_U: begin
        issue = inverse_ready;
        op_b = inverse;
        op_c = 32'd0;
        if (!lane) begin
          op_a = u_bypass ? result : word_u[31:0];
          op_tag = make_tag(CAP_U_RE, 1'b0, 7'd0);
        end else begin
          op_a = u_bypass ? result : word_u[63:32];
          op_tag = make_tag(CAP_U_IM, 1'b1, h_addr(iteration));
        end
      end
      S_G: begin
        issue = 1'b1;
        if (!half && !lane) begin
          op_a = {~word_h[31], word_h[30:0]};
          op_b = word_w[31:0];
          op_c = (step == 5'd0) ? word_u[31:0] : result;
        end else if (!half) begin
          op_a = {~word_h[31], word_h[30:0]};
          op_b = word_w[63:32];
          op_c = (step == 5'd0) ? word_u[63:32] : result;
        end else if (!lane) begin
          op_a = word_h[63:32];
          op_b = word_w[63:32];
          op_c = result;
          op_tag = make_tag(g_last ? CAP_U_RE : CAP_NONE, 1'b0, 7'd0);
        end else begin
          op_a = {~word_h[63], word_h[62:32]};
          op_b = word_w[31:0];
          op_c = result;
          op_tag = make_tag(g_last ? CAP_U_IM : CAP_NONE, 1'b0, 7'd0);
        end
      end
      S_H: begin
        issue = 1'b1;
        if (!half && !lane) begin
          op_a = (step == 5'd0) ? result : word_u[31:0];
          op_b = word_w[31:0];
          op_c = word_h[31:0];
        end else if (!half) begin
          op_a = (step == 5'd0) ? result : word_u[63:32];
          op_b = word_w[31:0];
          op_c = word_h[63:32];
        end else if (!lane) begin
          op_a = word_u[63:32];
          op_b = word_w[63:32];
          op_c = result;
          op_tag = make_tag(CAP_HOLD, 1'b0, 7'd0);
        end else begin
          op_a = {~word_u[31], word_u[30:0]};
          op_b = word_w[63:32];
          op_c = result;
          op_tag = make_tag(CAP_NONE, 1'b1, h_addr(step));
        end
      end
      default: begin
      end
    endcase
    if (!issue) begin
      op_tag = 12'd0;
    end
  end

endmodule
