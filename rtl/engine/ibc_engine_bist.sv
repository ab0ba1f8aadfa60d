module ibc_engine_bist
  import ibc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               bist_active,
  input  logic               bist_op_valid,
  input  logic               bist_op_write,
  input  logic [7:0]         bist_addr,
  input  logic               bist_bg,

  output logic               test_mode,
  output logic [7:0]         test_addr,
  output logic               test_bg,
  output logic               test_write,
  output logic               full_ce,
  output logic               avg_ce,
  output logic               cur_wen,
  output logic               cur_ren,

  input  logic [3:0][127:0]  full_capture,
  input  logic [3:0][63:0]   avg_capture,
  input  logic [1:0][63:0]   cur_capture,
  output logic [MACROS-1:0]  bist_fail
);

  logic operation;
  logic avg_range;
  logic cur_range;

  assign operation = bist_active && bist_op_valid;
  assign avg_range = !bist_addr[7];
  assign cur_range = !bist_addr[7] && !bist_addr[6];

  // operation stage, feeding the collars
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_mode <= 1'b0;
      test_addr <= '0;
      test_bg <= 1'b0;
      test_write <= 1'b0;
      full_ce <= 1'b0;
      avg_ce <= 1'b0;
      cur_wen <= 1'b0;
      cur_ren <= 1'b0;
    end else begin
      test_mode <= bist_active;
      test_addr <= bist_addr;
      test_bg <= bist_bg;
      test_write <= bist_op_write;
      full_ce <= operation;
      avg_ce <= operation && avg_range;
      cur_wen <= operation && bist_op_write && cur_range;
      cur_ren <= operation && !bist_op_write && cur_range;
    end
  end

  // expected data follows the read to the capture registers
  logic [MACROS-1:0] read_1;
  logic [MACROS-1:0] read_2;
  logic       bg_1;
  logic       bg_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1 <= '0;
      read_2 <= '0;
      bg_1 <= 1'b0;
      bg_2 <= 1'b0;
    end else begin
      read_1 <= {{2{cur_ren}}, {4{avg_ce && !test_write}}, {4{full_ce && !test_write}}};
      read_2 <= read_1;
      bg_1 <= test_bg;
      bg_2 <= bg_1;
    end
  end

  // compare one cycle after the read
  logic [MACROS-1:0] mismatch;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mismatch[m] = |(full_capture[m] ^ {128{bg_2}});
      mismatch[4 + m] = |(avg_capture[m] ^ {64{bg_2}});
    end
    for (int m = 0; m < 2; m++) begin
      mismatch[8 + m] = |(cur_capture[m] ^ {64{bg_2}});
    end
  end

  logic [MACROS-1:0] fail_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_1 <= '0;
      bist_fail <= '0;
    end else begin
      fail_1 <= read_2 & mismatch;
      bist_fail <= fail_1;
    end
  end

endmodule
