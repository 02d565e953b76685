// Testbench of the FP32 FMA against vectors from the reference model.
`timescale 1ns / 1ps
module tb_orxeq_fma;

  logic        clk_div4 = 1'b0;
  logic        rst_div4 = 1'b1;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic [31:0] result;
  logic        tag_in = 1'b0;
  logic        tag_out;

  orxeq_fma #(.TAG_WIDTH(1)) dut (
    .clk_div4(clk_div4),
    .rst_div4(rst_div4),
    .a       (a),
    .b       (b),
    .c       (c),
    .tag_in  (tag_in),
    .result  (result),
    .tag_out (tag_out)
  );

  always #1.778 clk_div4 = ~clk_div4;

  localparam int MAX_VECTORS = 200000;
  localparam int LATENCY = 4;

  logic [31:0] vec_a [0:MAX_VECTORS-1];
  logic [31:0] vec_b [0:MAX_VECTORS-1];
  logic [31:0] vec_c [0:MAX_VECTORS-1];
  logic [31:0] vec_y [0:MAX_VECTORS-1];
  int count;
  int errors;
  int checked;

  initial begin
    string path;
    int file;
    int fields;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    count = 0;
    while (count < MAX_VECTORS) begin
      fields = $fscanf(file, "%h %h %h %h\n", vec_a[count], vec_b[count], vec_c[count], vec_y[count]);
      if (fields != 4) break;
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      $display("FAIL: no vectors in %s", path);
      $finish;
    end

    errors = 0;
    checked = 0;
    repeat (3) @(posedge clk_div4);
    rst_div4 <= 1'b0;

    // One operand set a cycle; the result of set k is checked LATENCY cycles later
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk_div4);
      if (cycle >= LATENCY) begin
        int k;
        k = cycle - LATENCY;
        if (result !== vec_y[k] || tag_out !== 1'b1) begin
          if (errors < 20) begin
            $display("mismatch %0d: fma(%08x, %08x, %08x) = %08x, expected %08x",
                     k, vec_a[k], vec_b[k], vec_c[k], result, vec_y[k]);
          end
          errors++;
        end
        checked++;
      end
      if (cycle < count) begin
        a = vec_a[cycle];
        b = vec_b[cycle];
        c = vec_c[cycle];
        tag_in = 1'b1;
      end else begin
        tag_in = 1'b0;
      end
    end

    if (errors == 0 && checked == count) begin
      $display("PASS: %0d FMA vectors", checked);
    end else begin
      $display("FAIL: %0d of %0d FMA vectors wrong", errors, checked);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
