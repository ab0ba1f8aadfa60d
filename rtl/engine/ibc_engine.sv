module ibc_engine
  import ibc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [2:0]   in_type,

  output logic         res_valid,
  output logic [63:0]  res_data,

  input  logic         cfg_enable,
  output logic         stat_error,

  input  logic         bist_active,
  input  logic         bist_op_valid,
  input  logic         bist_op_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_bg,
  output logic [MACROS-1:0] bist_fail,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

  // the logic is reset from a register of rst_n, and in_ready also sees the pin, so that
  // no beat is taken on the edge that starts a reset or an MBIST run
  logic reset_n;
  logic held;
  logic admit;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    held <= bist_active;
  end

  assign admit = rst_n && !bist_active;

  // input side
  logic         search_done;
  logic         apply;
  logic [1:0]   apply_slot;
  logic [1:0]   apply_bx;
  logic [1:0]   apply_by;
  logic [8:0]   apply_pred_x;
  logic [6:0]   apply_pred_y;
  logic         apply_pred_valid;
  logic         apply_buffer;
  logic         rec_done;
  logic [63:0]  valid_map;
  logic         src_wen;
  logic [5:0]   src_waddr;
  logic [127:0] src_wdata;
  logic [3:0]   full_wen;
  logic [7:0]   full_waddr;
  logic [127:0] full_wdata;
  logic [3:0]   avg_wen;
  logic [6:0]   avg_waddr;
  logic [63:0]  avg_wdata;

  ibc_engine_in u_in (
    .clk             (clk),
    .rst_n           (reset_n),
    .hold            (held),
    .admit           (admit),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_type         (in_type),
    .cfg_enable      (cfg_enable),
    .stat_error      (stat_error),
    .search_done     (search_done),
    .apply           (apply),
    .apply_slot      (apply_slot),
    .apply_bx        (apply_bx),
    .apply_by        (apply_by),
    .apply_pred_x    (apply_pred_x),
    .apply_pred_y    (apply_pred_y),
    .apply_pred_valid(apply_pred_valid),
    .apply_buffer    (apply_buffer),
    .rec_done        (rec_done),
    .valid_map       (valid_map),
    .cur_wen         (src_wen),
    .cur_waddr       (src_waddr),
    .cur_wdata       (src_wdata),
    .full_wen        (full_wen),
    .full_waddr      (full_waddr),
    .full_wdata      (full_wdata),
    .avg_wen         (avg_wen),
    .avg_waddr       (avg_waddr),
    .avg_wdata       (avg_wdata)
  );

  // MBIST operation stage and compare
  logic             test_mode;
  logic [7:0]       test_addr;
  logic             test_bg;
  logic             test_write;
  logic             test_full_ce;
  logic             test_avg_ce;
  logic             test_cur_wen;
  logic             test_cur_ren;
  logic [3:0][127:0] full_capture;
  logic [3:0][63:0] avg_capture;
  logic [1:0][63:0] cur_capture;

  ibc_engine_bist u_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_active  (bist_active),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_addr    (bist_addr),
    .bist_bg      (bist_bg),
    .test_mode    (test_mode),
    .test_addr    (test_addr),
    .test_bg      (test_bg),
    .test_write   (test_write),
    .full_ce      (test_full_ce),
    .avg_ce       (test_avg_ce),
    .cur_wen      (test_cur_wen),
    .cur_ren      (test_cur_ren),
    .full_capture (full_capture),
    .avg_capture  (avg_capture),
    .cur_capture  (cur_capture),
    .bist_fail    (bist_fail)
  );

  // search schedule
  logic                cur_ren;
  logic [5:0]          cur_raddr;
  logic                avg_ren;
  logic [3:0][6:0]     avg_raddr;
  logic                full_ren;
  logic [3:0][7:0]     full_raddr;
  logic [1:0]          block_bx;
  logic [1:0]          block_by;
  logic                coarse_enable;
  logic                coarse_clear;
  logic                src_valid;
  logic                src_odd;
  logic                coarse_valid;
  logic                coarse_first;
  logic                coarse_last;
  logic                coarse_end;
  logic [1:0]          coarse_rotate;
  logic [2:0]          coarse_shift;
  logic [2:0]          coarse_strip;
  logic [4:0]          coarse_py;
  logic [63:0]         window_map;
  logic                coarse_done;
  logic [2:0]          coarse_best_valid;
  logic [2:0][6:0]     coarse_best_px;
  logic [2:0][4:0]     coarse_best_py;
  logic                fine_enable;
  logic                fine_clear;
  logic                fine_valid;
  logic                fine_first;
  logic                fine_last;
  logic                fine_end;
  logic [1:0]          fine_rotate;
  logic [3:0]          fine_shift;
  logic [7:0]          fine_x;
  logic [5:0]          fine_y;
  logic [2:0]          fine_mask;
  logic                fine_done;

  ibc_engine_seq u_seq (
    .clk              (clk),
    .rst_n            (reset_n),
    .hold             (held),
    .apply            (apply),
    .apply_slot       (apply_slot),
    .apply_bx         (apply_bx),
    .apply_by         (apply_by),
    .apply_pred_x     (apply_pred_x),
    .apply_pred_y     (apply_pred_y),
    .apply_pred_valid (apply_pred_valid),
    .apply_buffer     (apply_buffer),
    .rec_done         (rec_done),
    .valid_map        (valid_map),
    .search_done      (search_done),
    .block_bx         (block_bx),
    .block_by         (block_by),
    .cur_ren          (cur_ren),
    .cur_raddr        (cur_raddr),
    .avg_ren          (avg_ren),
    .avg_raddr        (avg_raddr),
    .full_ren         (full_ren),
    .full_raddr       (full_raddr),
    .coarse_enable    (coarse_enable),
    .coarse_clear     (coarse_clear),
    .src_valid        (src_valid),
    .src_odd          (src_odd),
    .coarse_valid     (coarse_valid),
    .coarse_first     (coarse_first),
    .coarse_last      (coarse_last),
    .coarse_end       (coarse_end),
    .coarse_rotate    (coarse_rotate),
    .coarse_shift     (coarse_shift),
    .coarse_strip     (coarse_strip),
    .coarse_py        (coarse_py),
    .window_map       (window_map),
    .coarse_done      (coarse_done),
    .coarse_best_valid(coarse_best_valid),
    .coarse_best_px   (coarse_best_px),
    .coarse_best_py   (coarse_best_py),
    .fine_enable      (fine_enable),
    .fine_clear       (fine_clear),
    .fine_valid       (fine_valid),
    .fine_first       (fine_first),
    .fine_last        (fine_last),
    .fine_end         (fine_end),
    .fine_rotate      (fine_rotate),
    .fine_shift       (fine_shift),
    .fine_x           (fine_x),
    .fine_y           (fine_y),
    .fine_mask        (fine_mask),
    .fine_done        (fine_done)
  );

  // search memories
  ibc_engine_mem u_mem (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_mode    (scan_mode),
    .full_wen     (full_wen),
    .full_waddr   (full_waddr),
    .full_wdata   (full_wdata),
    .full_ren     (full_ren),
    .full_raddr   (full_raddr),
    .avg_wen      (avg_wen),
    .avg_waddr    (avg_waddr),
    .avg_wdata    (avg_wdata),
    .avg_ren      (avg_ren),
    .avg_raddr    (avg_raddr),
    .test_mode    (test_mode),
    .test_addr    (test_addr),
    .test_bg      (test_bg),
    .test_write   (test_write),
    .test_full_ce (test_full_ce),
    .test_avg_ce  (test_avg_ce),
    .full_capture (full_capture),
    .avg_capture  (avg_capture)
  );

  ibc_engine_cur u_cur (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_mode (scan_mode),
    .wen       (src_wen),
    .waddr     (src_waddr),
    .wdata     (src_wdata),
    .ren       (cur_ren),
    .raddr     (cur_raddr),
    .test_mode (test_mode),
    .test_addr (test_addr[5:0]),
    .test_bg   (test_bg),
    .test_wen  (test_cur_wen),
    .test_ren  (test_cur_ren),
    .capture   (cur_capture)
  );

  // idle array clocks, held open through reset so that the reset reaches every flop
  logic coarse_clk;
  logic fine_clk;

  ibc_clock_gate u_coarse_gate (
    .clk        (clk),
    .enable     (coarse_enable || !reset_n),
    .test_enable(scan_mode),
    .gated_clk  (coarse_clk)
  );

  ibc_clock_gate u_fine_gate (
    .clk        (clk),
    .enable     (fine_enable || !reset_n),
    .test_enable(scan_mode),
    .gated_clk  (fine_clk)
  );

  // arrays
  ibc_engine_coarse u_coarse (
    .clk        (coarse_clk),
    .rst_n      (reset_n),
    .clear      (coarse_clear),
    .src_valid  (src_valid),
    .src_odd    (src_odd),
    .src_row    (cur_capture),
    .read_valid (coarse_valid),
    .read_first (coarse_first),
    .read_last  (coarse_last),
    .read_end   (coarse_end),
    .read_rotate(coarse_rotate),
    .read_shift (coarse_shift),
    .read_strip (coarse_strip),
    .read_py    (coarse_py),
    .avg_row    (avg_capture),
    .window_map (window_map),
    .done       (coarse_done),
    .best_valid (coarse_best_valid),
    .best_px    (coarse_best_px),
    .best_py    (coarse_best_py)
  );

  logic        best_valid;
  logic [15:0] best_sad;
  logic [7:0]  best_x;
  logic [5:0]  best_y;
  logic        second_valid;
  logic [15:0] second_sad;
  logic [7:0]  second_x;
  logic [5:0]  second_y;

  ibc_engine_fine u_fine (
    .clk         (fine_clk),
    .rst_n       (reset_n),
    .clear       (fine_clear),
    .read_valid  (fine_valid),
    .read_first  (fine_first),
    .read_last   (fine_last),
    .read_end    (fine_end),
    .read_rotate (fine_rotate),
    .read_shift  (fine_shift),
    .group_x     (fine_x),
    .group_y     (fine_y),
    .group_mask  (fine_mask),
    .full_row    (full_capture),
    .src_row     (cur_capture),
    .done        (fine_done),
    .best_valid  (best_valid),
    .best_sad    (best_sad),
    .best_x      (best_x),
    .best_y      (best_y),
    .second_valid(second_valid),
    .second_sad  (second_sad),
    .second_x    (second_x),
    .second_y    (second_y)
  );

  // result slot
  ibc_engine_out u_out (
    .clk         (clk),
    .rst_n       (reset_n),
    .hold        (held),
    .rec_done    (rec_done),
    .search_done (search_done),
    .block_bx    (block_bx),
    .block_by    (block_by),
    .best_valid  (best_valid),
    .best_sad    (best_sad),
    .best_x      (best_x),
    .best_y      (best_y),
    .second_valid(second_valid),
    .second_sad  (second_sad),
    .second_x    (second_x),
    .second_y    (second_y),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

endmodule
