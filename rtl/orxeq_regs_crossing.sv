// Register handshake and its crossing from clk_cfg to clk_fast.
module orxeq_regs_crossing (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        cfg_running,   // asynchronously low in a clk_cfg reset
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk_fast,
  input  logic        rst_fast,
  output logic        access,        // one clk_fast cycle, registers out of reset
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // CFG SIDE
  localparam logic [1:0] CFG_IDLE = 2'b00;
  localparam logic [1:0] CFG_WAIT = 2'b01;
  localparam logic [1:0] CFG_ACK  = 2'b10;

  logic [1:0]  cfg_state;
  logic        request;       // bit 0 of cfg_state
  logic        ack_synced;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;
  logic [1:0]  fast_state;
  logic        acknowledge;   // bit 1 of fast_state
  logic        req_synced;
  logic        cfg_running_synced;

  assign request = cfg_state[0];
  assign cfg_ack = cfg_state[1];

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_state <= CFG_IDLE;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_req && !ack_synced) begin
            cfg_state <= CFG_WAIT;
          end
        end
        CFG_WAIT: begin
          if (ack_synced) begin
            cfg_state <= cfg_req ? CFG_ACK : CFG_IDLE;
          end
        end
        CFG_ACK: begin
          if (!cfg_req) begin
            cfg_state <= CFG_IDLE;
          end
        end
        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  // Holding registers have no reset, so a reset of either side cannot
  // change a value that the other side is sampling.
  always_ff @(posedge clk_cfg) begin
    if (cfg_state == CFG_IDLE && cfg_req && !ack_synced) begin
      hold_we    <= cfg_we;
      hold_addr  <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_state == CFG_WAIT && ack_synced) begin
      cfg_rdata <= hold_rdata;
    end
  end

  // The acknowledge synchronizer has no reset, so the cfg side never takes
  // a stale acknowledge for the one of a new transfer.
  orxeq_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0),
    .ASYNC_RESET(1'b0)
  ) u_sync_ack (
    .clk(clk_cfg),
    .rst(1'b0),
    .d  (acknowledge),
    .q  (ack_synced)
  );

  // FAST SIDE
  localparam logic [1:0] FAST_IDLE   = 2'b00;
  localparam logic [1:0] FAST_ACCESS = 2'b01;
  localparam logic [1:0] FAST_ACKED  = 2'b10;

  assign acknowledge = fast_state[1];

  // rst_fast keeps an acknowledge that the cfg side still waits for, and
  // holds a new request until the registers are out of reset. A request
  // caught in its access cycle is served again after the reset.
  orxeq_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0),
    .ASYNC_RESET(1'b0)
  ) u_sync_req (
    .clk(clk_fast),
    .rst(1'b0),
    .d  (request),
    .q  (req_synced)
  );

  // The request level is undefined until the clk_cfg side has been reset, so the fast
  // side takes no request while that side is in reset or has not left it yet. The
  // release is asserted asynchronously, so this holds from power-up on.
  orxeq_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0),
    .ASYNC_RESET(1'b0)
  ) u_sync_running (
    .clk(clk_fast),
    .rst(1'b0),
    .d  (cfg_running),
    .q  (cfg_running_synced)
  );

  logic request_valid;

  assign request_valid = req_synced && cfg_running_synced;

  always_ff @(posedge clk_fast) begin
    if (rst_fast && !request_valid) begin
      fast_state <= FAST_IDLE;
    end else begin
      case (fast_state)
        FAST_IDLE: begin
          if (request_valid && !rst_fast) begin
            fast_state <= FAST_ACCESS;
          end
        end
        FAST_ACCESS: begin
          fast_state <= rst_fast ? FAST_IDLE : FAST_ACKED;
        end
        FAST_ACKED: begin
          if (!req_synced) begin
            fast_state <= FAST_IDLE;
          end
        end
        default: begin
          fast_state <= FAST_IDLE;
        end
      endcase
    end
  end

  assign access = (fast_state == FAST_ACCESS) & ~rst_fast;

  always_ff @(posedge clk_fast) begin
    if (fast_state == FAST_IDLE && request_valid && !rst_fast) begin
      access_we    <= hold_we;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_fast) begin
    if (access) begin
      hold_rdata <= access_we ? 32'd0 : access_rdata;
    end
  end

endmodule
