module ibc_top_bist_return (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic [ibc_pkg::ENGINES-1:0]                    engine_rst_n,
  input  logic [ibc_pkg::ENGINES-1:0][ibc_pkg::MACROS-1:0] engine_fail,
  output logic [ibc_pkg::ENGINES-1:0][ibc_pkg::MACROS-1:0] fail
);

  import ibc_pkg::*;

  localparam int HALF = ENGINES / 2;

  logic [ENGINES-1:0][MACROS-1:0] leaf;
  logic [ENGINES-1:0][MACROS-1:0] half;
  logic [ENGINES-1:0][MACROS-1:0] trunk [2];

  // mirror of the bus: leaf, half and two trunk stages for every engine
  for (genvar k = 0; k < ENGINES; k++) begin : g_leaf
    always_ff @(posedge clk) begin
      if (!engine_rst_n[k]) begin
        leaf[k] <= '0;
      end else begin
        leaf[k] <= engine_fail[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= '0;
      trunk[0] <= '0;
      trunk[1] <= '0;
    end else begin
      half[HALF-1:0] <= leaf[HALF-1:0];
      half[ENGINES-1:HALF] <= leaf[ENGINES-1:HALF];
      trunk[0] <= half;
      trunk[1] <= trunk[0];
    end
  end

  assign fail = trunk[1];

endmodule
