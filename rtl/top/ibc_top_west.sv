module ibc_top_west (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [127:0] west_data,
  input  logic [2:0]   west_type,
  output logic         engine_valid,
  input  logic         engine_ready,
  output logic [127:0] engine_data,
  output logic [2:0]   engine_type
);

  logic         ready;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [2:0]   skid_type;
  logic         accept;
  logic         advance;

  // no beat is taken on the edge that starts a reset or an MBIST run
  assign west_ready = ready && rst_n && !bist_active;
  assign accept = west_valid && west_ready;
  assign advance = !engine_valid || engine_ready;

  // handshake state, cleared by an MBIST run
  always_ff @(posedge clk) begin
    if (!rst_n || bist_active) begin
      ready <= 1'b0;
      engine_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready <= advance || !(skid_valid || accept);
      if (advance) begin
        engine_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // beat registers
  // Data registers load on the handshake state alone, never on west_valid,
  // which arrives late and would enable every data bit, and the skid takes a
  // beat whenever it is empty, so that engine_ready enables only the output
  // half. A value loaded while its valid flag is low is never read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_data <= '0;
      engine_type <= '0;
    end else if (advance) begin
      if (skid_valid) begin
        engine_data <= skid_data;
        engine_type <= skid_type;
      end else begin
        engine_data <= west_data;
        engine_type <= west_type;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_type <= '0;
    end else if (!skid_valid) begin
      skid_data <= west_data;
      skid_type <= west_type;
    end
  end

endmodule
