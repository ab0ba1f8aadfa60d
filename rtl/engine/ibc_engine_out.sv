module ibc_engine_out
  import ibc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  input  logic        rec_done,
  input  logic        search_done,
  input  logic [1:0]  block_bx,
  input  logic [1:0]  block_by,
  input  logic        best_valid,
  input  logic [15:0] best_sad,
  input  logic [7:0]  best_x,
  input  logic [5:0]  best_y,
  input  logic        second_valid,
  input  logic [15:0] second_sad,
  input  logic [7:0]  second_x,
  input  logic [5:0]  second_y,

  output logic        res_valid,
  output logic [63:0] res_data
);

  // rec_done lags the last beat by one cycle and the queue and result register add two, so the count is three short
  localparam logic [11:0] DUE_COUNT = 12'(ENGINE_LATENCY - 3);

  // due cycles of up to two blocks
  logic [1:0]       due_valid;
  logic [1:0][11:0] due_count;
  logic [1:0]       due_now;
  logic             fire;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      due_now[e] = due_valid[e] && due_count[e] == 12'd0;
    end
  end

  assign fire = |due_now;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      due_valid <= '0;
      due_count <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (due_now[e]) begin
          due_valid[e] <= 1'b0;
        end else if (due_valid[e]) begin
          due_count[e] <= due_count[e] - 12'd1;
        end
      end
      if (rec_done && !due_valid[0]) begin
        due_valid[0] <= 1'b1;
        due_count[0] <= DUE_COUNT;
      end else if (rec_done) begin
        due_valid[1] <= 1'b1;
        due_count[1] <= DUE_COUNT;
      end
    end
  end

  // Registers start at random values in simulation and the reset reaches
  // the engine through the top's pipeline, so the check waits for a reset.
  // The flag drives nothing else and is removed by synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a third block in flight would need a third entry
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n || hold || !reset_seen) rec_done |-> !(&due_valid));

  // vectors relative to the block
  logic [8:0]  block_x;
  logic [6:0]  block_y;
  logic [63:0] result;
  logic [63:0] result_held;

  assign block_x = 9'd192 + {3'd0, block_bx, 4'd0};
  assign block_y = {1'b0, block_by, 4'd0};

  always_comb begin
    result = {16'hffff, 16'd0, 16'hffff, 16'd0};
    if (best_valid) begin
      result[8:0] = {1'b0, best_x} - block_x;
      result[15:9] = {1'b0, best_y} - block_y;
      result[31:16] = best_sad;
    end
    if (second_valid) begin
      result[40:32] = {1'b0, second_x} - block_x;
      result[47:41] = {1'b0, second_y} - block_y;
      result[63:48] = second_sad;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      result_held <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      if (search_done) begin
        result_held <= result;
      end
      res_valid <= fire;
      if (fire) begin
        res_data <= result_held;
      end
    end
  end

endmodule
