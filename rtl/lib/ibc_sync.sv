module ibc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // two-flop synchronizer without reset, so that it can also carry a reset
  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule
