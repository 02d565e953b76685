// Unit testbench of the divided clocks and domain resets.
`timescale 1ps / 1ps
module tb_clkrst;

  localparam int FAST_HALF = 444;
  localparam int CFG_HALF  = 5000;

  logic clk_fast = 1'b0;
  logic clk_cfg  = 1'b0;
  logic rst_fast_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic test_mode  = 1'b0;

  logic clk_div2;
  logic clk_div4;
  logic clk_cfg_gated;
  logic rst_fast;
  logic rst_div2;
  logic rst_div4;
  logic rst_cfg;
  logic div2_edge_next;
  logic div4_edge_next;
  logic cfg_running;

  int errors = 0;

  always #FAST_HALF clk_fast = ~clk_fast;
  always #CFG_HALF  clk_cfg  = ~clk_cfg;

  orxeq_clkrst dut (.*);

  // EDGE RECORD
  int   fast_edge = 0;
  int   div2_edges = 0;
  int   div4_edges = 0;
  int   cfg_gated_edges = 0;
  time  fast_time = 0;
  time  last_div2_time = 0;
  time  last_div4_time = 0;
  bit   check_flags = 1'b0;

  always @(posedge clk_fast) begin
    fast_edge++;
    fast_time = $time;
  end

  always @(posedge clk_div2) begin
    div2_edges++;
    last_div2_time = $time;
  end

  always @(posedge clk_div4) begin
    div4_edges++;
    last_div4_time = $time;
  end

  always @(posedge clk_cfg_gated) cfg_gated_edges++;

  task automatic fail(string text);
    errors++;
    $display("FAIL at %0t: %s", $time, text);
  endtask

  // The flags are read before the edge and compared with the gated clocks
  always @(posedge clk_fast) begin
    logic edge2;
    logic edge4;
    time  edge_time;
    edge2 = div2_edge_next;
    edge4 = div4_edge_next;
    edge_time = $time;
    #1;
    if (check_flags) begin
      if ((last_div2_time == edge_time) != edge2) fail($sformatf("div2_edge_next %0b at %0t", edge2, edge_time));
      if ((last_div4_time == edge_time) != edge4) fail($sformatf("div4_edge_next %0b at %0t", edge4, edge_time));
      if (edge4 && !edge2) fail("clk_div4 edge without clk_div2 edge");
    end
  end

  task automatic fast_cycles(int n);
    repeat (n) @(posedge clk_fast);
    #2;
  endtask

  // FUNCTIONAL RESET AND DIVIDERS
  task automatic check_release();
    int released_at;
    int div2_at;
    int div4_at;
    int base2;
    int base4;

    // Gates are forced open while the fast reset is held
    fast_cycles(4);
    if (!rst_fast || !rst_div2 || !rst_div4) fail("domain resets not asserted");
    base2 = div2_edges;
    base4 = div4_edges;
    fast_cycles(6);
    if (div2_edges - base2 != 6) fail($sformatf("clk_div2 took %0d of 6 edges in reset", div2_edges - base2));
    if (div4_edges - base4 != 6) fail($sformatf("clk_div4 took %0d of 6 edges in reset", div4_edges - base4));

    // Release between edges and find the edge that clears each reset
    #100;
    rst_fast_n = 1'b1;
    released_at = fast_edge;
    while (rst_fast) begin
      @(posedge clk_fast);
      #1;
    end
    if (fast_edge - released_at != 4) fail($sformatf("rst_fast fell %0d edges after release", fast_edge - released_at));
    if (rst_div2 || rst_div4) fail("divided resets not released on the rst_fast edge");
    if (last_div2_time != fast_time || last_div4_time != fast_time) fail("release edge not common to all clocks");
    div2_at = fast_edge;
    div4_at = fast_edge;

    // Full periods follow the release edge
    check_flags = 1'b1;
    repeat (24) begin
      @(posedge clk_fast);
      #2;
      if (((fast_edge - div2_at) % 2 == 0) != (last_div2_time == fast_time)) fail($sformatf("clk_div2 out of phase at edge %0d", fast_edge));
      if (((fast_edge - div4_at) % 4 == 0) != (last_div4_time == fast_time)) fail($sformatf("clk_div4 out of phase at edge %0d", fast_edge));
    end
    check_flags = 1'b0;
  endtask

  initial begin
    #200000000;
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    // Power-up with both resets, then release the fast side
    check_release();

    // Reset is asserted at once and released in phase again
    #300;
    rst_fast_n = 1'b0;
    @(posedge clk_fast);
    #1;
    if (!rst_fast) fail("rst_fast not asserted on the first edge");
    check_release();

    // CFG RESET
    repeat (4) @(posedge clk_cfg);
    if (!rst_cfg) fail("rst_cfg not asserted");
    #1000;
    rst_cfg_n = 1'b1;
    begin
      int cfg_edges;
      cfg_edges = 0;
      while (rst_cfg) begin
        @(posedge clk_cfg);
        #1;
        cfg_edges++;
      end
      if (cfg_edges != 4) fail($sformatf("rst_cfg fell %0d edges after release", cfg_edges));
    end
    #1000;
    if (!cfg_running) fail("cfg_running low with rst_cfg_n released");
    rst_cfg_n = 1'b0;
    #1;
    if (cfg_running) fail("cfg_running still high with rst_cfg_n asserted and no clk_cfg edge");
    @(posedge clk_cfg);
    #1;
    if (!rst_cfg) fail("rst_cfg not asserted on the first edge");
    rst_cfg_n = 1'b1;

    // TEST MODE
    #1000;
    test_mode = 1'b1;
    fast_cycles(8);
    begin
      int base2;
      int base4;
      int base_cfg;
      base2 = div2_edges;
      base4 = div4_edges;
      base_cfg = cfg_gated_edges;
      check_flags = 1'b1;
      fast_cycles(16);
      check_flags = 1'b0;
      if (div2_edges - base2 != 16) fail("clk_div2 gated in test mode");
      if (div4_edges - base4 != 16) fail("clk_div4 gated in test mode");
      if (cfg_gated_edges - base_cfg != 16) fail("clk_cfg_gated does not follow clk_fast in test mode");
    end

    // Synchronizers bypassed, so the domain registers follow the ports
    #100;
    rst_fast_n = 1'b0;
    rst_cfg_n  = 1'b0;
    fast_cycles(1);
    if (!rst_fast || !rst_div2 || !rst_div4 || !rst_cfg) fail("test mode reset not taken in one edge");
    #100;
    rst_fast_n = 1'b1;
    rst_cfg_n  = 1'b1;
    fast_cycles(1);
    if (rst_fast || rst_div2 || rst_div4 || rst_cfg) fail("test mode reset not released in one edge");

    if (errors == 0) begin
      $display("PASS tb_clkrst");
    end else begin
      $display("FAIL tb_clkrst: %0d errors", errors);
    end
    $finish;
  end

endmodule
