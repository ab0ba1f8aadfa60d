module ibc_collar #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] func_next,
  input  logic [WIDTH-1:0] test_value_n,
  input  logic             func_select_n,
  input  logic             test_select_n,
  output logic [WIDTH-1:0] pin
);

  // the functional register and the mux are kit cells, so that synthesis keeps exactly one
  // gate between the register and the macro pin; with both selects high the pin is 0
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic func_n;

    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (func_next[i]),
      .QN  (func_n)
    );

    OAI22x1_ASAP7_75t_R u_mux (
      .A1 (func_n),
      .A2 (func_select_n),
      .B1 (test_value_n[i]),
      .B2 (test_select_n),
      .Y  (pin[i])
    );
  end

endmodule
