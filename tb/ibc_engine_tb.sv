module ibc_engine_tb;

  localparam int MAX_BEATS = 2048;
  localparam int MAX_RESULTS = 64;
  localparam int QUEUE = 8;
  localparam int LATENCY = 2078;
  localparam int BLOCK_BEATS = 33;
  localparam int MACROS = 10;
  localparam int FLAG_DELAY = 5;
  localparam int MAX_OPS = 4096;
  localparam logic [63:0] EMPTY_RESULT = 64'hFFFF_0000_FFFF_0000;

  // clock
  logic clk = 1'b0;
  real  period_ns = 0.941;

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic [2:0]   in_type = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         cfg_enable = 1'b1;
  logic         stat_error;
  logic         bist_active = 1'b0;
  logic         bist_op_valid = 1'b0;
  logic         bist_op_write = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_bg = 1'b0;
  logic [9:0]   bist_fail;
  logic [3:0]   scan_out;

  ibc_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_type       (in_type),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .cfg_enable    (cfg_enable),
    .stat_error    (stat_error),
    .bist_active   (bist_active),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // failures
  longint cycle = 0;
  int     failures = 0;
  bit     finished = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 100 && !finished) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // stimulus and expected results
  string        case_dir = "tests/cases";
  logic [131:0] beat_mem [MAX_BEATS];
  logic [63:0]  result_mem [MAX_RESULTS];
  int           beat_limit = 0;
  int           result_limit = 0;
  int           error_limit = 0;
  logic [131:0] load_beats [MAX_BEATS];
  logic [63:0]  load_results [MAX_RESULTS];
  logic [31:0]  load_counts [24];
  int           load_block_end [MAX_RESULTS];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic logic [2:0] expected_type(int position);
    if (position == 0) return 3'd1;
    if (position <= 16) return 3'd2;
    return 3'd3;
  endfunction

  // reads stream 0 of a case and checks it against its own counts
  task automatic read_case(input string name, output int beats, output int blocks, output int errors);
    string folder;
    string count_file;
    string beat_file;
    string result_file;
    int    position;
    int    found_blocks;
    int    found_errors;
    folder = {case_dir, "/", name};
    count_file = {folder, "/counts.hex"};
    beat_file = {folder, "/stream0.beats"};
    result_file = {folder, "/stream0.results"};
    beats = 0;
    blocks = 0;
    errors = 0;
    if (!file_exists(count_file) || !file_exists(beat_file) || !file_exists(result_file)) begin
      fail($sformatf("case %s is missing a file", name));
      return;
    end
    foreach (load_counts[i]) load_counts[i] = '1;
    foreach (load_beats[i]) load_beats[i] = '1;
    foreach (load_results[i]) load_results[i] = '1;
    $readmemh(count_file, load_counts);
    $readmemh(beat_file, load_beats);
    $readmemh(result_file, load_results);
    beats = int'(load_counts[0]);
    blocks = int'(load_counts[8]);
    errors = int'(load_counts[16]);
    if (load_counts[23] === '1 || beats >= MAX_BEATS || blocks >= MAX_RESULTS || beats == 0) begin
      fail($sformatf("%s does not hold 24 usable counts", count_file));
      beats = 0;
      blocks = 0;
      errors = 0;
      return;
    end

    // replay the port's expected position over the file
    position = 0;
    found_blocks = 0;
    found_errors = 0;
    for (int i = 0; i < beats; i++) begin
      if (load_beats[i][131:128] > 4'd7) begin
        fail($sformatf("%s beat %0d is missing or has type %h", beat_file, i, load_beats[i][131:128]));
        break;
      end
      if (load_beats[i][130:128] == expected_type(position)) begin
        position++;
        if (position == BLOCK_BEATS) begin
          load_block_end[found_blocks] = i + 1;
          found_blocks++;
          position = 0;
        end
      end else begin
        found_errors++;
      end
    end
    if (load_beats[beats] !== '1) fail($sformatf("%s holds more than %0d beats", beat_file, beats));
    if (load_results[blocks] !== '1 || (blocks > 0 && load_results[blocks - 1] === '1)) begin
      fail($sformatf("%s does not hold %0d results", result_file, blocks));
    end
    if (found_blocks != blocks || found_errors != errors) begin
      fail($sformatf("case %s: counts give %0d blocks and %0d errors, beats give %0d and %0d",
                     name, blocks, errors, found_blocks, found_errors));
    end
  endtask

  // block with an empty valid map: no position is valid, so both SADs read 0xFFFF
  function automatic logic [131:0] probe_beat(int i);
    if (i == 0) return {4'd1, 128'd0};
    if (i <= 16) return {4'd2, {16{8'(8 * i + 3)}}};
    return {4'd3, {16{8'(5 * i)}}};
  endfunction

  // optional probe block, then the first blocks of the case (all when blocks < 0)
  task automatic program_stream(input string name, input int blocks, input bit probe);
    int beats;
    int total_blocks;
    int errors;
    int offset;
    int results;
    read_case(name, beats, total_blocks, errors);
    offset = 0;
    results = 0;
    if (probe) begin
      for (int i = 0; i < BLOCK_BEATS; i++) beat_mem[i] = probe_beat(i);
      result_mem[0] = EMPTY_RESULT;
      offset = BLOCK_BEATS;
      results = 1;
    end
    if (blocks >= 0 && blocks < total_blocks) begin
      beats = (blocks == 0) ? 0 : load_block_end[blocks - 1];
      total_blocks = blocks;
      errors = -1;
    end
    for (int i = 0; i < beats; i++) beat_mem[offset + i] = load_beats[i];
    for (int i = 0; i < total_blocks; i++) result_mem[results + i] = load_results[i];
    beat_limit = offset + beats;
    result_limit = results + total_blocks;
    error_limit = errors;
  endtask

  // stream driver and port monitor
  bit          stream_on = 1'b0;
  bit          restart = 1'b0;
  bit          header_hold = 1'b0;
  bit          result_hold_off = 1'b1;
  bit          monitor_on = 1'b0;
  int          gap_percent = 0;
  int          gap_max = 6;
  int unsigned gap_state = 32'h1234_5677;
  int          beat_index = 0;
  int          position = 0;
  int          gap_left = 0;
  int          blocks_sent = 0;
  int          results_seen = 0;
  int          errors_seen = 0;
  int          pulses_seen = 0;
  longint      header_cycle = 0;
  longint      last_accept = 0;
  longint      first_accept = 0;
  bit          contiguous = 1'b0;
  int          broken_at = 0;
  int          headers = 0;
  longint      due_cycle [QUEUE];
  logic [63:0] due_value [QUEUE];
  longint      due_header [QUEUE];
  int          due_broken [QUEUE];
  int          due_block [QUEUE];
  int          due_head = 0;
  int          due_count = 0;
  longint      error_cycle [QUEUE];
  int          error_head = 0;
  int          error_count = 0;
  logic [63:0] held_result = '0;
  longint      block_interval = 0;
  longint      latency_seen = 0;
  int          latency_broken = 0;

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  always @(posedge clk) begin
    longint      now;
    int          index;
    int          place;
    int          head;
    int          count;
    int          error_first;
    int          error_pending;
    int          gap;
    int unsigned state;
    bit          taken;
    logic [63:0] expected;

    now = cycle;
    cycle <= cycle + 1;
    index = beat_index;
    place = position;
    head = due_head;
    count = due_count;
    error_first = error_head;
    error_pending = error_count;
    gap = gap_left;
    state = gap_state;
    taken = in_valid && in_ready;

    // results
    if (monitor_on) begin
      if (res_valid) begin
        if (count == 0) begin
          fail($sformatf("result %h without a block", res_data));
        end else begin
          if (due_cycle[head] != now) fail($sformatf("block %0d: result at cycle %0d, due at %0d", due_block[head], now, due_cycle[head]));
          if (res_data !== due_value[head]) fail($sformatf("block %0d: expected %h got %h", due_block[head], due_value[head], res_data));
          if (due_block[head] == 0 && latency_seen == 0) begin
            latency_seen = now - due_header[head];
            latency_broken = due_broken[head];
          end
          head = (head + 1) % QUEUE;
          count--;
        end
        results_seen <= results_seen + 1;
      end else if (count > 0 && due_cycle[head] <= now) begin
        fail($sformatf("block %0d: no result at cycle %0d", due_block[head], due_cycle[head]));
        head = (head + 1) % QUEUE;
        count--;
      end
      if (!res_valid && !result_hold_off && res_data !== held_result) fail($sformatf("res_data changed to %h without res_valid", res_data));
    end
    held_result <= res_data;

    // protocol error pulses, each within eight cycles of its beat
    if (monitor_on && stat_error) begin
      if (error_pending == 0) begin
        fail("stat_error without a protocol error");
      end else begin
        if (now - error_cycle[error_first] > 8) fail($sformatf("stat_error %0d cycles after its beat", now - error_cycle[error_first]));
        error_first = (error_first + 1) % QUEUE;
        error_pending--;
      end
      pulses_seen <= pulses_seen + 1;
    end
    if (monitor_on && error_pending > 0 && now - error_cycle[error_first] > 8) begin
      fail($sformatf("no stat_error for the protocol error at cycle %0d", error_cycle[error_first]));
      error_first = (error_first + 1) % QUEUE;
      error_pending--;
    end

    // beats
    if (taken) begin
      if (first_accept == 0) first_accept <= now;
      index++;
      if (in_type == expected_type(place)) begin
        if (place == 0) begin
          if (monitor_on && header_hold) fail("header accepted while the engine is disabled");
          if (headers >= 2 && now - header_cycle > block_interval) block_interval = now - header_cycle;
          headers <= headers + 1;
          header_cycle <= now;
          contiguous <= 1'b1;
        end else if (now != last_accept + 1 && contiguous) begin
          contiguous <= 1'b0;
          broken_at <= place;
        end
        place++;
        if (place == BLOCK_BEATS) begin
          place = 0;
          expected = result_mem[blocks_sent % MAX_RESULTS];
          if (blocks_sent >= result_limit) begin
            fail($sformatf("block %0d has no expected result", blocks_sent));
            expected = 'x;
          end
          if (count == QUEUE) begin
            fail($sformatf("more than %0d blocks outstanding", QUEUE));
          end else begin
            due_cycle[(head + count) % QUEUE] <= now + LATENCY;
            due_value[(head + count) % QUEUE] <= expected;
            due_header[(head + count) % QUEUE] <= header_cycle;
            due_broken[(head + count) % QUEUE] <= (!contiguous) ? broken_at : (now == last_accept + 1) ? 0 : BLOCK_BEATS - 1;
            due_block[(head + count) % QUEUE] <= blocks_sent;
            count++;
          end
          blocks_sent <= blocks_sent + 1;
        end
      end else begin
        errors_seen <= errors_seen + 1;
        if (error_pending < QUEUE) begin
          error_cycle[(error_first + error_pending) % QUEUE] <= now;
          error_pending++;
        end
      end
      last_accept <= now;
    end

    // next beat
    if (restart) begin
      in_valid <= 1'b0;
      index = 0;
      place = 0;
      count = 0;
      error_pending = 0;
      gap = 0;
      blocks_sent <= 0;
      results_seen <= 0;
      errors_seen <= 0;
      pulses_seen <= 0;
      headers <= 0;
      first_accept <= 0;
    end else if (!in_valid || taken) begin
      if (stream_on && index < beat_limit && gap > 0) begin
        in_valid <= 1'b0;
        gap--;
      end else if (stream_on && index < beat_limit) begin
        in_valid <= 1'b1;
        in_type <= beat_mem[index][130:128];
        in_data <= beat_mem[index][127:0];
        state = next_random(state);
        if (gap_percent > 0 && int'(state % 100) < gap_percent) gap = 1 + int'((state >> 8) % gap_max);
      end else begin
        in_valid <= 1'b0;
      end
    end else if (!stream_on) begin
      in_valid <= 1'b0;
    end

    beat_index <= index;
    position <= place;
    due_head <= head;
    due_count <= count;
    error_head <= error_first;
    error_count <= error_pending;
    gap_left <= gap;
    gap_state <= state;
  end

  // in_ready and res_valid are registers, so they fall one edge after reset or MBIST is sampled
  logic held_before = 1'b1;

  always @(posedge clk) held_before <= !rst_n || bist_active;

  assert property (@(posedge clk) disable iff (!monitor_on) held_before |-> !in_ready && !res_valid)
    else fail("in_ready or res_valid high while the engine is in reset or MBIST");

  // MBIST operations, one a cycle from a list. Outside a run the bist pins carry random operations,
  // which the engine must ignore, and they are quiet for two cycles before bist_active rises.
  bit         op_play = 1'b0;
  int         op_total = 0;
  int         op_index = 0;
  bit         op_write [MAX_OPS];
  logic [7:0] op_addr [MAX_OPS];
  bit         op_bg [MAX_OPS];
  bit         op_idle [MAX_OPS];
  bit         fault_on = 1'b0;
  logic [9:0] fault_macros = '0;
  int         fault_address = 0;
  bit         fault_stuck = 1'b0;
  logic [9:0] flag_due [16];
  int         flags_seen = 0;
  bit         bist_noise = 1'b1;
  int unsigned noise = 32'h2545_F491;

  initial foreach (flag_due[i]) flag_due[i] = '0;

  function automatic int depth(int macro);
    if (macro < 4) return 256;
    if (macro < 8) return 128;
    return 64;
  endfunction

  always @(posedge clk) begin
    longint     now;
    logic [9:0] flags;
    now = cycle;

    // a read sampled at edge n drives its flags from edge n + 4, so they are sampled here at edge n + 5
    flags = '0;
    if (bist_active && bist_op_valid && !bist_op_write && fault_on) begin
      for (int m = 0; m < MACROS; m++) begin
        if (fault_macros[m] && int'(bist_addr) == fault_address && fault_address < depth(m) && bist_bg != fault_stuck) flags[m] = 1'b1;
      end
    end
    flag_due[(now + FLAG_DELAY) % 16] <= flags;
    flag_due[now % 16] <= '0;
    if (monitor_on && bist_fail !== flag_due[now % 16]) begin
      fail($sformatf("bist_fail %b, expected %b", bist_fail, flag_due[now % 16]));
    end
    if (bist_fail != 0) flags_seen <= flags_seen + 1;

    if (op_play && op_index < op_total) begin
      bist_op_valid <= !op_idle[op_index];
      bist_op_write <= op_write[op_index];
      bist_addr <= op_addr[op_index];
      bist_bg <= op_bg[op_index];
      op_index <= op_index + 1;
    end else if (bist_noise && !bist_active) begin
      noise = next_random(noise);
      bist_op_valid <= noise[0];
      bist_op_write <= noise[1];
      bist_addr <= noise[9:2];
      bist_bg <= noise[10];
    end else begin
      bist_op_valid <= 1'b0;
      bist_op_write <= 1'b0;
      if (!op_play) op_index <= 0;
    end
  end

  function automatic void add_op(bit write, int address, bit background, bit idle);
    op_write[op_total] = write;
    op_addr[op_total] = 8'(address);
    op_bg[op_total] = background;
    op_idle[op_total] = idle;
    op_total++;
  endfunction

  // March C-: (w0) up, (r0, w1) up, (r1, w0) up, (r0, w1) down, (r1, w0) down, (r0)
  function automatic void add_march();
    for (int a = 0; a < 256; a++) add_op(1'b1, a, 1'b0, 1'b0);
    for (int a = 0; a < 256; a++) begin
      add_op(1'b0, a, 1'b0, 1'b0);
      add_op(1'b1, a, 1'b1, 1'b0);
    end
    for (int a = 0; a < 256; a++) begin
      add_op(1'b0, a, 1'b1, 1'b0);
      add_op(1'b1, a, 1'b0, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      add_op(1'b0, a, 1'b0, 1'b0);
      add_op(1'b1, a, 1'b1, 1'b0);
    end
    for (int a = 255; a >= 0; a--) begin
      add_op(1'b0, a, 1'b1, 1'b0);
      add_op(1'b1, a, 1'b0, 1'b0);
    end
    for (int a = 0; a < 256; a++) add_op(1'b0, a, 1'b0, 1'b0);
  endfunction

  // macro instance under the engine, by macro number
  function automatic string macro_path(int macro);
    if (macro < 4) return $sformatf("dut.u_mem.g_full[%0d].", macro);
    if (macro < 8) return $sformatf("dut.u_mem.g_avg[%0d].", macro - 4);
    return $sformatf("dut.u_cur.g_macro[%0d].", macro - 8);
  endfunction

  function automatic void set_fault(string part, logic [9:0] macros, int address, int bit_index, bit stuck);
    ibc_fault_pkg::enable = 1'b1;
    ibc_fault_pkg::path = part;
    ibc_fault_pkg::address = address;
    ibc_fault_pkg::bit_index = bit_index;
    ibc_fault_pkg::stuck_value = stuck;
    fault_on = 1'b1;
    fault_macros = macros;
    fault_address = address;
    fault_stuck = stuck;
  endfunction

  function automatic void clear_fault();
    ibc_fault_pkg::enable = 1'b0;
    fault_on = 1'b0;
  endfunction

  // REC rows at the search banks. Level 0 is full resolution and level 1 averaged. Macro m of
  // macro_path() is bank m mod 4 of level m / 4.
  localparam int BANKS = 4;
  localparam int FULL_DELAY = 2;
  localparam int AVG_DELAY = 3;
  localparam int READ_DELAY = 4;

  // accesses up to 16 cycles after an MBIST run are taken as its own
  localparam int MBIST_TAIL = 16;

  logic [33:0]  rec_header = '0;
  logic [127:0] even_row = '0;
  bit           even_known = 1'b0;
  bit           disturbed [8];
  longint       last_mbist = -1;
  longint       due_edge [2][8];
  longint       due_beat [2][8];
  int           due_row [2][8];
  int           due_bank [2][8];
  int           due_word [2][8];
  logic [127:0] due_data [2][8];
  bit           bank_known [2][BANKS][256];
  logic [127:0] bank_value [2][BANKS][256];
  longint       bank_from [2][BANKS][256];
  int           macro_of [string];
  int           writes_checked [2] = '{0, 0};
  int           reads_checked = 0;

  initial begin
    foreach (disturbed[entry]) disturbed[entry] = 1'b0;
    foreach (due_edge[level, entry]) due_edge[level][entry] = -1;
    foreach (bank_known[level, bank, word]) bank_known[level][bank][word] = 1'b0;
    ibc_fault_pkg::trace_on = 1'b1;
  end

  function automatic logic [63:0] pair_mean(logic [127:0] upper, logic [127:0] lower);
    logic [63:0] mean;
    for (int i = 0; i < 8; i++) begin
      mean[8 * i +: 8] = 8'((10'(upper[16 * i +: 8]) + 10'(upper[16 * i + 8 +: 8])
                            + 10'(lower[16 * i +: 8]) + 10'(lower[16 * i + 8 +: 8]) + 10'd2) >> 2);
    end
    return mean;
  endfunction

  function automatic int find_macro(string name);
    for (int m = 0; m < 2 * BANKS; m++) begin
      if (ibc_fault_pkg::named(name, macro_path(m))) return m;
    end
    return -1;
  endfunction

  // a reset or MBIST sampled between the beat and the due edge may drop the write
  function automatic bit excused(int level, int entry);
    for (longint at = due_beat[level][entry] + 1; at < due_edge[level][entry]; at++) begin
      if (disturbed[at % 8]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string level_name(int level);
    return (level == 0) ? "full" : "averaged";
  endfunction

  // expected writes of each REC beat, kept by the edge at which they are due
  always @(posedge clk) begin
    longint now;
    int     row;
    int     entry;
    int     rec_slot;
    int     rec_by;
    now = cycle;
    rec_slot = int'(rec_header[11:10]);
    rec_by = int'(rec_header[16:15]);
    disturbed[now % 8] <= !rst_n || bist_active;
    if (bist_active) last_mbist <= now;
    if (in_valid && in_ready && in_type == expected_type(position)) begin
      if (position == 0) begin
        rec_header <= in_data[33:0];
        even_known <= 1'b0;
      end else if (position > 16 && rec_header[9] && rec_header[12] == rec_header[2]) begin
        row = position - 17;
        entry = int'((now + FULL_DELAY) % 8);
        due_edge[0][entry] <= now + FULL_DELAY;
        due_beat[0][entry] <= now;
        due_row[0][entry] <= row;
        due_bank[0][entry] <= int'(rec_header[14:13]);
        due_word[0][entry] <= 64 * rec_slot + 16 * rec_by + row;
        due_data[0][entry] <= in_data;
        if (row % 2 == 0) begin
          even_row <= in_data;
          even_known <= 1'b1;
        end else if (even_known) begin
          entry = int'((now + AVG_DELAY) % 8);
          due_edge[1][entry] <= now + AVG_DELAY;
          due_beat[1][entry] <= now;
          due_row[1][entry] <= row;
          due_bank[1][entry] <= int'(rec_header[14:13]);
          due_word[1][entry] <= 32 * rec_slot + 8 * rec_by + row / 2;
          due_data[1][entry] <= 128'(pair_mean(even_row, in_data));
        end
      end
    end
  end

  // accesses of the edge just passed, taken from the SRAM models
  always @(negedge clk) begin
    longint       at;
    bit           quiet;
    bit           seen [2];
    bit           write;
    int           macro;
    int           level;
    int           bank;
    int           word;
    int           entry;
    logic [127:0] data;
    string        name;

    at = cycle - 1;
    entry = int'(at % 8);
    quiet = monitor_on && at - last_mbist > MBIST_TAIL;
    seen = '{1'b0, 1'b0};
    if (ibc_fault_pkg::trace_lost) begin
      fail("more SRAM accesses in one cycle than the trace holds");
      ibc_fault_pkg::trace_lost = 1'b0;
    end

    for (int i = 0; i < ibc_fault_pkg::trace_count; i++) begin
      name = ibc_fault_pkg::trace_name[i];
      if (!macro_of.exists(name)) macro_of[name] = find_macro(name);
      macro = macro_of[name];
      if (macro < 0) begin
        fail($sformatf("access at %s, which is no search bank", name));
        continue;
      end
      level = macro / BANKS;
      bank = macro % BANKS;
      write = ibc_fault_pkg::trace_write[i];
      word = ibc_fault_pkg::trace_word[i];
      data = ibc_fault_pkg::trace_data[i];

      if (write && due_edge[level][entry] == at && due_bank[level][entry] == bank) begin
        seen[level] = 1'b1;
        if (!excused(level, entry) && (word != due_word[level][entry] || data !== due_data[level][entry])) begin
          fail($sformatf("REC row %0d taken at %0d: %s bank %0d word %h written with %h, expected word %h with %h",
                         due_row[level][entry], due_beat[level][entry], level_name(level), bank, word, data,
                         due_word[level][entry], due_data[level][entry]));
        end
        bank_known[level][bank][word] = 1'b0;
      end else if (write) begin
        if (quiet) begin
          fail($sformatf("%s bank %0d word %h written with %h at %0d, when no REC row is due",
                         level_name(level), bank, word, data, at));
        end
        bank_known[level][bank][word] = 1'b0;
      end else if (quiet && bank_known[level][bank][word] && at >= bank_from[level][bank][word]) begin
        reads_checked++;
        if (data !== bank_value[level][bank][word]) begin
          fail($sformatf("%s bank %0d word %h read at %0d returns %h, written %h",
                         level_name(level), bank, word, at, data, bank_value[level][bank][word]));
        end
      end
    end
    ibc_fault_pkg::trace_count = 0;

    // a row that reset and MBIST left alone must be written at its edge, and read back from n + 4
    for (level = 0; level < 2; level++) begin
      if (due_edge[level][entry] == at) begin
        bank = due_bank[level][entry];
        word = due_word[level][entry];
        if (excused(level, entry)) begin
          bank_known[level][bank][word] = 1'b0;
        end else begin
          if (!seen[level]) begin
            fail($sformatf("REC row %0d taken at %0d: no write of %s bank %0d at %0d",
                           due_row[level][entry], due_beat[level][entry], level_name(level), bank, at));
          end
          bank_known[level][bank][word] = 1'b1;
          bank_value[level][bank][word] = due_data[level][entry];
          bank_from[level][bank][word] = due_beat[level][entry] + READ_DELAY;
          writes_checked[level]++;
        end
      end
    end
  end

  // sequencing runs a little after each clock edge, so that its assignments are sampled at the next edge
  task automatic tick();
    @(posedge clk);
    #(100ps);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  task automatic play_ops();
    int waited;
    op_play = 1'b1;
    tick();
    waited = 0;
    while (op_index < op_total && waited < MAX_OPS + 8) begin
      tick();
      waited++;
    end
    wait_cycles(FLAG_DELAY + 4);
    op_play = 1'b0;
    op_total = 0;
    tick();
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    tick();
    while ((stream_on && beat_index < beat_limit || due_count != 0) && waited < limit) begin
      waited++;
      tick();
    end
    if (due_count != 0 || (stream_on && beat_index < beat_limit)) begin
      fail($sformatf("stream stalled at beat %0d of %0d with %0d results due", beat_index, beat_limit, due_count));
    end
  endtask

  task automatic wait_quiet(input int window);
    tick();
    while (due_count != 0 && due_cycle[due_head] <= cycle + window) tick();
  endtask

  task automatic restart_stream();
    stream_on = 1'b0;
    restart = 1'b1;
    tick();
    restart = 1'b0;
    tick();
  endtask

  task automatic use_gaps(input int percent);
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    gap_percent = percent;
    gap_state = 32'(seed) * 32'h9E37_79B9 + 32'd1;
  endtask

  task automatic check_counts();
    if (results_seen != blocks_sent) fail($sformatf("%0d blocks sent, %0d results", blocks_sent, results_seen));
    if (beat_index == beat_limit && blocks_sent != result_limit) fail($sformatf("%0d blocks completed, the case gives %0d", blocks_sent, result_limit));
    if (error_limit >= 0 && errors_seen != error_limit) fail($sformatf("%0d protocol errors sent, the case gives %0d", errors_seen, error_limit));
    if (pulses_seen != errors_seen) fail($sformatf("%0d stat_error pulses for %0d protocol errors", pulses_seen, errors_seen));
  endtask

  task automatic start_up();
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);
    monitor_on = 1'b1;
    wait_cycles(2);
    result_hold_off = 1'b0;
  endtask

  // tests
  task automatic test_traffic(input string name, input bit figures);
    program_stream(name, -1, 1'b0);
    stream_on = 1'b1;
    wait_idle(70000);
    wait_cycles(8);
    check_counts();
    if (figures) begin
      if (block_interval > 0) $display("FIGURE block_cycles %0d", block_interval);
      if (latency_seen > 0) $display("FIGURE latency_cycles %0d", latency_seen);
      if (block_interval == 0) fail("no steady block interval measured");
      if (latency_broken != 0) fail($sformatf("first block offered back to back was held before beat %0d", latency_broken));
      if (latency_seen != LATENCY + BLOCK_BEATS - 1) fail($sformatf("header to result took %0d cycles", latency_seen));
    end
  endtask

  // reset with a probe header waiting across its end, then two blocks of the case
  task automatic reset_engine();
    longint released;
    rst_n = 1'b0;
    result_hold_off = 1'b1;
    restart_stream();
    wait_cycles(3);
    program_stream("engine_workload", 2, 1'b1);
    stream_on = 1'b1;
    wait_cycles(6);
    released = cycle;
    rst_n = 1'b1;
    wait_cycles(2);
    result_hold_off = 1'b0;
    wait_cycles(8);
    if (first_accept == 0 || first_accept > released + 8) begin
      fail($sformatf("header waiting at the end of reset taken at cycle %0d, reset ended at %0d", first_accept, released));
    end
    wait_idle(20000);
    wait_cycles(8);
    check_counts();
  endtask

  // one reset in the coarse phase of a search, one inside the REC beats of a block
  task automatic test_reset();
    use_gaps(15);
    program_stream("engine_workload", -1, 1'b0);
    stream_on = 1'b1;
    while (blocks_sent < 2) tick();
    wait_cycles(500);
    wait_quiet(32);
    reset_engine();

    program_stream("engine_workload", -1, 1'b0);
    restart_stream();
    stream_on = 1'b1;
    while (!(blocks_sent >= 2 && position > 20)) tick();
    wait_quiet(32);
    reset_engine();
  endtask

  task automatic test_bist(input bit with_fault);
    realtime march_start;

    // MBIST in the middle of traffic drops the blocks held
    use_gaps(10);
    program_stream("engine_workload", -1, 1'b0);
    stream_on = 1'b1;
    while (blocks_sent < 2) tick();
    wait_cycles(300);

    bist_noise = 1'b0;
    wait_cycles(2);

    // raised among SRC beats, so that in_ready must fall on the edge that samples it
    while (!(in_ready && position > 1 && position < 12 && (due_count == 0 || due_cycle[due_head] > cycle + 32))) tick();
    bist_active = 1'b1;
    result_hold_off = 1'b1;
    restart_stream();
    wait_cycles(4);
    program_stream("engine_workload", 2, 1'b1);
    stream_on = 1'b1;

    if (with_fault) set_fault(macro_path(6), 10'h040, 8'h45, 9, 1'b1);
    march_start = $realtime;
    add_march();
    play_ops();
    $display("MBIST window %.1f ns to %.1f ns", march_start / 1ns, $realtime / 1ns);

    if (with_fault) begin

      // every macro on its own, with a write beyond its depth that must not alias
      for (int m = 0; m < MACROS; m++) begin
        int  address;
        int  bit_index;
        bit  stuck;
        address = (37 * m + 11) % depth(m);
        bit_index = (13 * m) % ((m < 4) ? 128 : 64);
        stuck = m[0];
        set_fault(macro_path(m), 10'(1 << m), address, bit_index, stuck);
        add_op(1'b1, address, !stuck, 1'b0);
        add_op(1'b0, address, !stuck, 1'b0);
        add_op(1'b1, address, stuck, 1'b0);
        add_op(1'b0, address, stuck, 1'b0);
        add_op(1'b0, address, stuck, 1'b1);
        if (depth(m) < 256) begin
          add_op(1'b1, address + depth(m), !stuck, 1'b0);
          add_op(1'b0, address + depth(m), !stuck, 1'b0);
          add_op(1'b0, address, stuck, 1'b0);
        end
        play_ops();
      end

      // all ten macros at once
      set_fault(".u_ram", 10'h3FF, 8'h2B, 60, 1'b0);
      add_op(1'b1, 8'h2B, 1'b1, 1'b0);
      add_op(1'b0, 8'h2B, 1'b1, 1'b0);
      add_op(1'b1, 8'h2B, 1'b0, 1'b0);
      add_op(1'b0, 8'h2B, 1'b0, 1'b0);
      play_ops();
      clear_fault();
      if (flags_seen == 0) fail("no fail flag seen");
    end

    // the probe header offered during the run shows that the valid map is clear
    bist_active = 1'b0;
    wait_cycles(2);
    bist_noise = 1'b1;
    result_hold_off = 1'b0;
    wait_idle(20000);
    wait_cycles(8);
    check_counts();
  endtask

  task automatic test_enable();
    int held_blocks;
    use_gaps(10);
    program_stream("engine_workload", -1, 1'b0);
    stream_on = 1'b1;
    while (!(blocks_sent >= 2 && position > 2 && position < 12)) tick();
    cfg_enable = 1'b0;
    wait_cycles(4);
    header_hold = 1'b1;
    while (due_count != 0) tick();
    held_blocks = blocks_sent;
    wait_cycles(2500);
    if (blocks_sent != held_blocks) fail("stream went on while disabled");
    if (!in_valid || in_type != 3'd1) fail("no header waiting while disabled");
    header_hold = 1'b0;
    cfg_enable = 1'b1;
    while (!(blocks_sent >= 6 && position > 20)) tick();
    cfg_enable = 1'b0;
    wait_cycles(4);
    header_hold = 1'b1;
    while (due_count != 0) tick();
    wait_cycles(300);
    header_hold = 1'b0;
    cfg_enable = 1'b1;
    wait_idle(70000);
    wait_cycles(8);
    check_counts();
  endtask

  // watchdog
  longint watchdog = 120000;

  always @(posedge clk) begin
    if (cycle > watchdog && !finished) begin
      fail("watchdog");
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  end

  initial begin
    string test_name;
    void'($value$plusargs("case_dir=%s", case_dir));
    if (!$value$plusargs("test=%s", test_name)) test_name = "engine_workload";
    start_up();
    case (test_name)
      "engine_workload": test_traffic("engine_workload", 1'b1);
      "r1_header", "r2_boundary", "r3_lag", "frame_tag": test_traffic(test_name, 1'b0);
      "ranking": begin
        test_traffic("ties", 1'b0);
        restart_stream();
        test_traffic("coarse_rank", 1'b0);
      end
      "errors", "random": begin
        use_gaps(30);
        test_traffic(test_name, 1'b0);
      end
      "reset": test_reset();
      "bist": test_bist(1'b0);
      "bist_fault": test_bist(1'b1);
      "enable": test_enable();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(4);
    monitor_on = 1'b0;
    wait_cycles(2);
    $display("REC rows written: %0d full, %0d averaged, %0d reads back", writes_checked[0], writes_checked[1], reads_checked);
    if (writes_checked[0] == 0 || writes_checked[1] == 0 || reads_checked == 0) fail("no REC row was written and read back");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    finished = 1'b1;
    $finish;
  end

endmodule
