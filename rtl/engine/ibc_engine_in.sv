module ibc_engine_in
  import ibc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         admit,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [2:0]   in_type,
  input  logic         cfg_enable,
  output logic         stat_error,

  input  logic         search_done,
  output logic         apply,
  output logic [1:0]   apply_slot,
  output logic [1:0]   apply_bx,
  output logic [1:0]   apply_by,
  output logic [8:0]   apply_pred_x,
  output logic [6:0]   apply_pred_y,
  output logic         apply_pred_valid,
  output logic         apply_buffer,
  output logic         rec_done,
  output logic [63:0]  valid_map,

  output logic         cur_wen,
  output logic [5:0]   cur_waddr,
  output logic [127:0] cur_wdata,
  output logic [3:0]   full_wen,
  output logic [7:0]   full_waddr,
  output logic [127:0] full_wdata,
  output logic [3:0]   avg_wen,
  output logic [6:0]   avg_waddr,
  output logic [63:0]  avg_wdata
);

  localparam logic [5:0] FIRST_REC = 6'd17;
  localparam logic [5:0] LAST_REC = 6'd32;

  // position 0 is the header, 1 to 16 the source rows and 17 to 32 the reconstructed rows
  logic [5:0] position;
  logic [5:0] position_next;
  logic [2:0] expected;
  logic       accept;
  logic       good;
  logic       last_rec;
  logic       enable;
  logic       applied;
  logic       applied_next;
  logic       search_owed;
  logic       search_owed_next;
  logic       ready_next;
  logic       buffer;

  assign expected = (position == 6'd0) ? BEAT_HDR : (position < FIRST_REC) ? BEAT_SRC : BEAT_REC;
  assign accept = in_valid && in_ready;
  assign good = accept && in_type == expected;
  assign last_rec = good && position == LAST_REC;
  assign position_next = !good ? position : last_rec ? 6'd0 : position + 6'd1;

  // a header takes effect once the previous block's search reads have ended
  assign apply = position >= FIRST_REC && !applied && !search_owed;
  assign applied_next = (applied || apply) && !last_rec;
  assign search_owed_next = (search_owed && !search_done) || last_rec;

  always_comb begin
    if (position_next == 6'd0) begin
      ready_next = enable;
    end else if (position_next < FIRST_REC) begin
      ready_next = 1'b1;
    end else begin
      // the first REC beat is taken in the cycle in which its header takes effect
      ready_next = applied_next || !search_owed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      position <= '0;
      in_ready <= 1'b0;
      stat_error <= 1'b0;
      enable <= 1'b0;
      applied <= 1'b0;
      search_owed <= 1'b0;
      rec_done <= 1'b0;
      buffer <= 1'b0;
    end else begin
      position <= position_next;
      in_ready <= ready_next && admit;
      stat_error <= accept && !good;
      enable <= cfg_enable;
      applied <= applied_next;
      search_owed <= search_owed_next;
      rec_done <= last_rec;
      if (good && position == 6'd0) begin
        buffer <= !buffer;
      end
    end
  end

  // registered beat
  logic [127:0] beat;
  logic         beat_header;
  logic         beat_source;
  logic         beat_rec;
  logic [3:0]   beat_row;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      beat <= '0;
      beat_header <= 1'b0;
      beat_source <= 1'b0;
      beat_rec <= 1'b0;
      beat_row <= '0;
    end else begin
      beat <= in_data;
      beat_header <= good && position == 6'd0;
      beat_source <= good && position != 6'd0 && position < FIRST_REC;
      beat_rec <= good && position >= FIRST_REC;
      beat_row <= position[3:0] - 4'd1;
    end
  end

  // header of the block being received
  logic [33:0] header;
  logic [1:0]  slot;
  logic        row_tag;
  logic        first_ctu;
  logic        first_row;
  logic        rec_valid;
  logic [1:0]  rec_slot;
  logic        rec_row_tag;
  logic [1:0]  rec_bx;
  logic [1:0]  rec_by;
  logic        rec_write;

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      header <= '0;
    end else if (beat_header) begin
      header <= beat[33:0];
    end
  end

  assign slot = header[1:0];
  assign row_tag = header[2];
  assign first_ctu = header[7];
  assign first_row = header[8];
  assign rec_valid = header[9];
  assign rec_slot = header[11:10];
  assign rec_row_tag = header[12];
  assign rec_bx = header[14:13];
  assign rec_by = header[16:15];

  assign apply_slot = slot;
  assign apply_bx = header[4:3];
  assign apply_by = header[6:5];
  assign apply_pred_x = header[25:17];
  assign apply_pred_y = header[32:26];
  assign apply_pred_valid = header[33];
  assign apply_buffer = buffer;

  assign rec_write = beat_rec && rec_valid && rec_row_tag == row_tag;

  // source rows into the current buffer
  assign cur_wen = beat_source;
  assign cur_waddr = {1'b0, buffer, beat_row};
  assign cur_wdata = beat;

  // full-resolution row
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      full_wen[b] = rec_write && rec_bx == 2'(b);
    end
  end

  assign full_waddr = {rec_slot, rec_by, beat_row};
  assign full_wdata = beat;

  // row-pair mean
  logic [7:0][8:0] pair_now;
  logic [7:0][8:0] pair_even;
  logic [7:0][7:0] mean;
  logic            set_valid;
  logic [5:0]      set_index;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_now[i] = {1'b0, beat[16 * i +: 8]} + {1'b0, beat[16 * i + 8 +: 8]};
      mean[i] = 8'(({1'b0, pair_even[i]} + {1'b0, pair_now[i]} + 10'd2) >> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      pair_even <= '0;
      avg_wen <= '0;
      avg_waddr <= '0;
      avg_wdata <= '0;
      set_valid <= 1'b0;
      set_index <= '0;
    end else begin
      if (rec_write && !beat_row[0]) begin
        pair_even <= pair_now;
      end
      for (int b = 0; b < 4; b++) begin
        avg_wen[b] <= rec_write && beat_row[0] && rec_bx == 2'(b);
      end
      avg_waddr <= {rec_slot, rec_by, beat_row[3:1]};
      avg_wdata <= mean;
      set_valid <= rec_write && beat_row == 4'd15;
      set_index <= {rec_slot, rec_by, rec_bx};
    end
  end

  // valid map, one bit a grid block, indexed {slot, by, bx}
  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      valid_map <= '0;
    end else begin
      if (apply && first_row) begin
        valid_map <= '0;
      end else if (apply && first_ctu) begin
        valid_map[16 * slot +: 16] <= '0;
      end
      if (set_valid) begin
        valid_map[set_index] <= 1'b1;
      end
    end
  end

endmodule
