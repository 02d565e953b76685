// Register port, control and status registers and the estimate sequencer.
module orxeq_regs #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        cfg_running,
  input  logic        clk_fast,
  input  logic        rst_fast,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  output logic        cap_arm,
  output logic [7:0]  ref_delay,
  output logic [7:0]  obs_delay,
  input  logic        cap_busy,
  input  logic        cap_gap,
  input  logic        ref_dropped,
  input  logic        obs_dropped,

  output logic        est_run,
  output logic [2:0]  segments,
  output logic [15:0] weight,
  output logic [15:0] floor,
  input  logic [4:0]  sh_x,
  input  logic [4:0]  sh_p,
  input  logic        solve_done,
  input  logic [5:0]  order,
  input  logic        order_limited,
  input  logic        tap_sat,

  output logic        fir_load,
  output logic        fir_start,
  output logic        sw_tap_wr,
  output logic [4:0]  sw_tap_index,
  output logic [27:0] sw_tap_wdata,
  input  logic [27:0] sw_tap_rdata,
  input  logic        fir_busy,
  input  logic        fir_reading,
  input  logic        load_pending,
  input  logic        frame_done
);

  localparam logic [31:0] BLOCK_ID = 32'h4F52_5845;

  // HANDSHAKE AND CROSSING
  logic        access;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  orxeq_regs_crossing u_crossing (
    .clk_cfg     (clk_cfg),
    .rst_cfg     (rst_cfg),
    .cfg_running (cfg_running),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .clk_fast    (clk_fast),
    .rst_fast    (rst_fast),
    .access      (access),
    .access_we   (access_we),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  // ADDRESS DECODE
  logic select_ctrl;
  logic select_status;
  logic select_irq_enable;
  logic select_delay;
  logic select_segments;
  logic select_weight;
  logic select_floor;
  logic select_drop_count;
  logic select_tap;
  logic select_static;
  logic write;

  assign select_ctrl       = access_addr == 16'h0001;
  assign select_status     = access_addr == 16'h0002;
  assign select_irq_enable = access_addr == 16'h0003;
  assign select_delay      = access_addr == 16'h0004;
  assign select_segments   = access_addr == 16'h0005;
  assign select_weight     = access_addr == 16'h0006;
  assign select_floor      = access_addr == 16'h0007;
  assign select_drop_count = access_addr == 16'h0008;
  assign select_tap        = access_addr[15:5] == 11'h008;
  assign select_static     = select_delay | select_segments | select_weight | select_floor;

  assign write = access & access_we;

  // COMMANDS
  logic       estimate_busy;
  logic       start_pending;
  logic       estimate_blocked;   // an estimate is running or pending
  logic       capture_done;
  logic       pass_owed;
  logic [2:0] command;
  logic       command_single;
  logic       write_ctrl;
  logic       start_request;
  logic       start_accept;
  logic       fir_start_accept;
  logic       load_accept;
  logic       static_accept;
  logic       tap_accept;
  logic       rejected;

  assign estimate_blocked = estimate_busy | start_pending;

  assign command        = access_wdata[2:0];
  assign command_single = (command == 3'b001) | (command == 3'b010) | (command == 3'b100);
  assign write_ctrl     = write & select_ctrl & command_single;

  assign start_request    = write_ctrl & command[0];
  assign start_accept     = start_request & ~estimate_blocked;
  assign fir_start_accept = write_ctrl & command[1] & ~estimate_blocked & ~fir_busy & capture_done;
  assign load_accept      = write_ctrl & command[2] & ~estimate_blocked;
  assign static_accept    = write & select_static & ~estimate_blocked;
  assign tap_accept       = write & select_tap & ~estimate_blocked;

  assign rejected = (write & select_ctrl & (command != 3'b000) & ~command_single)
                  | (write_ctrl & ~start_accept & ~fir_start_accept & ~load_accept)
                  | (write & select_static & estimate_blocked)
                  | (write & select_tap & estimate_blocked);

  // ESTIMATE SEQUENCER
  logic       arm;
  logic       defer;
  logic       complete;
  logic       abort;
  logic       finish;
  logic       estimate_armed;
  logic [2:0] quiet_count;
  logic       quiet;

  // A start waits while a pass reads the capture, or while a pass that was
  // requested has not begun to read it yet.
  assign defer = fir_reading | pass_owed;

  // est_run stays low for a few cycles after an estimate so that the divided
  // domains see it fall and solve_done of that estimate is gone.
  assign quiet = quiet_count == 3'd0;

  assign arm      = (start_accept | start_pending) & ~defer & quiet;
  assign complete = est_run & solve_done;
  assign abort    = estimate_busy & cap_gap;
  assign finish   = complete | abort;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      start_pending  <= 1'b0;
      estimate_busy  <= 1'b0;
      estimate_armed <= 1'b0;
      est_run        <= 1'b0;
      cap_arm        <= 1'b0;
      quiet_count    <= 3'd0;
    end else begin
      start_pending <= (start_accept | start_pending) & ~arm;
      cap_arm       <= arm;

      // est_run rises two cycles after cap_arm, once a clk_div2 edge has
      // cleared the full flags of the last capture.
      if (finish) begin
        estimate_busy  <= 1'b0;
        estimate_armed <= 1'b0;
        est_run        <= 1'b0;
      end else begin
        estimate_busy  <= estimate_busy | arm;
        estimate_armed <= estimate_busy;
        est_run        <= estimate_busy & estimate_armed;
      end

      if (finish) begin
        quiet_count <= 3'd7;
      end else if (!quiet) begin
        quiet_count <= quiet_count - 3'd1;
      end
    end
  end

  // FIR CONTROL
  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      fir_load  <= 1'b0;
      fir_start <= 1'b0;
      sw_tap_wr <= 1'b0;
      pass_owed <= 1'b0;
    end else begin
      fir_load  <= complete | load_accept;
      fir_start <= complete | fir_start_accept;
      sw_tap_wr <= tap_accept;
      if (complete || fir_start_accept) begin
        pass_owed <= 1'b1;
      end else if (fir_reading) begin
        pass_owed <= 1'b0;
      end
    end
  end

  assign sw_tap_index = access_addr[4:0];
  assign sw_tap_wdata = {access_wdata[29:16], access_wdata[13:0]};

  // CAPTURE STATUS
  // A new arm invalidates the stored capture, and a gap keeps it invalid, because the
  // SRAMs then hold parts of two captures.
  logic capture_busy_last;
  logic capture_failed;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      capture_busy_last <= 1'b0;
      capture_done      <= 1'b0;
      capture_failed    <= 1'b0;
    end else begin
      capture_busy_last <= cap_busy;
      if (cap_arm) begin
        capture_done   <= 1'b0;
        capture_failed <= 1'b0;
      end else begin
        if (cap_gap) begin
          capture_failed <= 1'b1;
        end
        if (capture_busy_last && !cap_busy && !cap_gap && !capture_failed) begin
          capture_done <= 1'b1;
        end
      end
    end
  end

  // STATIC REGISTERS
  logic [2:0] segments_value;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      ref_delay      <= 8'd0;
      obs_delay      <= 8'd0;
      segments_value <= 3'd7;
      weight         <= 16'h0010;
      floor          <= 16'h0010;
    end else if (static_accept) begin
      if (select_delay) begin
        ref_delay <= access_wdata[7:0];
        obs_delay <= access_wdata[23:16];
      end
      if (select_segments) begin
        segments_value <= access_wdata[2:0];
      end
      if (select_weight) begin
        weight <= access_wdata[15:0];
      end
      if (select_floor) begin
        floor <= access_wdata[15:0];
      end
    end
  end

  assign segments = (segments_value == 3'd0) ? 3'd1 : segments_value;

  // RESULTS
  logic [5:0] order_value;
  logic [4:0] scale_x;
  logic [4:0] scale_p;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      order_value <= 6'd0;
      scale_x     <= 5'd0;
      scale_p     <= 5'd0;
    end else if (complete) begin
      order_value <= order;
      scale_x     <= sh_x;
      scale_p     <= sh_p;
    end
  end

  // STICKY STATUS
  logic [6:0] sticky;
  logic [6:0] sticky_set;
  logic [6:0] sticky_clear;
  logic [6:0] irq_enable;

  assign sticky_set[0] = complete;
  assign sticky_set[1] = frame_done;
  assign sticky_set[2] = complete & order_limited;
  assign sticky_set[3] = complete & tap_sat;
  assign sticky_set[4] = abort;
  assign sticky_set[5] = rejected;
  assign sticky_set[6] = start_accept & defer;

  assign sticky_clear = (write & select_status) ? access_wdata[14:8] : 7'd0;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      sticky     <= 7'd0;
      irq_enable <= 7'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (write && select_irq_enable) begin
        irq_enable <= access_wdata[14:8];
      end
    end
  end

  // DROP COUNTERS
  logic [15:0] ref_drop_count;
  logic [15:0] obs_drop_count;
  logic        drop_clear;

  assign drop_clear = write & select_drop_count;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      ref_drop_count <= 16'd0;
      obs_drop_count <= 16'd0;
    end else if (drop_clear) begin
      ref_drop_count <= {15'd0, ref_dropped};
      obs_drop_count <= {15'd0, obs_dropped};
    end else begin
      if (ref_dropped && !(&ref_drop_count)) begin
        ref_drop_count <= ref_drop_count + 16'd1;
      end
      if (obs_dropped && !(&obs_drop_count)) begin
        obs_drop_count <= obs_drop_count + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] status_value;
  logic [31:0] tap_value;
  logic [1:0]  lanes;

  assign lanes = 2'(MAC_LANES);

  assign status_value = {10'd0, order_value, 1'b0, sticky, 3'd0,
                         load_pending, start_pending, fir_busy, estimate_busy, cap_busy};

  assign tap_value = {{2{sw_tap_rdata[27]}}, sw_tap_rdata[27:14],
                      {2{sw_tap_rdata[13]}}, sw_tap_rdata[13:0]};

  always_comb begin
    access_rdata = 32'd0;
    if (select_tap) begin
      access_rdata = tap_value;
    end else begin
      case (access_addr)
        16'h0000: access_rdata = BLOCK_ID;
        16'h0002: access_rdata = status_value;
        16'h0003: access_rdata = {17'd0, irq_enable, 8'd0};
        16'h0004: access_rdata = {8'd0, obs_delay, 8'd0, ref_delay};
        16'h0005: access_rdata = {29'd0, segments_value};
        16'h0006: access_rdata = {16'd0, weight};
        16'h0007: access_rdata = {16'd0, floor};
        16'h0008: access_rdata = {obs_drop_count, ref_drop_count};
        16'h0009: access_rdata = {19'd0, scale_p, 3'd0, scale_x};
        16'h000A: access_rdata = {30'd0, lanes};
        default:  access_rdata = 32'd0;
      endcase
    end
  end

  // INTERRUPT
  logic irq_fast;

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      irq_fast <= 1'b0;
    end else begin
      irq_fast <= |(sticky & irq_enable);
    end
  end

  orxeq_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0),
    .ASYNC_RESET(1'b0)
  ) u_sync_irq (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .d  (irq_fast),
    .q  (cfg_irq)
  );

endmodule
