module ibc_engine_coarse
  import ibc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  input  logic                  src_valid,
  input  logic                  src_odd,
  input  logic [127:0]          src_row,

  input  logic                  read_valid,
  input  logic                  read_first,
  input  logic                  read_last,
  input  logic                  read_end,
  input  logic [1:0]            read_rotate,
  input  logic [2:0]            read_shift,
  input  logic [2:0]            read_strip,
  input  logic [4:0]            read_py,
  input  logic [255:0]          avg_row,
  input  logic [63:0]           window_map,

  output logic                  done,
  output logic [2:0]            best_valid,
  output logic [2:0][6:0]       best_px,
  output logic [2:0][4:0]       best_py
);

  localparam int SPAN = COARSE_W + 7;
  localparam int LANES = (COARSE_W + 7) / 8;
  localparam int STEPS = (COARSE_W + LANES - 1) / LANES;
  localparam int KEPT = 3 * LANES;
  localparam int LAST_PX = 120;

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  // tag delay from the read issue
  logic [5:1] valid_pipe;
  logic [5:1] first_pipe;
  logic [6:1] last_pipe;
  logic [6:1] end_pipe;
  logic [3:1] src_pipe;
  logic [3:1] odd_pipe;
  logic [1:0] rotate_1;
  logic [1:0] rotate_2;
  logic [1:0] rotate_3;
  logic [2:0] shift_1;
  logic [2:0] shift_2;
  logic [2:0] shift_3;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      end_pipe <= '0;
      src_pipe <= '0;
      odd_pipe <= '0;
      rotate_1 <= '0;
      rotate_2 <= '0;
      rotate_3 <= '0;
      shift_1 <= '0;
      shift_2 <= '0;
      shift_3 <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], read_valid};
      first_pipe <= {first_pipe[4:1], read_first};
      last_pipe <= {last_pipe[5:1], read_valid && read_last};
      end_pipe <= {end_pipe[5:1], read_valid && read_end};
      src_pipe <= {src_pipe[2:1], src_valid};
      odd_pipe <= {odd_pipe[2:1], src_odd};
      rotate_1 <= read_rotate;
      rotate_2 <= rotate_1;
      rotate_3 <= rotate_2;
      shift_1 <= read_shift;
      shift_2 <= shift_1;
      shift_3 <= shift_2;
    end
  end

  // source averaging
  logic [7:0][8:0]  pair_now;
  logic [7:0][8:0]  pair_even;
  logic [7:0][7:0]  source_mean;
  logic [7:0][63:0] source;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_now[i] = {1'b0, src_row[16 * i +: 8]} + {1'b0, src_row[16 * i + 8 +: 8]};
      source_mean[i] = 8'(({1'b0, pair_even[i]} + {1'b0, pair_now[i]} + 10'd2) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pair_even <= '0;
    end else if (src_pipe[3] && !odd_pipe[3]) begin
      pair_even <= pair_now;
    end
  end

  // rows shift in during averaging and rotate once a read, so the row in use always sits in source[0]
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      source <= '0;
    end else if (src_pipe[3] && odd_pipe[3]) begin
      source <= {source_mean, source[7:1]};
    end else if (valid_pipe[4]) begin
      source <= {source[0], source[7:1]};
    end
  end

  // bank rotation and alignment
  logic [3:0][7:0][7:0] banks;
  logic [31:0][7:0]     rotated;
  logic [38:0][7:0]     extended;
  logic [SPAN-1:0][7:0] span_next;
  logic [SPAN-1:0][7:0] span;

  assign banks = avg_row;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 8; i++) begin
        rotated[8 * m + i] = banks[2'(rotate_3 + 2'(m))][i];
      end
    end
    extended = {56'd0, rotated};
    for (int j = 0; j < SPAN; j++) begin
      span_next[j] = extended[6'(shift_3) + 6'(j)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      span <= '0;
    end else begin
      span <= span_next;
    end
  end

  // absolute differences and pair sums
  logic [COARSE_W-1:0][3:0][8:0] partial;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      partial <= '0;
    end else begin
      for (int i = 0; i < COARSE_W; i++) begin
        for (int q = 0; q < 4; q++) begin
          partial[i][q] <= {1'b0, distance(span[i + 2 * q], source[0][16 * q +: 8])}
                         + {1'b0, distance(span[i + 2 * q + 1], source[0][16 * q + 8 +: 8])};
        end
      end
    end
  end

  // row accumulation
  logic [COARSE_W-1:0][13:0] total;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      total <= '0;
    end else if (valid_pipe[5]) begin
      for (int i = 0; i < COARSE_W; i++) begin
        total[i] <= (first_pipe[5] ? 14'd0 : total[i])
                  + 14'(partial[i][0]) + 14'(partial[i][1]) + 14'(partial[i][2]) + 14'(partial[i][3]);
      end
    end
  end

  // position row of the strip in flight
  logic [2:0]  row_strip;
  logic [4:0]  row_py;
  logic [15:0] row_columns;
  logic [1:0]  top_grid;
  logic [1:0]  bottom_grid;

  assign top_grid = read_py[4:3];
  assign bottom_grid = 2'((read_py + 5'd7) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      row_strip <= '0;
      row_py <= '0;
      row_columns <= '0;
    end else if (read_valid && read_last) begin
      row_strip <= read_strip;
      row_py <= read_py;
      row_columns <= window_map[16 * top_grid +: 16] & window_map[16 * bottom_grid +: 16];
    end
  end

  // position masks
  logic [COARSE_W-1:0] row_mask;
  logic [7:0]          strip_base;

  assign strip_base = 8'(row_strip) * 8'(COARSE_W);

  always_comb begin
    for (int i = 0; i < COARSE_W; i++) begin
      logic [7:0] px;
      px = strip_base + 8'(i);
      row_mask[i] = (px <= 8'(LAST_PX)) && row_columns[px[6:3]] && row_columns[4'((px + 8'd7) >> 3)];
    end
  end

  // finished sums, handed to the lanes LANES at a time
  logic [COARSE_W-1:0][13:0] finished;
  logic [COARSE_W-1:0]       finished_ok;
  logic [2:0]                finished_strip;
  logic [4:0]                finished_py;
  logic [3:0]                steps_left;
  logic [3:0]                step;
  logic                      final_row;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      finished <= '0;
      finished_ok <= '0;
      finished_strip <= '0;
      finished_py <= '0;
      steps_left <= '0;
      step <= '0;
      final_row <= 1'b0;
    end else if (last_pipe[6]) begin
      finished <= total;
      finished_ok <= row_mask;
      finished_strip <= row_strip;
      finished_py <= row_py;
      steps_left <= 4'(STEPS);
      step <= '0;
      final_row <= end_pipe[6];
    end else if (steps_left != 4'd0) begin
      for (int i = 0; i < COARSE_W; i++) begin
        if (i + LANES < COARSE_W) begin
          finished[i] <= finished[i + LANES];
          finished_ok[i] <= finished_ok[i + LANES];
        end else begin
          finished[i] <= '0;
          finished_ok[i] <= 1'b0;
        end
      end
      steps_left <= steps_left - 4'd1;
      step <= step + 4'd1;
    end
  end

  // lane keepers
  // each lane sees its positions in search order, so a strict compare keeps the earlier of two equal sums
  logic [LANES-1:0][2:0]       lane_ok;
  logic [LANES-1:0][2:0][13:0] lane_sad;
  logic [LANES-1:0][2:0][4:0]  lane_offset;
  logic [LANES-1:0][2:0][2:0]  lane_strip;
  logic [LANES-1:0][2:0][4:0]  lane_py;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        take;
    logic [13:0] sad;
    logic [4:0]  offset;
    logic [2:0]  below;

    assign take = (steps_left != 4'd0) && finished_ok[l];
    assign sad = finished[l];
    assign offset = 5'(l) + 5'(step) * 5'(LANES);

    for (genvar e = 0; e < 3; e++) begin : g_entry
      assign below[e] = !lane_ok[l][e] || (sad < lane_sad[l][e]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        lane_ok[l] <= '0;
        lane_sad[l] <= '0;
        lane_offset[l] <= '0;
        lane_strip[l] <= '0;
        lane_py[l] <= '0;
      end else if (take) begin
        if (below[0]) begin
          lane_ok[l] <= {lane_ok[l][1:0], 1'b1};
          lane_sad[l] <= {lane_sad[l][1:0], sad};
          lane_offset[l] <= {lane_offset[l][1:0], offset};
          lane_strip[l] <= {lane_strip[l][1:0], finished_strip};
          lane_py[l] <= {lane_py[l][1:0], finished_py};
        end else if (below[1]) begin
          lane_ok[l][2:1] <= {lane_ok[l][1], 1'b1};
          lane_sad[l][2:1] <= {lane_sad[l][1], sad};
          lane_offset[l][2:1] <= {lane_offset[l][1], offset};
          lane_strip[l][2:1] <= {lane_strip[l][1], finished_strip};
          lane_py[l][2:1] <= {lane_py[l][1], finished_py};
        end else if (below[2]) begin
          lane_ok[l][2] <= 1'b1;
          lane_sad[l][2] <= sad;
          lane_offset[l][2] <= offset;
          lane_strip[l][2] <= finished_strip;
          lane_py[l][2] <= finished_py;
        end
      end
    end
  end

  // lane merge
  // the lanes interleave, so the merge compares the whole key of sum, strip, py and offset
  logic       merging;
  logic [3:0] merge_index;
  logic       merge_ok;
  logic [26:0] merge_key;
  logic [2:0] keep_ok;
  logic [2:0][26:0] keep_key;
  logic [2:0] merge_below;
  logic [1:0] merge_lane;
  logic [1:0] merge_entry;

  assign merge_lane = 2'(merge_index / 4'd3);
  assign merge_entry = 2'(merge_index % 4'd3);

  always_comb begin
    merge_ok = 1'b0;
    merge_key = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 3; e++) begin
        if (merge_lane == 2'(l) && merge_entry == 2'(e)) begin
          merge_ok = merging && lane_ok[l][e];
          merge_key = {lane_sad[l][e], lane_strip[l][e], lane_py[l][e], lane_offset[l][e]};
        end
      end
    end
    for (int e = 0; e < 3; e++) begin
      merge_below[e] = !keep_ok[e] || (merge_key < keep_key[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      merging <= 1'b0;
      merge_index <= '0;
      done <= 1'b0;
      keep_ok <= '0;
      keep_key <= '0;
    end else begin
      if (final_row && steps_left == 4'd0 && !merging && !done) begin
        merging <= 1'b1;
        merge_index <= '0;
      end else if (merging) begin
        merge_index <= merge_index + 4'd1;
        if (merge_index == 4'(KEPT - 1)) begin
          merging <= 1'b0;
          done <= 1'b1;
        end
      end
      if (merge_ok) begin
        if (merge_below[0]) begin
          keep_ok <= {keep_ok[1:0], 1'b1};
          keep_key <= {keep_key[1:0], merge_key};
        end else if (merge_below[1]) begin
          keep_ok[2:1] <= {keep_ok[1], 1'b1};
          keep_key[2:1] <= {keep_key[1], merge_key};
        end else if (merge_below[2]) begin
          keep_ok[2] <= 1'b1;
          keep_key[2] <= merge_key;
        end
      end
    end
  end

  // kept positions
  for (genvar e = 0; e < 3; e++) begin : g_best
    assign best_valid[e] = keep_ok[e];
    assign best_px[e] = 7'(8'(keep_key[e][12:10]) * 8'(COARSE_W) + 8'(keep_key[e][4:0]));
    assign best_py[e] = keep_key[e][9:5];
  end

endmodule
