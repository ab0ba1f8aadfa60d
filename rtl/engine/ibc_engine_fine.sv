module ibc_engine_fine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         read_valid,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_end,
  input  logic [1:0]   read_rotate,
  input  logic [3:0]   read_shift,
  input  logic [7:0]   group_x,
  input  logic [5:0]   group_y,
  input  logic [2:0]   group_mask,
  input  logic [511:0] full_row,
  input  logic [127:0] src_row,

  output logic         done,
  output logic         best_valid,
  output logic [15:0]  best_sad,
  output logic [7:0]   best_x,
  output logic [5:0]   best_y,
  output logic         second_valid,
  output logic [15:0]  second_sad,
  output logic [7:0]   second_x,
  output logic [5:0]   second_y
);

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // tag delay from the read issue
  logic [6:1] valid_pipe;
  logic [6:1] first_pipe;
  logic [7:1] last_pipe;
  logic [7:1] end_pipe;
  logic [1:0] rotate_1;
  logic [1:0] rotate_2;
  logic [1:0] rotate_3;
  logic [3:0] shift_1;
  logic [3:0] shift_2;
  logic [3:0] shift_3;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      end_pipe <= '0;
      rotate_1 <= '0;
      rotate_2 <= '0;
      rotate_3 <= '0;
      shift_1 <= '0;
      shift_2 <= '0;
      shift_3 <= '0;
    end else begin
      valid_pipe <= {valid_pipe[5:1], read_valid};
      first_pipe <= {first_pipe[5:1], read_first};
      last_pipe <= {last_pipe[6:1], read_valid && read_last};
      end_pipe <= {end_pipe[6:1], read_valid && read_end};
      rotate_1 <= read_rotate;
      rotate_2 <= rotate_1;
      rotate_3 <= rotate_2;
      shift_1 <= read_shift;
      shift_2 <= shift_1;
      shift_3 <= shift_2;
    end
  end

  // offset group in flight, taken with its last row
  logic [7:0] row_x;
  logic [5:0] row_y;
  logic [2:0] row_mask;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_x <= '0;
      row_y <= '0;
      row_mask <= '0;
    end else if (read_valid && read_last) begin
      row_x <= group_x;
      row_y <= group_y;
      row_mask <= group_mask;
    end
  end

  // bank rotation and alignment, samples cx - 1 to cx + 16
  logic [3:0][15:0][7:0] banks;
  logic [47:0][7:0]      rotated;
  logic [17:0][7:0]      span_next;
  logic [17:0][7:0]      span;

  assign banks = full_row;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      for (int i = 0; i < 16; i++) begin
        rotated[16 * m + i] = banks[2'(rotate_3 + 2'(m))][i];
      end
    end
    for (int j = 0; j < 18; j++) begin
      span_next[j] = rotated[6'(shift_3) + 6'(j)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      span <= '0;
    end else begin
      span <= span_next;
    end
  end

  // absolute differences and pair sums, three horizontal offsets
  logic [2:0][7:0][8:0] partial;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      partial <= '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        for (int q = 0; q < 8; q++) begin
          partial[d][q] <= {1'b0, distance(span[d + 2 * q], src_row[16 * q +: 8])}
                         + {1'b0, distance(span[d + 2 * q + 1], src_row[16 * q + 8 +: 8])};
        end
      end
    end
  end

  // row sums
  logic [2:0][11:0] row_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_sum <= '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        row_sum[d] <= 12'(partial[d][0]) + 12'(partial[d][1]) + 12'(partial[d][2]) + 12'(partial[d][3])
                    + 12'(partial[d][4]) + 12'(partial[d][5]) + 12'(partial[d][6]) + 12'(partial[d][7]);
      end
    end
  end

  // block sums
  logic [2:0][15:0] total;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      total <= '0;
    end else if (valid_pipe[6]) begin
      for (int d = 0; d < 3; d++) begin
        total[d] <= (first_pipe[6] ? 16'd0 : total[d]) + 16'(row_sum[d]);
      end
    end
  end

  // finished group, one offset a cycle into the keeper
  logic [2:0][15:0] finished;
  logic [2:0]       finished_ok;
  logic [7:0]       finished_x;
  logic [5:0]       finished_y;
  logic [1:0]       steps_left;
  logic [1:0]       step;
  logic             final_group;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      finished <= '0;
      finished_ok <= '0;
      finished_x <= '0;
      finished_y <= '0;
      steps_left <= '0;
      step <= '0;
      final_group <= 1'b0;
      done <= 1'b0;
    end else if (last_pipe[7]) begin
      finished <= total;
      finished_ok <= row_mask;
      finished_x <= row_x;
      finished_y <= row_y;
      steps_left <= 2'd3;
      step <= '0;
      final_group <= end_pipe[7];
    end else if (steps_left != 2'd0) begin
      finished <= {16'd0, finished[2:1]};
      finished_ok <= {1'b0, finished_ok[2:1]};
      steps_left <= steps_left - 2'd1;
      step <= step + 2'd1;
      if (steps_left == 2'd1 && final_group) begin
        done <= 1'b1;
      end
    end
  end

  // two best distinct positions
  logic        take;
  logic [15:0] sad;
  logic [7:0]  x;
  logic [5:0]  y;
  logic        held;
  logic        below_best;
  logic        below_second;

  assign sad = finished[0];
  assign x = finished_x + 8'(step) - 8'd1;
  assign y = finished_y;
  assign held = (best_valid && best_x == x && best_y == y) || (second_valid && second_x == x && second_y == y);
  assign take = (steps_left != 2'd0) && finished_ok[0] && !held;
  assign below_best = !best_valid || (sad < best_sad);
  assign below_second = !second_valid || (sad < second_sad);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
      best_sad <= '0;
      best_x <= '0;
      best_y <= '0;
      second_valid <= 1'b0;
      second_sad <= '0;
      second_x <= '0;
      second_y <= '0;
    end else if (take) begin
      if (below_best) begin
        best_valid <= 1'b1;
        best_sad <= sad;
        best_x <= x;
        best_y <= y;
        second_valid <= best_valid;
        second_sad <= best_sad;
        second_x <= best_x;
        second_y <= best_y;
      end else if (below_second) begin
        second_valid <= 1'b1;
        second_sad <= sad;
        second_x <= x;
        second_y <= y;
      end
    end
  end

endmodule
