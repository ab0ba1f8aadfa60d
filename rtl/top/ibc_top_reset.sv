module ibc_top_reset (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        s_axi_aclk,
  input  logic                        s_axi_aresetn,
  output logic [ibc_pkg::ENGINES-1:0] engine_rst_n,
  output logic                        column_rst_n,
  output logic                        north_rst_n,
  output logic                        axi_rst_n
);

  import ibc_pkg::*;

  logic       core_sync_n;
  logic [2:0] settle;
  logic [1:0] north;

  ibc_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  ibc_sync u_axi_sync (
    .clk (s_axi_aclk),
    .d   (s_axi_aresetn),
    .q   (axi_rst_n)
  );

  // one stage per engine, south to north
  always_ff @(posedge clk) begin
    engine_rst_n[0] <= core_sync_n;
    for (int k = 1; k < ENGINES; k++) begin
      engine_rst_n[k] <= engine_rst_n[k-1];
    end
  end

  // column_rst_n is low while any engine stage is low. It follows the
  // synchronizer here in the south instead of gathering the eight stages,
  // and rises on the same edge as the last stage.
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      settle <= '0;
      column_rst_n <= 1'b0;
      north[0] <= 1'b0;
    end else begin
      if (settle != 3'(ENGINES - 1)) begin
        settle <= settle + 3'd1;
      end
      column_rst_n <= settle == 3'(ENGINES - 1);
      north[0] <= settle >= 3'(ENGINES - 3);
    end
  end

  // the copy for the AXI block crosses the column in two stages. It rises two
  // cycles early at the source, so it still ends with the last engine stage.
  always_ff @(posedge clk) begin
    north[1] <= north[0];
    north_rst_n <= north[1];
  end

endmodule
