module ibc_top_status (
  input  logic                              clk,
  input  logic [ibc_pkg::ENGINES-1:0]       engine_rst_n,
  input  logic [ibc_pkg::ENGINES-1:0]       engine_error,
  input  logic [ibc_pkg::ENGINES-1:0]       result_valid,
  input  logic [ibc_pkg::ENGINES-1:0]       error_clear,
  output logic [ibc_pkg::ENGINES-1:0]       error,
  output logic [ibc_pkg::ENGINES-1:0][31:0] block_count
);

  import ibc_pkg::*;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine

    logic local_rst_n;
    logic error_seen;
    logic result_seen;
    logic clear_level;
    logic clear_now;

    ibc_top_event_pipe #(
      .WIDTH  (2),
      .STAGES (2)
    ) u_pipe (
      .clk        (clk),
      .rst_n      (engine_rst_n[k]),
      .events     ({engine_error[k], result_valid[k]}),
      .rst_n_out  (local_rst_n),
      .events_out ({error_seen, result_seen})
    );

    // the clear level lasts one axi_clk cycle, two clk edges
    assign clear_now = error_clear[k] && !clear_level;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        clear_level <= 1'b0;
        error[k] <= 1'b0;
        block_count[k] <= '0;
      end else begin
        clear_level <= error_clear[k];
        error[k] <= (error[k] && !clear_now) || error_seen;
        if (result_seen) begin
          block_count[k] <= block_count[k] + 32'd1;
        end
      end
    end

  end

endmodule
