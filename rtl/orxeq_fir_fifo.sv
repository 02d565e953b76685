// Output FIFO of the inverse FIR, with the head entry driving the stream.
module orxeq_fir_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 4
) (
  input  logic             clk_fast,
  input  logic             rst_fast,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_ready
);

  logic [DEPTH-1:0]            valid;       // thermometer, entry 0 is the head
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        pop;
  logic [DEPTH-1:0]            kept;
  logic [DEPTH-1:0]            write_here;

  assign pop  = valid[0] && head_ready;
  assign kept = pop ? {1'b0, valid[DEPTH-1:1]} : valid;

  // A push lands on the first entry left free after the pop
  assign write_here[0] = push && !kept[0];
  for (genvar index = 1; index < DEPTH; index++) begin : g_write
    assign write_here[index] = push && !kept[index] && kept[index-1];
  end

  always_ff @(posedge clk_fast) begin
    if (rst_fast) begin
      valid <= '0;
    end else begin
      valid <= kept | write_here;
    end
  end

  // Only the top bit of an entry (the frame's last flag) has a reset, so that the
  // stream's control outputs are defined from reset on.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    if (index < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk_fast) begin
        if (write_here[index]) begin
          entry[index][WIDTH-2:0] <= push_data[WIDTH-2:0];
        end else if (pop) begin
          entry[index][WIDTH-2:0] <= entry[index+1][WIDTH-2:0];
        end
      end

      always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
          entry[index][WIDTH-1] <= 1'b0;
        end else if (write_here[index]) begin
          entry[index][WIDTH-1] <= push_data[WIDTH-1];
        end else if (pop) begin
          entry[index][WIDTH-1] <= entry[index+1][WIDTH-1];
        end
      end
    end else begin : g_top
      always_ff @(posedge clk_fast) begin
        if (write_here[index]) begin
          entry[index][WIDTH-2:0] <= push_data[WIDTH-2:0];
        end
      end

      always_ff @(posedge clk_fast) begin
        if (rst_fast) begin
          entry[index][WIDTH-1] <= 1'b0;
        end else if (write_here[index]) begin
          entry[index][WIDTH-1] <= push_data[WIDTH-1];
        end
      end
    end
  end

  assign head_valid = valid[0];
  assign head_data  = entry[0];

endmodule
