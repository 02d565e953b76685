// Directed testbench of the register port and input streams at the orxeq ports.
`timescale 1ps / 1ps
module tb_interface #(
  parameter int MAC_LANES = 2
);

  localparam int FAST_HALF = 444;
  localparam int CFG_HALF  = 5000;

  localparam int ACK_MIN      = 4;   // clk_cfg cycles from cfg_req
  localparam int ACK_MAX      = 8;
  localparam int IRQ_MAX      = 4;
  localparam int CFG_LEAVE    = 9;   // clk_cfg cycles from rst_cfg_n
  localparam int FAST_LEAVE   = 5;   // clk_cfg cycles from rst_fast_n
  localparam int FAST_RESET   = 30;  // clk_fast cycles of a fast-side reset alone

  // REGISTER MAP
  localparam logic [15:0] ID         = 16'h0000;
  localparam logic [15:0] CTRL       = 16'h0001;
  localparam logic [15:0] STATUS     = 16'h0002;
  localparam logic [15:0] IRQ_ENABLE = 16'h0003;
  localparam logic [15:0] DELAY      = 16'h0004;
  localparam logic [15:0] SEGMENTS   = 16'h0005;
  localparam logic [15:0] WEIGHT     = 16'h0006;
  localparam logic [15:0] FLOOR      = 16'h0007;
  localparam logic [15:0] DROP_COUNT = 16'h0008;
  localparam logic [15:0] SCALE      = 16'h0009;
  localparam logic [15:0] CONFIG     = 16'h000A;
  localparam logic [15:0] TAP        = 16'h0100;
  localparam logic [15:0] UNLISTED   = 16'h0120;

  localparam logic [31:0] START     = 32'h1;
  localparam logic [31:0] FIR_START = 32'h2;
  localparam logic [31:0] LOAD_TAPS = 32'h4;

  localparam logic [31:0] CAPTURE_BUSY  = 32'h0001;
  localparam logic [31:0] ESTIMATE_BUSY = 32'h0002;
  localparam logic [31:0] CAPTURE_GAP   = 32'h1000;
  localparam logic [31:0] CMD_REJECTED  = 32'h2000;

  // CLOCKS
  // clk_cfg starts off an edge of clk_fast and runs at an uneven ratio to it
  logic clk_fast = 1'b0;
  logic clk_cfg  = 1'b0;

  always #FAST_HALF clk_fast = ~clk_fast;

  initial begin
    #3217;
    forever #CFG_HALF clk_cfg = ~clk_cfg;
  end

  // DEVICE
  logic        rst_fast_n = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic [31:0] ref_tdata  = '0;
  logic        ref_tvalid = 1'b0;
  logic [31:0] obs_tdata  = '0;
  logic        obs_tvalid = 1'b0;
  logic [31:0] eq_tdata;
  logic        eq_tvalid;
  logic        eq_tlast;
  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [15:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic [15:0] scan_out;

  orxeq #(.MAC_LANES(MAC_LANES)) dut (
    .clk_fast  (clk_fast),
    .rst_fast_n(rst_fast_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .ref_tdata (ref_tdata),
    .ref_tvalid(ref_tvalid),
    .obs_tdata (obs_tdata),
    .obs_tvalid(obs_tvalid),
    .eq_tdata  (eq_tdata),
    .eq_tvalid (eq_tvalid),
    .eq_tlast  (eq_tlast),
    .eq_tready (1'b1),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_irq   (cfg_irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // PORT MONITOR
  int          errors = 0;
  int          cfg_edge = 0;
  logic        ack_before = 1'b0;
  logic        req_before = 1'b0;
  logic [31:0] rdata_before = '0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t ps: %s", $time, message);
  endfunction

  initial forever begin
    @(posedge clk_cfg);
    cfg_edge++;
  end

  // Sampled at the falling edge of clk_cfg, where every clk_cfg signal has settled
  initial forever begin
    @(negedge clk_cfg);
    if (rst_cfg_n && cfg_ack && !ack_before && !req_before)
      fail("cfg_ack rose without cfg_req");
    if (cfg_ack && ack_before && cfg_rdata !== rdata_before)
      fail($sformatf("cfg_rdata changed from 0x%08x to 0x%08x while cfg_ack was high",
                     rdata_before, cfg_rdata));
    ack_before   = cfg_ack;
    req_before   = cfg_req;
    rdata_before = cfg_rdata;
  end

  // No pass is ever started, so the output stays idle
  initial forever begin
    @(posedge clk_fast);
    #1;
    if (rst_fast_n && eq_tvalid) fail("eq_tvalid high with no pass started");
  end

  // HANDSHAKE
  // Inputs change 1 ps after a clk_cfg edge and outputs are read there, so the cycle
  // in which cfg_req rises is cycle 0 and cfg_ack is seen in the cycle it rises
  int  ack_low  = 1000;
  int  ack_high = 0;
  int  ack_at   = 0;
  time ack_time = 0;

  task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, input int limit = ACK_MAX);
    int raised;

    @(posedge clk_cfg);
    #1;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    raised    = cfg_edge;

    while (!cfg_ack) begin
      if (cfg_edge - raised == limit) begin
        fail($sformatf("no cfg_ack by cycle %0d at address 0x%04x", limit, addr));
        $finish;
      end
      @(posedge clk_cfg);
      #1;
    end
    ack_at   = cfg_edge;
    ack_time = $time - 1;
    if (limit == ACK_MAX) begin
      if (ack_at - raised < ACK_MIN) fail($sformatf("cfg_ack in cycle %0d", ack_at - raised));
      ack_low  = ack_at - raised < ack_low  ? ack_at - raised : ack_low;
      ack_high = ack_at - raised > ack_high ? ack_at - raised : ack_high;
    end
    rdata = cfg_rdata;
    if (write && rdata !== '0) fail($sformatf("cfg_rdata 0x%08x on a write", rdata));

    // Address and data are scrambled once the request falls
    cfg_req   = 1'b0;
    cfg_we    = 1'($urandom);
    cfg_addr  = 16'($urandom);
    cfg_wdata = $urandom;

    @(posedge clk_cfg);
    #1;
    if (cfg_ack) begin
      fail("cfg_ack still high in the cycle after cfg_req fell");
      $finish;
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, addr, data, unused);
  endtask

  task automatic check_register(input logic [15:0] addr, input logic [31:0] expected,
                                input string what);
    logic [31:0] value;
    transfer(1'b0, addr, '0, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x", what, addr, value, expected));
  endtask

  // Reads STATUS until the masked bits match, for long waits on the fast side
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 50; attempt++) begin
      transfer(1'b0, STATUS, '0, value);
      if ((value & mask) == expected) return;
    end
    fail($sformatf("%s: STATUS 0x%08x", what, value));
  endtask

  task automatic check_irq(input logic expected, input string what);
    while (cfg_irq !== expected && cfg_edge - ack_at < IRQ_MAX) begin
      @(posedge clk_cfg);
      #1;
    end
    if (cfg_irq !== expected)
      fail($sformatf("%s: cfg_irq %b %0d clk_cfg cycles after the acknowledge",
                     what, cfg_irq, cfg_edge - ack_at));
  endtask

  // A rejected access is seen in CMD_REJECTED, which is then cleared
  task automatic check_rejected(input logic expected, input string what);
    logic [31:0] value;
    transfer(1'b0, STATUS, '0, value);
    if (value[13] !== expected)
      fail($sformatf("%s: CMD_REJECTED %b, expected %b", what, value[13], expected));
    if (value[13]) write_register(STATUS, CMD_REJECTED);
  endtask

  // STREAMS
  task automatic drive_valid(input logic reference, input logic observation, input int cycles);
    repeat (cycles) begin
      @(posedge clk_fast);
      #1;
      ref_tvalid = reference;
      obs_tvalid = observation;
      ref_tdata  = $urandom;
      obs_tdata  = $urandom;
    end
    @(posedge clk_fast);
    #1;
    ref_tvalid = 1'b0;
    obs_tvalid = 1'b0;
  endtask

  // FAST-SIDE RESET ALONE
  time fast_release = 0;

  initial forever begin
    @(negedge rst_fast_n);
    repeat (FAST_RESET) @(posedge clk_fast);
    #1;
    rst_fast_n   = 1'b1;
    fast_release = $time;
  end

  // SEQUENCE
  logic [31:0] taps_written [3] = '{32'hDFFF_E001, 32'h3FFE_0003, 32'h0000_0005};
  logic [31:0] taps_active  [3] = '{32'h1FFF_E001, 32'hFFFE_0003, 32'h0000_0005};
  int          tap_index    [3] = '{0, 17, 31};
  logic [31:0] value;
  int          released;

  initial begin
    // Power-up reset, then a read in the first cycle after release
    repeat (5) @(posedge clk_cfg);
    #1;
    rst_cfg_n  = 1'b1;
    rst_fast_n = 1'b1;
    released   = cfg_edge;
    transfer(1'b0, ID, '0, value, CFG_LEAVE);
    if (value !== 32'h4F52_5845) fail($sformatf("ID 0x%08x after power-up", value));
    if (ack_at - released > CFG_LEAVE)
      fail($sformatf("first cfg_ack in cycle %0d after rst_cfg_n", ack_at - released));
    $display("first acknowledge in cycle %0d after rst_cfg_n", ack_at - released);

    // Reset values
    check_register(ID,         32'h4F52_5845, "reset");
    check_register(CTRL,       32'h0,         "reset");
    check_register(STATUS,     32'h0,         "reset");
    check_register(IRQ_ENABLE, 32'h0,         "reset");
    check_register(DELAY,      32'h0,         "reset");
    check_register(SEGMENTS,   32'h7,         "reset");
    check_register(WEIGHT,     32'h10,        "reset");
    check_register(FLOOR,      32'h10,        "reset");
    check_register(DROP_COUNT, 32'h0,         "reset");
    check_register(SCALE,      32'h0,         "reset");
    check_register(CONFIG,     MAC_LANES,     "reset");
    check_register(UNLISTED,   32'h0,         "reset");
    for (int k = 0; k < 32; k++) check_register(TAP + 16'(k), 32'h0, "reset");
    if (cfg_irq !== 1'b0) fail("cfg_irq high after reset");

    // Drops while idle
    drive_valid(1'b1, 1'b0, 5);
    drive_valid(1'b0, 1'b1, 3);
    check_register(DROP_COUNT, 32'h0003_0005, "drops while idle");
    write_register(DROP_COUNT, 32'h0);
    check_register(DROP_COUNT, 32'h0, "after clearing");

    // Static registers while idle
    write_register(DELAY,    32'h0023_0011);
    write_register(SEGMENTS, 32'h3);
    write_register(WEIGHT,   32'h1234);
    write_register(FLOOR,    32'h0042);
    check_register(DELAY,    32'h0023_0011, "static write");
    check_register(SEGMENTS, 32'h3,         "static write");
    check_register(WEIGHT,   32'h1234,      "static write");
    check_register(FLOOR,    32'h0042,      "static write");
    write_register(UNLISTED, 32'hFFFF_FFFF);
    check_register(UNLISTED, 32'h0, "unlisted write");
    check_rejected(1'b0, "writes while idle");

    // Taps through the shadow set
    for (int n = 0; n < 3; n++) write_register(TAP + 16'(tap_index[n]), taps_written[n]);
    for (int n = 0; n < 3; n++) check_register(TAP + 16'(tap_index[n]), 32'h0, "shadow only");
    write_register(CTRL, LOAD_TAPS);
    for (int n = 0; n < 3; n++)
      check_register(TAP + 16'(tap_index[n]), taps_active[n], "LOAD_TAPS while idle");
    check_register(TAP + 16'd1, 32'h0, "tap not written");
    check_rejected(1'b0, "LOAD_TAPS while idle");

    // Estimate armed with no samples
    write_register(IRQ_ENABLE, CMD_REJECTED);
    check_register(IRQ_ENABLE, CMD_REJECTED, "enable write");
    write_register(CTRL, START);
    wait_status(32'h0000_3FFF, CAPTURE_BUSY | ESTIMATE_BUSY, "START while idle");

    // Rejections while the estimate runs
    write_register(DELAY, 32'h0);
    check_irq(1'b1, "static write during an estimate");
    check_register(DELAY, 32'h0023_0011, "static write during an estimate");
    check_rejected(1'b1, "static write during an estimate");
    check_irq(1'b0, "CMD_REJECTED cleared");

    write_register(TAP, 32'h0);
    check_rejected(1'b1, "tap write during an estimate");
    write_register(CTRL, LOAD_TAPS);
    check_rejected(1'b1, "LOAD_TAPS during an estimate");
    write_register(CTRL, START);
    check_rejected(1'b1, "START during an estimate");
    write_register(CTRL, FIR_START);
    check_rejected(1'b1, "FIR_START during an estimate");
    check_register(TAP, taps_active[0], "active tap during an estimate");

    // Trigger, then a gap in the reference window
    drive_valid(1'b1, 1'b1, 1);
    wait_status(32'h0000_101F, CAPTURE_GAP, "gap in the reference window");
    check_register(TAP, taps_active[0], "active tap after the abort");
    write_register(CTRL, FIR_START);
    check_rejected(1'b1, "FIR_START after a gap");
    write_register(CTRL, LOAD_TAPS);
    check_register(TAP, taps_active[0], "shadow tap after a rejected write");
    check_rejected(1'b0, "LOAD_TAPS after the abort");

    // Commands while idle
    write_register(CTRL, START | FIR_START);
    check_rejected(1'b1, "two command bits");
    write_register(CTRL, 32'h0);
    check_rejected(1'b0, "empty command");

    // Fast-side reset alone, with a transfer started inside it
    @(posedge clk_cfg);
    #1;
    rst_fast_n = 1'b0;
    transfer(1'b0, DELAY, '0, value, 2 * (FAST_LEAVE + 2));
    if (value !== 32'h0) fail($sformatf("DELAY 0x%08x read across rst_fast_n", value));
    if (ack_time - fast_release > FAST_LEAVE * 2 * CFG_HALF)
      fail($sformatf("cfg_ack %0t ps after rst_fast_n rose", ack_time - fast_release));
    $display("acknowledge %0t ps after rst_fast_n rose", ack_time - fast_release);
    check_register(STATUS,     32'h0,  "after rst_fast_n");
    check_register(DELAY,      32'h0,  "after rst_fast_n");
    check_register(SEGMENTS,   32'h7,  "after rst_fast_n");
    check_register(IRQ_ENABLE, 32'h0,  "after rst_fast_n");
    for (int n = 0; n < 3; n++)
      check_register(TAP + 16'(tap_index[n]), 32'h0, "after rst_fast_n");

    $display("acknowledge in cycle %0d to %0d after cfg_req", ack_low, ack_high);
    if (errors == 0) $display("PASS tb_interface");
    else $display("FAIL tb_interface: %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000_000;
    fail("time limit");
    $finish;
  end

endmodule
