module ibc_top_event_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] events,
  output logic             rst_n_out,
  output logic [WIDTH-1:0] events_out
);

  logic [STAGES-1:0] stage_rst_n;
  logic [WIDTH-1:0]  stage_events [STAGES];

  // the reset travels with the events, so that a register behind the pipe
  // leaves reset exactly when the first event of its engine can reach it.
  always_ff @(posedge clk) begin
    stage_rst_n[0] <= rst_n;
    for (int i = 1; i < STAGES; i++) begin
      stage_rst_n[i] <= stage_rst_n[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_events[0] <= '0;
    end else begin
      stage_events[0] <= events;
    end
    for (int i = 1; i < STAGES; i++) begin
      if (!stage_rst_n[i-1]) begin
        stage_events[i] <= '0;
      end else begin
        stage_events[i] <= stage_events[i-1];
      end
    end
  end

  assign rst_n_out = stage_rst_n[STAGES-1];
  assign events_out = stage_events[STAGES-1];

endmodule
