`timescale 1ps/1fs

module four_state_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CTRL       = 16'h0001;
  localparam logic [15:0] ADDR_STATUS     = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0003;
  localparam logic [15:0] ADDR_SCALE      = 16'h0009;
  localparam logic [15:0] ADDR_CONFIG     = 16'h000A;

  localparam logic [31:0] ID_VALUE     = 32'h4F525845;
  localparam logic [31:0] IRQ_ALL      = 32'h00007F00;
  localparam logic [31:0] CMD_START    = 32'h1;
  localparam logic [31:0] CAPTURE_BUSY = 32'h1;
  localparam logic [31:0] ESTIMATE_BUSY = 32'h2;
  localparam int          MAC_LANES    = 2;

  // The minimum reset lengths of the interface specification, which
  // +fast_reset_cycles and +cfg_reset_cycles can lengthen for diagnosis
  int fast_reset_cycles = 8;
  int cfg_reset_cycles  = 3;

  localparam realtime FAST_HALF = 444.4445;
  localparam realtime CFG_HALF  = 5000.0;
  localparam int      RUN_CYCLES = 6000;       // clk_fast cycles after the fast reset
  localparam int      ACK_TIMEOUT = 16;        // clk_cfg cycles

  // PORTS
  logic        clk_fast = 1'b0;
  logic        rst_fast_n = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [31:0] ref_tdata = '0;
  logic        ref_tvalid = 1'b0;
  logic [31:0] obs_tdata = '0;
  logic        obs_tvalid = 1'b0;
  logic [31:0] eq_tdata;
  logic        eq_tvalid;
  logic        eq_tlast;
  logic        eq_tready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  orxeq dut (.*);

  // CLOCKS
  // clk_cfg starts with an offset so that its edges drift against clk_fast
  always #(FAST_HALF) clk_fast = ~clk_fast;

  initial begin
    #(1234.5);
    forever #(CFG_HALF) clk_cfg = ~clk_cfg;
  end

  // RESULT
  int errors = 0;
  int samples = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t ps: %s", $realtime, message);
  endtask

  // RESETS
  logic fast_checked = 1'b0;
  logic cfg_checked = 1'b0;
  logic streams_on = 1'b0;

  initial begin
    void'($value$plusargs("fast_reset_cycles=%d", fast_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    repeat (fast_reset_cycles) @(posedge clk_fast);
    #(100);
    rst_fast_n = 1'b1;
    fast_checked = 1'b1;
    $display("rst_fast_n released at %0t ps after %0d clk_fast cycles", $realtime, fast_reset_cycles);
  end

  initial begin
    #(1);
    repeat (cfg_reset_cycles) @(posedge clk_cfg);
    #(1000);
    rst_cfg_n = 1'b1;
    cfg_checked = 1'b1;
    $display("rst_cfg_n released at %0t ps after %0d clk_cfg cycles", $realtime, cfg_reset_cycles);
  end

  // CONTROL OUTPUTS
  // Every change is checked, as well as every clock edge, so a value that is X
  // from the start of the check is caught too.
  logic       first_read_done = 1'b0;
  logic [6:0] x_seen = '0;

  task automatic check_outputs(input string when);
    if (fast_checked) begin
      if ($isunknown(eq_tvalid) && !x_seen[0]) begin x_seen[0] = 1'b1; fail($sformatf("eq_tvalid is %b %s", eq_tvalid, when)); end
      if ($isunknown(eq_tlast) && !x_seen[1]) begin x_seen[1] = 1'b1; fail($sformatf("eq_tlast is %b %s", eq_tlast, when)); end
      if ($isunknown(scan_out) && !x_seen[2]) begin x_seen[2] = 1'b1; fail($sformatf("scan_out is %b %s", scan_out, when)); end
      // AXI4-Stream: TDATA counts only while TVALID is high
      if (eq_tvalid === 1'b1 && $isunknown(eq_tdata) && !x_seen[3]) begin
        x_seen[3] = 1'b1;
        fail($sformatf("eq_tdata is %h while eq_tvalid is high %s", eq_tdata, when));
      end
    end
    if (cfg_checked) begin
      if ($isunknown(cfg_ack) && !x_seen[4]) begin x_seen[4] = 1'b1; fail($sformatf("cfg_ack is %b %s", cfg_ack, when)); end
      if ($isunknown(cfg_irq) && !x_seen[5]) begin x_seen[5] = 1'b1; fail($sformatf("cfg_irq is %b %s", cfg_irq, when)); end
      // The read holding register has no reset, so cfg_rdata is free until the first read
      if (first_read_done && $isunknown(cfg_rdata) && !x_seen[6]) begin
        x_seen[6] = 1'b1;
        fail($sformatf("cfg_rdata is %h after the first read %s", cfg_rdata, when));
      end
    end
  endtask

  always @(eq_tvalid or eq_tlast or scan_out or eq_tdata or cfg_ack or cfg_irq or cfg_rdata or fast_checked or cfg_checked)
    check_outputs("on a change");

  always @(posedge clk_fast) begin
    samples++;
    check_outputs("at a clk_fast edge");
  end

  always @(posedge clk_cfg) check_outputs("at a clk_cfg edge");

  // STREAMS
  // Both streams run without a gap once an estimate is started, so capture
  // triggers, fills its windows and hands over to the divided domains.
  always @(posedge clk_fast) begin
    #(100);
    ref_tvalid <= streams_on;
    obs_tvalid <= streams_on;
    ref_tdata  <= $urandom;
    obs_tdata  <= $urandom;
  end

  // REGISTER PORT
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(posedge clk_cfg);
    #(100);
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d clk_cfg cycles for address %h", ACK_TIMEOUT, address));
      read_data = 'x;
    end else begin
      read_data = cfg_rdata;
      if (!write) first_read_done = 1'b1;
    end
    #(100);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT);
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stays high after the request for %h", address));
  endtask

  task automatic read_expect(input string name, input logic [15:0] address,
                             input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    transfer(1'b0, address, '0, value);
    $display("read %-10s = %h", name, value);
    if ($isunknown(value)) begin
      fail($sformatf("%s read %h", name, value));
    end else if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s read %h, expected %h under mask %h", name, value, expected, mask));
    end
  endtask

  task automatic write(input string name, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    transfer(1'b1, address, data, ignored);
    $display("write %-9s = %h", name, data);
  endtask

  // SEQUENCE
  // The STATUS reads after START see the divided domains. With est_run high, a
  // solve_done or tap write from clk_div4 that is still X turns STATUS and cfg_irq to X.
  initial begin
    wait (rst_fast_n && rst_cfg_n);
    repeat (2) @(posedge clk_cfg);

    read_expect("STATUS", ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);
    read_expect("ID", ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    read_expect("SCALE", ADDR_SCALE, 32'hFFFF_FFFF, 32'h0);
    read_expect("CONFIG", ADDR_CONFIG, 32'hFFFF_FFFF, MAC_LANES);

    write("IRQ_ENABLE", ADDR_IRQ_ENABLE, IRQ_ALL);
    read_expect("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL);

    write("CTRL", ADDR_CTRL, CMD_START);
    streams_on = 1'b1;
    read_expect("STATUS", ADDR_STATUS, 32'hFFFF_FFFF, ESTIMATE_BUSY | CAPTURE_BUSY);

    // Capture windows of 1,024 clk_fast cycles, then the spectral estimator runs
    repeat (120) @(posedge clk_cfg);
    read_expect("STATUS", ADDR_STATUS, 32'hFFFF_FFFF, ESTIMATE_BUSY);
    if (cfg_irq !== 1'b0) fail($sformatf("cfg_irq is %b with no sticky status set", cfg_irq));

    repeat (200) @(posedge clk_cfg);
    read_expect("STATUS", ADDR_STATUS, ESTIMATE_BUSY, ESTIMATE_BUSY);
  end

  // END
  initial begin
    wait (rst_fast_n);
    repeat (RUN_CYCLES) @(posedge clk_fast);
    if (samples < RUN_CYCLES) fail("clk_fast stopped");
    $display("%0d clk_fast cycles checked", samples);
    if (errors == 0) begin
      $display("PASS four_state_tb");
      $finish;
    end
    $display("FAIL four_state_tb: %0d errors", errors);
    $fatal(1);
  end

  // WATCHDOG
  initial begin
    #(20_000_000);
    fail("watchdog: the run did not end");
    $fatal(1);
  end

endmodule
