// Predictor half of the Levinson sequencer, issuing in FMA slots 0 and 1.
module orxeq_solver_pred (
  input  logic        clk_div4,
  input  logic        rst_div4,
  input  logic        start,          // pulse in slot 3 of the group before the first
  input  logic        active,
  input  logic [1:0]  slot,
  input  logic [31:0] fma_result,
  input  logic [11:0] fma_tag,
  input  logic [63:0] ws0_rdata,
  input  logic [63:0] ws1_rdata,
  input  logic [31:0] weight_value,   // w
  input  logic [31:0] floor_value,    // F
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
  output logic [31:0] inverse,        // recip of the latest prediction error
  output logic [5:0]  inverse_count,  // inverses computed so far
  output logic        stopped         // prediction error at or below the floor
);

  localparam logic [31:0] ONE = 32'h3f800000;

  // Tag layout: capture code in 11:8, write in 7, word address in 6:0
  localparam logic [3:0] CAP_NONE = 4'd0;
  localparam logic [3:0] CAP_HOLD = 4'd1;
  localparam logic [3:0] CAP_K_RE = 4'd2;
  localparam logic [3:0] CAP_K_IM = 4'd3;
  localparam logic [3:0] CAP_B_RE = 4'd4;
  localparam logic [3:0] CAP_B_IM = 4'd5;
  localparam logic [3:0] CAP_INV  = 4'd6;
  localparam logic [3:0] CAP_X    = 4'd7;
  localparam logic [3:0] CAP_E    = 4'd8;

  typedef enum logic [3:0] {
    P_IDLE,
    P_PRE,
    P_INIT,
    P_K,
    P_T,
    P_A,
    P_B,
    P_END,
    P_STOP
  } pred_state_t;

  pred_state_t state;
  logic [4:0]  order;     // n of the running iteration
  logic [4:0]  step;      // index of the b step, or j of the a' step
  logic        half;
  logic [2:0]  tail;      // group of the error and reciprocal chain

  // WORKING REGISTERS
  logic [63:0] word_a;    // a[i], or a[j] in the update
  logic [63:0] word_w;    // r[n-i], or q = a[n-j]
  logic [63:0] b_reg;     // r[n] before the chain, b after it
  logic [63:0] k_reg;
  logic [31:0] energy;
  logic [31:0] x_reg;
  logic [31:0] hold;

  logic [31:0] result;
  logic        lane;
  logic        group_end;
  logic        result_above_floor;
  logic [31:0] seed;

  assign result = fma_result;
  assign lane = slot[0];
  assign group_end = (slot == 2'd3);
  assign result_above_floor = !result[31] && (result[30:0] > floor_value[30:0]);

  orxeq_solver_seed u_seed (
    .exponent_field(result[30:23]),
    .index         (result[22:16]),
    .seed          (seed)
  );

  // NEXT STEP
  pred_state_t next_state;
  logic [4:0]  next_order;
  logic [4:0]  next_step;
  logic        next_half;
  logic [2:0]  next_tail;
  logic        last_group;

  always_comb begin
    next_state = state;
    next_order = order;
    next_step = step;
    next_half = half;
    next_tail = tail;
    last_group = 1'b0;
    case (state)
      P_PRE: begin
        next_state = P_INIT;
        next_tail = 3'd1;
        last_group = 1'b1;
      end
      P_INIT: begin
        if (tail == 3'd7) begin
          next_state = P_K;
          next_order = 5'd1;
          last_group = 1'b1;
        end else begin
          next_tail = tail + 3'd1;
        end
      end
      P_K: begin
        next_state = P_T;
        next_tail = 3'd1;
        last_group = 1'b1;
      end
      P_T: begin
        if (tail == 3'd6) begin
          last_group = 1'b1;
          if (order >= 5'd3) begin
            next_state = P_A;
            next_step = order - 5'd2;
            next_half = 1'b0;
          end else begin
            next_state = P_B;
            next_order = order + 5'd1;
            next_step = 5'd1;
            next_half = 1'b0;
          end
        end else begin
          next_tail = tail + 3'd1;
        end
      end
      P_A: begin
        if (!half) begin
          next_half = 1'b1;
        end else begin
          last_group = 1'b1;
          next_half = 1'b0;
          if (step > 5'd1) begin
            next_step = step - 5'd1;
          end else if (order == 5'd31) begin
            next_state = P_END;
          end else begin
            next_state = P_B;
            next_order = order + 5'd1;
            next_step = 5'd1;
          end
        end
      end
      P_B: begin
        if (!half) begin
          next_half = 1'b1;
        end else begin
          last_group = 1'b1;
          next_half = 1'b0;
          if (step < order - 5'd1) begin
            next_step = step + 5'd1;
          end else begin
            next_state = P_K;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // The first b step after a long update takes a'[1] straight from the FMA, since it is
  // written in the same group.
  logic bypass;
  assign bypass = (state == P_B) && (step == 5'd1) && (order >= 5'd4);

  // STATE
  logic stop_now;
  assign stop_now = (state == P_INIT || state == P_T) && tail == 3'd3 && slot == 2'd0
                    && !result_above_floor;

  always_ff @(posedge clk_div4) begin
    if (rst_div4 || !active) begin
      state <= P_IDLE;
      order <= 5'd0;
      step <= 5'd0;
      half <= 1'b0;
      tail <= 3'd0;
    end else if (start) begin
      state <= P_PRE;
    end else if (stop_now) begin
      state <= P_STOP;
    end else if (group_end) begin
      state <= next_state;
      order <= next_order;
      step <= next_step;
      half <= next_half;
      tail <= next_tail;
    end
  end

  assign stopped = (state == P_STOP);

  // ADDRESSES
  // a of iteration m sits in buffer m mod 2, so the update never overwrites its inputs
  function automatic logic [6:0] a_addr(input logic odd, input logic [4:0] index);
    return {1'b0, odd, index};
  endfunction

  function automatic logic [6:0] r_addr(input logic [4:0] index);
    return {2'b01, index};
  endfunction

  // LOOK-AHEAD READS
  // Operand words of the next step are read in the last group of the current one
  logic read_a_ws1;
  logic read_b_ws0;
  logic read_w_ws0;
  logic read_w_ws1;
  logic [6:0] addr_a;
  logic [6:0] addr_b;
  logic [6:0] addr_w;

  always_comb begin
    read_a_ws1 = 1'b0;
    read_b_ws0 = 1'b0;
    read_w_ws0 = 1'b0;
    read_w_ws1 = 1'b0;
    addr_a = 7'd0;
    addr_b = 7'd0;
    addr_w = 7'd0;
    if (last_group && state != P_STOP) begin
      case (next_state)
        P_INIT: begin
          read_b_ws0 = 1'b1;
          addr_b = r_addr(5'd0);
        end
        P_K: begin
          if (next_order == 5'd1) begin
            read_b_ws0 = 1'b1;
            addr_b = r_addr(5'd1);
          end
        end
        P_T: begin
          if (order >= 5'd2) begin
            read_a_ws1 = 1'b1;
            addr_a = a_addr(!order[0], order - 5'd1);
            read_w_ws1 = 1'b1;
            addr_w = a_addr(!order[0], 5'd1);
          end
        end
        P_A: begin
          read_a_ws1 = 1'b1;
          addr_a = a_addr(!order[0], next_step);
          read_w_ws1 = 1'b1;
          addr_w = a_addr(!order[0], order - next_step);
        end
        P_B: begin
          read_a_ws1 = !(next_step == 5'd1 && next_order >= 5'd4);
          addr_a = a_addr(!next_order[0], next_step);
          read_b_ws0 = (next_step == 5'd1);
          addr_b = r_addr(next_order);
          read_w_ws0 = 1'b1;
          addr_w = r_addr(next_order - next_step);
        end
        default: begin
        end
      endcase
    end
  end

  // Slot 0 reads word_a from ws1 and b_reg from ws0, slot 1 reads word_w from either
  logic tag_write;
  logic [3:0] tag_capture;
  logic own_result;

  assign own_result = !slot[1];
  assign tag_capture = own_result ? fma_tag[11:8] : CAP_NONE;
  assign tag_write = own_result && fma_tag[7];

  always_comb begin
    ws0_read = 1'b0;
    ws0_addr = addr_b;
    ws1_read = 1'b0;
    ws1_write = 1'b0;
    ws1_addr = addr_a;
    ws1_wdata = {result, (tag_capture == CAP_K_IM) ? k_reg[31:0] : hold};
    if (slot == 2'd0) begin
      ws0_read = read_b_ws0;
      ws0_addr = addr_b;
      ws1_read = read_a_ws1;
      ws1_addr = addr_a;
    end else if (slot == 2'd1) begin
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
      assert (!(slot == 2'd0 && read_a_ws1) && !(slot == 2'd1 && read_w_ws1));
    end
  end

  // READ DATA AND RESULT CAPTURE
  logic pending_a;
  logic pending_b;
  logic pending_w0;
  logic pending_w1;

  always_ff @(posedge clk_div4) begin
    if (rst_div4 || !active) begin
      pending_a <= 1'b0;
      pending_b <= 1'b0;
      pending_w0 <= 1'b0;
      pending_w1 <= 1'b0;
    end else begin
      pending_a <= (slot == 2'd0) && read_a_ws1 && !tag_write;
      pending_b <= (slot == 2'd0) && read_b_ws0;
      pending_w0 <= (slot == 2'd1) && read_w_ws0;
      pending_w1 <= (slot == 2'd1) && read_w_ws1 && !tag_write;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (pending_a) begin
      word_a <= ws1_rdata;
    end else if (bypass && !half && slot == 2'd0) begin
      word_a[31:0] <= result;
    end else if (bypass && !half && slot == 2'd1) begin
      word_a[63:32] <= result;
    end

    if (pending_w0) begin
      word_w <= ws0_rdata;
    end else if (pending_w1) begin
      word_w <= ws1_rdata;
    end

    if (pending_b) begin
      b_reg <= ws0_rdata;
    end else if (tag_capture == CAP_B_RE) begin
      b_reg[31:0] <= result;
    end else if (tag_capture == CAP_B_IM) begin
      b_reg[63:32] <= result;
    end

    if (tag_capture == CAP_K_RE) begin
      k_reg[31:0] <= result;
    end
    if (tag_capture == CAP_K_IM) begin
      k_reg[63:32] <= result;
    end
    if (tag_capture == CAP_HOLD) begin
      hold <= result;
    end
    if (tag_capture == CAP_E) begin
      energy <= result;
      x_reg <= seed;
    end else if (tag_capture == CAP_X) begin
      x_reg <= result;
    end
    if (tag_capture == CAP_INV) begin
      inverse <= result;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4 || !active) begin
      inverse_count <= 6'd0;
    end else if (tag_capture == CAP_INV) begin
      inverse_count <= inverse_count + 6'd1;
    end
  end

  // ISSUE
  function automatic logic [11:0] make_tag(input logic [3:0] capture, input logic write,
                                           input logic [6:0] addr);
    return {capture, write, addr};
  endfunction

  logic issue;

  always_comb begin
    issue = 1'b0;
    op_a = result;
    op_b = result;
    op_c = 32'd0;
    op_tag = 12'd0;
    case (state)
      P_INIT,
      P_T: begin
        if (!lane) begin
          case (tail)
            3'd1: begin
              issue = 1'b1;
              if (state == P_INIT) begin
                op_a = b_reg[31:0];
                op_b = weight_value;
                op_c = 32'd0;
              end else begin
                op_a = result;
                op_b = b_reg[31:0];
                op_c = energy;
              end
            end
            3'd2: begin
              issue = 1'b1;
              op_tag = make_tag(CAP_E, 1'b0, 7'd0);
              if (state == P_INIT) begin
                op_a = b_reg[31:0];
                op_b = ONE;
                op_c = result_above_floor ? result : floor_value;
              end else begin
                op_a = k_reg[63:32];
                op_b = b_reg[63:32];
                op_c = result;
              end
            end
            3'd3: begin
              issue = result_above_floor;
              op_a = {~result[31], result[30:0]};
              op_b = seed;
              op_c = ONE;
            end
            3'd4: begin
              issue = 1'b1;
              op_a = x_reg;
              op_b = result;
              op_c = x_reg;
              op_tag = make_tag(CAP_X, 1'b0, 7'd0);
            end
            3'd5: begin
              issue = 1'b1;
              op_a = {~energy[31], energy[30:0]};
              op_b = result;
              op_c = ONE;
            end
            3'd6: begin
              issue = 1'b1;
              op_a = x_reg;
              op_b = result;
              op_c = x_reg;
              op_tag = make_tag(CAP_INV, 1'b0, 7'd0);
            end
            default: begin
            end
          endcase
        end else if (state == P_T && order >= 5'd2) begin
          // Update of a'[n-1] alone in lane 1 while lane 0 runs the reciprocal
          case (tail)
            3'd1: begin
              issue = 1'b1;
              op_a = k_reg[31:0];
              op_b = word_w[31:0];
              op_c = word_a[31:0];
            end
            3'd2: begin
              issue = 1'b1;
              op_a = k_reg[63:32];
              op_b = word_w[63:32];
              op_c = result;
              op_tag = make_tag(CAP_HOLD, 1'b0, 7'd0);
            end
            3'd3: begin
              issue = 1'b1;
              op_a = k_reg[63:32];
              op_b = word_w[31:0];
              op_c = word_a[63:32];
            end
            3'd4: begin
              issue = 1'b1;
              op_a = {~k_reg[31], k_reg[30:0]};
              op_b = word_w[63:32];
              op_c = result;
              op_tag = make_tag(CAP_NONE, 1'b1, a_addr(order[0], order - 5'd1));
            end
            default: begin
            end
          endcase
        end
      end
      P_K: begin
        issue = 1'b1;
        op_b = inverse;
        op_c = 32'd0;
        if (!lane) begin
          op_a = (order == 5'd1) ? b_reg[31:0] : result;
          op_tag = make_tag(CAP_K_RE, 1'b0, 7'd0);
        end else begin
          op_a = (order == 5'd1) ? b_reg[63:32] : result;
          op_tag = make_tag(CAP_K_IM, 1'b1, a_addr(order[0], order));
        end
        op_a[31] = ~op_a[31];
      end
      P_A: begin
        issue = 1'b1;
        if (!half && !lane) begin
          op_a = k_reg[31:0];
          op_b = word_w[31:0];
          op_c = word_a[31:0];
        end else if (!half) begin
          op_a = k_reg[63:32];
          op_b = word_w[31:0];
          op_c = word_a[63:32];
        end else if (!lane) begin
          op_a = k_reg[63:32];
          op_b = word_w[63:32];
          op_c = result;
          op_tag = make_tag(CAP_HOLD, 1'b0, 7'd0);
        end else begin
          op_a = {~k_reg[31], k_reg[30:0]};
          op_b = word_w[63:32];
          op_c = result;
          op_tag = make_tag(CAP_NONE, 1'b1, a_addr(order[0], step));
        end
      end
      P_B: begin
        issue = 1'b1;
        if (!half && !lane) begin
          op_a = bypass ? result : word_a[31:0];
          op_b = word_w[31:0];
          op_c = (step == 5'd1) ? b_reg[31:0] : result;
        end else if (!half) begin
          op_a = word_a[31:0];
          op_b = word_w[63:32];
          op_c = (step == 5'd1) ? b_reg[63:32] : result;
        end else if (!lane) begin
          op_a = {~word_a[63], word_a[62:32]};
          op_b = word_w[63:32];
          op_c = result;
          op_tag = make_tag((step == order - 5'd1) ? CAP_B_RE : CAP_NONE, 1'b0, 7'd0);
        end else begin
          op_a = word_a[63:32];
          op_b = word_w[31:0];
          op_c = result;
          op_tag = make_tag((step == order - 5'd1) ? CAP_B_IM : CAP_NONE, 1'b0, 7'd0);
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
