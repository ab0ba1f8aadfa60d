module ibc_top_bist_bus (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [ibc_pkg::ENGINES-1:0]      engine_rst_n,
  input  logic                             active,
  input  logic                             op_valid,
  input  logic                             op_write,
  input  logic [7:0]                       addr,
  input  logic                             bg,
  output logic [ibc_pkg::ENGINES-1:0]      engine_active,
  output logic [ibc_pkg::ENGINES-1:0]      engine_op_valid,
  output logic [ibc_pkg::ENGINES-1:0]      engine_op_write,
  output logic [ibc_pkg::ENGINES-1:0][7:0] engine_addr,
  output logic [ibc_pkg::ENGINES-1:0]      engine_bg
);

  import ibc_pkg::*;

  localparam int WIDTH = 12;
  localparam int HALF = ENGINES / 2;

  logic [WIDTH-1:0] trunk [2];
  logic [WIDTH-1:0] half [2];
  logic [WIDTH-1:0] leaf [ENGINES];

  // every engine sees the bus through two trunk stages, one half stage and
  // its own leaf stage. The two half stages hold equal values on purpose,
  // one driver for each half of the column.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk[0] <= '0;
      trunk[1] <= '0;
      half[0] <= '0;
      half[1] <= '0;
    end else begin
      trunk[0] <= {active, op_valid, op_write, addr, bg};
      trunk[1] <= trunk[0];
      half[0] <= trunk[1];
      half[1] <= trunk[1];
    end
  end

  for (genvar k = 0; k < ENGINES; k++) begin : g_leaf

    always_ff @(posedge clk) begin
      if (!engine_rst_n[k]) begin
        leaf[k] <= '0;
      end else begin
        leaf[k] <= half[k / HALF];
      end
    end

    assign engine_active[k] = leaf[k][11];
    assign engine_op_valid[k] = leaf[k][10];
    assign engine_op_write[k] = leaf[k][9];
    assign engine_addr[k] = leaf[k][8:1];
    assign engine_bg[k] = leaf[k][0];

  end

endmodule
