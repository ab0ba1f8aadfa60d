module ibc_top_east (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,
  input  logic        engine_valid,
  input  logic [63:0] engine_result,
  output logic        east_valid,
  output logic [63:0] east_result
);

  logic deliver;

  assign deliver = engine_valid && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_result <= '0;
    end else begin
      east_valid <= deliver;
      if (deliver) begin
        east_result <= engine_result;
      end
    end
  end

endmodule
