module ibc_engine_seq
  import ibc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hold,

  input  logic                apply,
  input  logic [1:0]          apply_slot,
  input  logic [1:0]          apply_bx,
  input  logic [1:0]          apply_by,
  input  logic [8:0]          apply_pred_x,
  input  logic [6:0]          apply_pred_y,
  input  logic                apply_pred_valid,
  input  logic                apply_buffer,
  input  logic                rec_done,
  input  logic [63:0]         valid_map,

  output logic                search_done,
  output logic [1:0]          block_bx,
  output logic [1:0]          block_by,

  output logic                cur_ren,
  output logic [5:0]          cur_raddr,
  output logic                avg_ren,
  output logic [3:0][6:0]     avg_raddr,
  output logic                full_ren,
  output logic [3:0][7:0]     full_raddr,

  output logic                coarse_enable,
  output logic                coarse_clear,
  output logic                src_valid,
  output logic                src_odd,
  output logic                coarse_valid,
  output logic                coarse_first,
  output logic                coarse_last,
  output logic                coarse_end,
  output logic [1:0]          coarse_rotate,
  output logic [2:0]          coarse_shift,
  output logic [2:0]          coarse_strip,
  output logic [4:0]          coarse_py,
  output logic [63:0]         window_map,
  input  logic                coarse_done,
  input  logic [2:0]          coarse_best_valid,
  input  logic [2:0][6:0]     coarse_best_px,
  input  logic [2:0][4:0]     coarse_best_py,

  output logic                fine_enable,
  output logic                fine_clear,
  output logic                fine_valid,
  output logic                fine_first,
  output logic                fine_last,
  output logic                fine_end,
  output logic [1:0]          fine_rotate,
  output logic [3:0]          fine_shift,
  output logic [7:0]          fine_x,
  output logic [5:0]          fine_y,
  output logic [2:0]          fine_mask,
  input  logic                fine_done
);

  localparam int STRIPS = (121 + COARSE_W - 1) / COARSE_W;
  localparam int POSITION_ROWS = 25;

  typedef enum logic [3:0] {
    IDLE,
    START,
    AVERAGE,
    WAIT,
    COARSE,
    COARSE_DRAIN,
    FINE_START,
    FINE,
    FINE_DRAIN,
    DONE
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // block header for the search
  logic [1:0]  slot;
  logic [8:0]  pred_x;
  logic [6:0]  pred_y;
  logic        pred_valid;
  logic        buffer;
  logic [10:0] pred_cx;
  logic [7:0]  pred_cy;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      slot <= '0;
      block_bx <= '0;
      block_by <= '0;
      pred_x <= '0;
      pred_y <= '0;
      pred_valid <= 1'b0;
      buffer <= 1'b0;
    end else if (apply) begin
      slot <= apply_slot;
      block_bx <= apply_bx;
      block_by <= apply_by;
      pred_x <= apply_pred_x;
      pred_y <= apply_pred_y;
      pred_valid <= apply_pred_valid;
      buffer <= apply_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      pred_cx <= '0;
      pred_cy <= '0;
    end else begin
      pred_cx <= 11'd192 + {5'd0, block_bx, 4'd0} + {{2{pred_x[8]}}, pred_x};
      pred_cy <= {2'd0, block_by, 4'd0} + {pred_y[6], pred_y};
    end
  end

  // hold the map snapshot until the valid bit of the block's own last row is set
  logic [2:0] rec_delay;
  logic       rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      rec_delay <= '0;
      rec_ready <= 1'b0;
    end else begin
      rec_delay <= {rec_delay[1:0], rec_done};
      if (rec_delay[2]) begin
        rec_ready <= 1'b1;
      end else if (phase == WAIT && phase_next == COARSE) begin
        rec_ready <= 1'b0;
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

  a_apply_idle: assert property (@(posedge clk) disable iff (!rst_n || hold || !reset_seen) apply |-> phase == IDLE);

  // phase counters
  logic [3:0] average_row;
  logic [2:0] strip;
  logic [4:0] position_row;
  logic [2:0] block_row;
  logic [1:0] candidate;
  logic [1:0] offset_row;
  logic [3:0] fine_row;
  logic       coarse_final;
  logic       fine_final;

  assign coarse_final = strip == 3'(STRIPS - 1) && position_row == 5'(POSITION_ROWS - 1) && block_row == 3'd7;
  assign fine_final = candidate == 2'd3 && offset_row == 2'd2 && fine_row == 4'd15;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (apply) begin
          phase_next = START;
        end
      end
      START: begin
        phase_next = AVERAGE;
      end
      AVERAGE: begin
        if (average_row == 4'd15) begin
          phase_next = WAIT;
        end
      end
      WAIT: begin
        if (rec_ready) begin
          phase_next = COARSE;
        end
      end
      COARSE: begin
        if (coarse_final) begin
          phase_next = COARSE_DRAIN;
        end
      end
      COARSE_DRAIN: begin
        if (coarse_done) begin
          phase_next = FINE_START;
        end
      end
      FINE_START: begin
        phase_next = FINE;
      end
      FINE: begin
        if (fine_final) begin
          phase_next = FINE_DRAIN;
        end
      end
      FINE_DRAIN: begin
        if (fine_done) begin
          phase_next = DONE;
        end
      end
      DONE: begin
        phase_next = IDLE;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      phase <= IDLE;
      coarse_enable <= 1'b0;
      coarse_clear <= 1'b0;
      fine_enable <= 1'b0;
      fine_clear <= 1'b0;
      search_done <= 1'b0;
    end else begin
      phase <= phase_next;
      coarse_enable <= phase_next inside {START, AVERAGE, WAIT, COARSE, COARSE_DRAIN};
      coarse_clear <= phase_next == START;
      fine_enable <= phase_next inside {FINE_START, FINE, FINE_DRAIN};
      fine_clear <= phase_next == FINE_START;
      search_done <= phase_next == DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      average_row <= '0;
      strip <= '0;
      position_row <= '0;
      block_row <= '0;
      candidate <= '0;
      offset_row <= '0;
      fine_row <= '0;
    end else begin
      if (phase == AVERAGE) begin
        average_row <= average_row + 4'd1;
      end
      if (phase == COARSE) begin
        block_row <= block_row + 3'd1;
        if (block_row == 3'd7) begin
          position_row <= (position_row == 5'(POSITION_ROWS - 1)) ? 5'd0 : position_row + 5'd1;
          if (position_row == 5'(POSITION_ROWS - 1)) begin
            strip <= (strip == 3'(STRIPS - 1)) ? 3'd0 : strip + 3'd1;
          end
        end
      end
      if (phase == FINE) begin
        fine_row <= fine_row + 4'd1;
        if (fine_row == 4'd15) begin
          offset_row <= (offset_row == 2'd2) ? 2'd0 : offset_row + 2'd1;
          if (offset_row == 2'd2) begin
            candidate <= candidate + 2'd1;
          end
        end
      end
    end
  end

  // window map, taken when the coarse search starts
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      window_map <= '0;
    end else if (phase == WAIT && phase_next == COARSE) begin
      for (int gy = 0; gy < 4; gy++) begin
        for (int gx = 0; gx < 16; gx++) begin
          window_map[16 * gy + gx] <= valid_map[{2'(slot + 2'd1 + 2'(gx / 4)), 2'(gy), 2'(gx % 4)}];
        end
      end
    end
  end

  // coarse issue, first stage
  logic       coarse_valid_1;
  logic       coarse_first_1;
  logic       coarse_last_1;
  logic       coarse_end_1;
  logic [2:0] coarse_strip_1;
  logic [4:0] coarse_py_1;
  logic [4:0] coarse_row_1;
  logic [6:0] strip_x;
  logic [3:0] coarse_group_1;
  logic [2:0] coarse_shift_1;

  assign strip_x = 7'(strip) * 7'(COARSE_W);

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      coarse_valid_1 <= 1'b0;
      coarse_first_1 <= 1'b0;
      coarse_last_1 <= 1'b0;
      coarse_end_1 <= 1'b0;
      coarse_strip_1 <= '0;
      coarse_py_1 <= '0;
      coarse_row_1 <= '0;
      coarse_group_1 <= '0;
      coarse_shift_1 <= '0;
    end else begin
      coarse_valid_1 <= phase == COARSE;
      coarse_first_1 <= block_row == 3'd0;
      coarse_last_1 <= block_row == 3'd7;
      coarse_end_1 <= coarse_final;
      coarse_strip_1 <= strip;
      coarse_py_1 <= position_row;
      coarse_row_1 <= position_row + 5'(block_row);
      coarse_group_1 <= strip_x[6:3];
      coarse_shift_1 <= strip_x[2:0];
    end
  end

  // candidate position
  logic        fine_valid_1;
  logic        fine_first_1;
  logic        fine_last_1;
  logic        fine_end_1;
  logic [3:0]  fine_row_1;
  logic        fine_ok_1;
  logic [10:0] fine_cx_1;
  logic [7:0]  fine_cy_1;
  logic        candidate_ok;
  logic [10:0] candidate_x;
  logic [7:0]  candidate_y;

  // three coarse positions at full resolution, then the predictor
  always_comb begin
    case (candidate)
      2'd0: begin
        candidate_ok = coarse_best_valid[0];
        candidate_x = {3'd0, coarse_best_px[0], 1'b0};
        candidate_y = {2'd0, coarse_best_py[0], 1'b0};
      end
      2'd1: begin
        candidate_ok = coarse_best_valid[1];
        candidate_x = {3'd0, coarse_best_px[1], 1'b0};
        candidate_y = {2'd0, coarse_best_py[1], 1'b0};
      end
      2'd2: begin
        candidate_ok = coarse_best_valid[2];
        candidate_x = {3'd0, coarse_best_px[2], 1'b0};
        candidate_y = {2'd0, coarse_best_py[2], 1'b0};
      end
      default: begin
        candidate_ok = pred_valid;
        candidate_x = pred_cx;
        candidate_y = pred_cy;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      fine_valid_1 <= 1'b0;
      fine_first_1 <= 1'b0;
      fine_last_1 <= 1'b0;
      fine_end_1 <= 1'b0;
      fine_row_1 <= '0;
      fine_ok_1 <= 1'b0;
      fine_cx_1 <= '0;
      fine_cy_1 <= '0;
    end else begin
      fine_valid_1 <= phase == FINE;
      fine_first_1 <= fine_row == 4'd0;
      fine_last_1 <= fine_row == 4'd15;
      fine_end_1 <= fine_final;
      fine_row_1 <= fine_row;
      fine_ok_1 <= candidate_ok;
      fine_cx_1 <= candidate_x;
      fine_cy_1 <= candidate_y + 8'(offset_row) - 8'd1;
    end
  end

  // row, span start and range checks
  logic        fine_valid_2;
  logic        fine_first_2;
  logic        fine_last_2;
  logic        fine_end_2;
  logic [3:0]  fine_row_2;
  logic [5:0]  fine_line_2;
  logic [7:0]  fine_start_2;
  logic [7:0]  fine_x_2;
  logic [5:0]  fine_y_2;
  logic [2:0]  fine_in_window_2;
  logic [2:0][3:0] fine_left_2;
  logic [2:0][3:0] fine_right_2;
  logic [1:0]  fine_top_2;
  logic [1:0]  fine_bottom_2;
  logic [2:0]  in_window;
  logic [2:0][3:0] left;
  logic [2:0][3:0] right;
  logic        y_in_window;

  assign y_in_window = !fine_cy_1[7] && fine_cy_1 <= 8'd48;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      logic [10:0] x;
      x = fine_cx_1 + 11'(d) - 11'd1;
      in_window[d] = fine_ok_1 && y_in_window && !x[10] && x <= 11'd240;
      left[d] = x[7:4];
      right[d] = 4'((x[7:0] + 8'd15) >> 4);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      fine_valid_2 <= 1'b0;
      fine_first_2 <= 1'b0;
      fine_last_2 <= 1'b0;
      fine_end_2 <= 1'b0;
      fine_row_2 <= '0;
      fine_line_2 <= '0;
      fine_start_2 <= '0;
      fine_x_2 <= '0;
      fine_y_2 <= '0;
      fine_in_window_2 <= '0;
      fine_left_2 <= '0;
      fine_right_2 <= '0;
      fine_top_2 <= '0;
      fine_bottom_2 <= '0;
    end else begin
      fine_valid_2 <= fine_valid_1;
      fine_first_2 <= fine_first_1;
      fine_last_2 <= fine_last_1;
      fine_end_2 <= fine_end_1;
      fine_row_2 <= fine_row_1;
      fine_line_2 <= fine_cy_1[5:0] + 6'(fine_row_1);
      fine_start_2 <= fine_cx_1[7:0] - 8'd1;
      fine_x_2 <= fine_cx_1[7:0];
      fine_y_2 <= fine_cy_1[5:0];
      fine_in_window_2 <= in_window;
      fine_left_2 <= left;
      fine_right_2 <= right;
      fine_top_2 <= fine_cy_1[5:4];
      fine_bottom_2 <= 2'((fine_cy_1[5:0] + 6'd15) >> 4);
    end
  end

  // issue registers, read by the collars and the arrays
  logic [2:0] mask;
  logic [3:0] fine_row_3;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      mask[d] = fine_in_window_2[d]
             && window_map[{fine_top_2, fine_left_2[d]}] && window_map[{fine_top_2, fine_right_2[d]}]
             && window_map[{fine_bottom_2, fine_left_2[d]}] && window_map[{fine_bottom_2, fine_right_2[d]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      avg_ren <= 1'b0;
      avg_raddr <= '0;
      coarse_valid <= 1'b0;
      coarse_first <= 1'b0;
      coarse_last <= 1'b0;
      coarse_end <= 1'b0;
      coarse_rotate <= '0;
      coarse_shift <= '0;
      coarse_strip <= '0;
      coarse_py <= '0;
      full_ren <= 1'b0;
      full_raddr <= '0;
      fine_valid <= 1'b0;
      fine_first <= 1'b0;
      fine_last <= 1'b0;
      fine_end <= 1'b0;
      fine_rotate <= '0;
      fine_shift <= '0;
      fine_x <= '0;
      fine_y <= '0;
      fine_mask <= '0;
      fine_row_3 <= '0;
    end else begin
      avg_ren <= coarse_valid_1;
      for (int b = 0; b < 4; b++) begin
        avg_raddr[b] <= {2'(slot + 2'd1 + coarse_group_1[3:2] + 2'(2'(b) < coarse_group_1[1:0])), coarse_row_1};
      end
      coarse_valid <= coarse_valid_1;
      coarse_first <= coarse_first_1;
      coarse_last <= coarse_last_1;
      coarse_end <= coarse_end_1;
      coarse_rotate <= coarse_group_1[1:0];
      coarse_shift <= coarse_shift_1;
      coarse_strip <= coarse_strip_1;
      coarse_py <= coarse_py_1;

      full_ren <= fine_valid_2;
      for (int b = 0; b < 4; b++) begin
        full_raddr[b] <= {2'(slot + 2'd1 + fine_start_2[7:6] + 2'(2'(b) < fine_start_2[5:4])), fine_line_2};
      end
      fine_valid <= fine_valid_2;
      fine_first <= fine_first_2;
      fine_last <= fine_last_2;
      fine_end <= fine_end_2;
      fine_rotate <= fine_start_2[5:4];
      fine_shift <= fine_start_2[3:0];
      fine_x <= fine_x_2;
      fine_y <= fine_y_2;
      fine_mask <= mask;
      fine_row_3 <= fine_row_2;
    end
  end

  // current-block reads
  // a fine read of the source row trails its window read by one cycle, so both reach the array together
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      cur_ren <= 1'b0;
      cur_raddr <= '0;
      src_valid <= 1'b0;
      src_odd <= 1'b0;
    end else begin
      src_valid <= phase == AVERAGE;
      src_odd <= average_row[0];
      if (phase == AVERAGE) begin
        cur_ren <= 1'b1;
        cur_raddr <= {1'b0, buffer, average_row};
      end else begin
        cur_ren <= fine_valid;
        cur_raddr <= {1'b0, buffer, fine_row_3};
      end
    end
  end

endmodule
