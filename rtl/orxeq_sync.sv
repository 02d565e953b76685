// Multi-stage synchronizer for a single-bit level.
module orxeq_sync #(
  parameter int STAGES      = 2,
  parameter bit RESET_VALUE = 1'b0,
  parameter bit ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst,   // active high; asynchronous when ASYNC_RESET is set
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  if (ASYNC_RESET) begin : g_async
    always_ff @(posedge clk or posedge rst) begin
      if (rst) stage <= {STAGES{RESET_VALUE}};
      else     stage <= {stage[STAGES-2:0], d};
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      if (rst) stage <= {STAGES{RESET_VALUE}};
      else     stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
