module ibc_top_tb;

  import ibc_pkg::COARSE_W;

  localparam int STREAMS = 8;
  localparam int MAX_BEATS = 2048;
  localparam int MAX_RESULTS = 64;
  localparam int QUEUE = 8;
  localparam int LATENCY = 2080;
  localparam int BLOCK_BEATS = 33;
  localparam logic [63:0] EMPTY_RESULT = 64'hFFFF_0000_FFFF_0000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] ENABLE = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] MBIST_CTRL = 12'h010;
  localparam logic [11:0] MBIST_STATUS = 12'h014;
  localparam logic [11:0] MBIST_FIRST_FAIL = 12'h018;
  localparam logic [11:0] MBIST_FAIL_COUNT = 12'h01C;
  localparam logic [11:0] MBIST_FAIL_MAP0 = 12'h020;
  localparam logic [11:0] MBIST_FAIL_MAP1 = 12'h024;
  localparam logic [11:0] MBIST_FAIL_MAP2 = 12'h028;
  localparam logic [11:0] ERROR = 12'h030;
  localparam logic [11:0] BLOCK_COUNT0 = 12'h040;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  real  period_ns = 0.941;
  int   axi_phase = 0;

  initial begin
    int high_ps;
    int low_ps;
    bit axi_next;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_phase=%d", axi_phase));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    axi_next = (axi_phase == 0);
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      s_axi_aclk = axi_next;
      axi_next = !axi_next;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         w_valid [STREAMS];
  logic         w_ready [STREAMS];
  logic [127:0] w_data [STREAMS];
  logic [2:0]   w_type [STREAMS];
  logic         e_valid [STREAMS];
  logic [63:0]  e_result [STREAMS];
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  initial begin
    for (int k = 0; k < STREAMS; k++) begin
      w_valid[k] = 1'b0;
      w_data[k] = '0;
      w_type[k] = '0;
    end
  end

  ibc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .w0_valid      (w_valid[0]),
    .w0_ready      (w_ready[0]),
    .w0_data       (w_data[0]),
    .w0_type       (w_type[0]),
    .w1_valid      (w_valid[1]),
    .w1_ready      (w_ready[1]),
    .w1_data       (w_data[1]),
    .w1_type       (w_type[1]),
    .w2_valid      (w_valid[2]),
    .w2_ready      (w_ready[2]),
    .w2_data       (w_data[2]),
    .w2_type       (w_type[2]),
    .w3_valid      (w_valid[3]),
    .w3_ready      (w_ready[3]),
    .w3_data       (w_data[3]),
    .w3_type       (w_type[3]),
    .w4_valid      (w_valid[4]),
    .w4_ready      (w_ready[4]),
    .w4_data       (w_data[4]),
    .w4_type       (w_type[4]),
    .w5_valid      (w_valid[5]),
    .w5_ready      (w_ready[5]),
    .w5_data       (w_data[5]),
    .w5_type       (w_type[5]),
    .w6_valid      (w_valid[6]),
    .w6_ready      (w_ready[6]),
    .w6_data       (w_data[6]),
    .w6_type       (w_type[6]),
    .w7_valid      (w_valid[7]),
    .w7_ready      (w_ready[7]),
    .w7_data       (w_data[7]),
    .w7_type       (w_type[7]),
    .e0_valid      (e_valid[0]),
    .e0_result     (e_result[0]),
    .e1_valid      (e_valid[1]),
    .e1_result     (e_result[1]),
    .e2_valid      (e_valid[2]),
    .e2_result     (e_result[2]),
    .e3_valid      (e_valid[3]),
    .e3_result     (e_result[3]),
    .e4_valid      (e_valid[4]),
    .e4_result     (e_result[4]),
    .e5_valid      (e_valid[5]),
    .e5_result     (e_result[5]),
    .e6_valid      (e_valid[6]),
    .e6_result     (e_result[6]),
    .e7_valid      (e_valid[7]),
    .e7_result     (e_result[7]),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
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
  logic [131:0] beat_mem [STREAMS][MAX_BEATS];
  logic [63:0]  result_mem [STREAMS][MAX_RESULTS];
  int           beat_limit [STREAMS];
  int           result_limit [STREAMS];
  int           error_limit [STREAMS];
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

  // reads one stream of a case and checks it against its own counts
  task automatic read_case(input string name, input int stream, output int beats, output int blocks, output int errors);
    string folder;
    string count_file;
    string beat_file;
    string result_file;
    int    position;
    int    found_blocks;
    int    found_errors;
    folder = {case_dir, "/", name};
    count_file = {folder, "/counts.hex"};
    beat_file = $sformatf("%s/stream%0d.beats", folder, stream);
    result_file = $sformatf("%s/stream%0d.results", folder, stream);
    beats = 0;
    blocks = 0;
    errors = 0;
    if (!file_exists(count_file)) begin
      fail($sformatf("case file %s is missing", count_file));
      return;
    end
    foreach (load_counts[i]) load_counts[i] = '1;
    $readmemh(count_file, load_counts);
    beats = int'(load_counts[stream]);
    blocks = int'(load_counts[8 + stream]);
    errors = int'(load_counts[16 + stream]);
    if (load_counts[23] === '1 || beats >= MAX_BEATS || blocks >= MAX_RESULTS) begin
      fail($sformatf("%s does not hold 24 usable counts", count_file));
      beats = 0;
      blocks = 0;
      errors = 0;
      return;
    end
    if (beats == 0) return;
    if (!file_exists(beat_file) || !file_exists(result_file)) begin
      fail($sformatf("case %s has no files for stream %0d", name, stream));
      beats = 0;
      blocks = 0;
      return;
    end
    foreach (load_beats[i]) load_beats[i] = '1;
    foreach (load_results[i]) load_results[i] = '1;
    $readmemh(beat_file, load_beats);
    $readmemh(result_file, load_results);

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
      fail($sformatf("case %s stream %0d: counts give %0d blocks and %0d errors, beats give %0d and %0d",
                     name, stream, blocks, errors, found_blocks, found_errors));
    end
  endtask

  // block with an empty valid map: no position is valid, so both SADs read 0xFFFF
  function automatic logic [131:0] probe_beat(int i);
    if (i == 0) return {4'd1, 128'd0};
    if (i <= 16) return {4'd2, {16{8'(8 * i + 3)}}};
    return {4'd3, {16{8'(5 * i)}}};
  endfunction

  // port program: optional probe block, then the first blocks of a case stream (all when blocks < 0)
  task automatic program_port(input int port, input string name, input int stream, input int blocks, input bit probe);
    int beats;
    int total_blocks;
    int errors;
    int offset;
    int results;
    read_case(name, stream, beats, total_blocks, errors);
    offset = 0;
    results = 0;
    if (probe) begin
      for (int i = 0; i < BLOCK_BEATS; i++) beat_mem[port][i] = probe_beat(i);
      result_mem[port][0] = EMPTY_RESULT;
      offset = BLOCK_BEATS;
      results = 1;
    end
    if (blocks >= 0 && blocks < total_blocks) begin
      beats = (blocks == 0) ? 0 : load_block_end[blocks - 1];
      total_blocks = blocks;
      errors = -1;
    end
    for (int i = 0; i < beats; i++) beat_mem[port][offset + i] = load_beats[i];
    for (int i = 0; i < total_blocks; i++) result_mem[port][results + i] = load_results[i];
    beat_limit[port] = offset + beats;
    result_limit[port] = results + total_blocks;
    error_limit[port] = errors;
  endtask

  task automatic clear_port(input int port);
    beat_limit[port] = 0;
    result_limit[port] = 0;
    error_limit[port] = 0;
  endtask

  // stream drivers and port monitors
  bit          stream_on [STREAMS];
  bit          restart [STREAMS];
  bit          count_clear [STREAMS];
  longint      west_open_after [STREAMS];
  bit          stop_armed [STREAMS];
  int          stopped_beats [STREAMS];
  longint      resume_accept [STREAMS];
  bit          result_hold_off = 1'b1;
  bit          monitor_on = 1'b0;
  int          gap_percent = 0;
  int          gap_max = 0;
  int unsigned gap_state [STREAMS];
  int          beat_index [STREAMS];
  int          position [STREAMS];
  int          gap_left [STREAMS];
  int          blocks_sent [STREAMS];
  int          results_seen [STREAMS];
  int          block_results [STREAMS];
  int          errors_seen [STREAMS];
  longint      last_result_cycle [STREAMS];
  longint      header_cycle [STREAMS];
  longint      last_accept [STREAMS];
  longint      first_accept [STREAMS];
  bit          contiguous [STREAMS];
  int          broken_at [STREAMS];
  int          headers [STREAMS];
  longint      due_cycle [STREAMS][QUEUE];
  logic [63:0] due_value [STREAMS][QUEUE];
  longint      due_header [STREAMS][QUEUE];
  int          due_broken [STREAMS][QUEUE];
  int          due_block [STREAMS][QUEUE];
  int          due_head [STREAMS];
  int          due_count [STREAMS];
  logic [63:0] held_result [STREAMS];
  bit          inject_on [STREAMS];
  bit          injected [STREAMS];
  longint      inject_cycle [STREAMS];
  logic [2:0]  inject_type [STREAMS];
  longint      inject_accept [STREAMS];
  longint      block_interval = 0;
  longint      latency_seen = 0;
  int          latency_broken = 0;

  initial begin
    for (int k = 0; k < STREAMS; k++) begin
      beat_limit[k] = 0;
      result_limit[k] = 0;
      error_limit[k] = 0;
      stream_on[k] = 1'b0;
      restart[k] = 1'b0;
      count_clear[k] = 1'b0;
      west_open_after[k] = 0;
      stop_armed[k] = 1'b0;
      stopped_beats[k] = 0;
      resume_accept[k] = 0;
      gap_state[k] = 32'h1234_5677 + 32'(k);
      beat_index[k] = 0;
      position[k] = 0;
      gap_left[k] = 0;
      blocks_sent[k] = 0;
      results_seen[k] = 0;
      block_results[k] = 0;
      errors_seen[k] = 0;
      last_result_cycle[k] = 0;
      header_cycle[k] = 0;
      last_accept[k] = 0;
      first_accept[k] = 0;
      contiguous[k] = 1'b0;
      broken_at[k] = 0;
      headers[k] = 0;
      due_head[k] = 0;
      due_count[k] = 0;
      held_result[k] = '0;
      inject_on[k] = 1'b0;
      injected[k] = 1'b0;
      inject_cycle[k] = 0;
      inject_type[k] = '0;
      inject_accept[k] = 0;
    end
  end

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  always @(posedge clk) begin
    longint now;
    now = cycle;
    cycle <= cycle + 1;

    for (int k = 0; k < STREAMS; k++) begin
      int          index;
      int          place;
      int          head;
      int          count;
      int          gap;
      int unsigned state;
      bit          taken;
      logic [2:0]  beat_type;
      logic [63:0] expected;

      index = beat_index[k];
      place = position[k];
      head = due_head[k];
      count = due_count[k];
      gap = gap_left[k];
      state = gap_state[k];
      taken = w_valid[k] && w_ready[k];
      beat_type = w_type[k];

      // east port
      if (monitor_on) begin
        if (e_valid[k]) begin
          if (count == 0) begin
            fail($sformatf("stream %0d: result %h without a block", k, e_result[k]));
          end else begin
            if (due_cycle[k][head] != now) begin
              fail($sformatf("stream %0d block %0d: result at cycle %0d, due at %0d", k, due_block[k][head], now, due_cycle[k][head]));
            end
            if (e_result[k] !== due_value[k][head]) begin
              fail($sformatf("stream %0d block %0d: expected %h got %h", k, due_block[k][head], due_value[k][head], e_result[k]));
            end
            if (due_block[k][head] == 0 && latency_seen == 0) begin
              latency_seen = now - due_header[k][head];
              latency_broken = due_broken[k][head];
            end
            head = (head + 1) % QUEUE;
            count--;
          end
          results_seen[k] <= results_seen[k] + 1;
          block_results[k] <= block_results[k] + 1;
          last_result_cycle[k] <= now;
        end else if (count > 0 && due_cycle[k][head] <= now) begin
          fail($sformatf("stream %0d block %0d: no result at cycle %0d", k, due_block[k][head], due_cycle[k][head]));
          head = (head + 1) % QUEUE;
          count--;
        end
        if (!e_valid[k] && !result_hold_off && e_result[k] !== held_result[k]) begin
          fail($sformatf("stream %0d: ek_result changed to %h without ek_valid", k, e_result[k]));
        end
      end
      held_result[k] <= e_result[k];

      // west port
      if (taken && stop_armed[k]) begin
        if (stopped_beats[k] > 0 || (place == 0 && beat_type == 3'd1)) begin
          if (monitor_on && stopped_beats[k] >= 2) begin
            fail($sformatf("stream %0d: beat %0d after the header held by a disabled engine accepted, the west slice holds two", k, stopped_beats[k] + 1));
          end
          stopped_beats[k] <= stopped_beats[k] + 1;
        end
      end
      if (taken && !stop_armed[k] && stopped_beats[k] > 0 && resume_accept[k] == 0) resume_accept[k] <= now;
      if (taken) begin
        if (monitor_on && now <= west_open_after[k]) begin
          fail($sformatf("stream %0d: beat accepted at cycle %0d, before its engine leaves reset after cycle %0d", k, now, west_open_after[k]));
        end
        if (first_accept[k] == 0) first_accept[k] <= now;
        if (injected[k]) begin
          inject_on[k] <= 1'b0;
          injected[k] <= 1'b0;
          inject_accept[k] <= now;
        end else begin
          index++;
        end
        if (beat_type == expected_type(place)) begin
          if (place == 0) begin
            if (headers[k] >= 2 && now - header_cycle[k] > block_interval) block_interval = now - header_cycle[k];
            headers[k] <= headers[k] + 1;
            header_cycle[k] <= now;
            contiguous[k] <= 1'b1;
          end else if (now != last_accept[k] + 1 && contiguous[k]) begin
            contiguous[k] <= 1'b0;
            broken_at[k] <= place;
          end
          place++;
          if (place == BLOCK_BEATS) begin
            place = 0;
            expected = result_mem[k][blocks_sent[k] % MAX_RESULTS];
            if (blocks_sent[k] >= result_limit[k]) begin
              fail($sformatf("stream %0d: block %0d has no expected result", k, blocks_sent[k]));
              expected = 'x;
            end
            if (count == QUEUE) begin
              fail($sformatf("stream %0d: more than %0d blocks outstanding", k, QUEUE));
            end else begin
              due_cycle[k][(head + count) % QUEUE] <= now + LATENCY;
              due_value[k][(head + count) % QUEUE] <= expected;
              due_header[k][(head + count) % QUEUE] <= header_cycle[k];
              due_broken[k][(head + count) % QUEUE] <= (!contiguous[k]) ? broken_at[k] : (now == last_accept[k] + 1) ? 0 : BLOCK_BEATS - 1;
              due_block[k][(head + count) % QUEUE] <= blocks_sent[k];
              count++;
            end
            blocks_sent[k] <= blocks_sent[k] + 1;
          end
        end else begin
          errors_seen[k] <= errors_seen[k] + 1;
        end
        last_accept[k] <= now;
      end

      // next beat
      if (restart[k]) begin
        w_valid[k] <= 1'b0;
        index = 0;
        place = 0;
        count = 0;
        gap = 0;
        blocks_sent[k] <= 0;
        headers[k] <= 0;
        errors_seen[k] <= 0;
        first_accept[k] <= 0;
        block_results[k] <= 0;
        if (count_clear[k]) results_seen[k] <= 0;
      end else if (!w_valid[k] || taken) begin
        if (inject_on[k] && !injected[k] && now >= inject_cycle[k]) begin
          injected[k] <= 1'b1;
          w_valid[k] <= 1'b1;
          w_type[k] <= inject_type[k];
          w_data[k] <= {4{32'hDEAD_0000 + 32'(k)}};
        end else if (stream_on[k] && index < beat_limit[k] && gap > 0) begin
          w_valid[k] <= 1'b0;
          gap--;
        end else if (stream_on[k] && index < beat_limit[k]) begin
          w_valid[k] <= 1'b1;
          w_type[k] <= beat_mem[k][index][130:128];
          w_data[k] <= beat_mem[k][index][127:0];
          state = next_random(state);
          if (gap_percent > 0 && int'(state % 100) < gap_percent) gap = 1 + int'((state >> 8) % gap_max);
        end else begin
          w_valid[k] <= 1'b0;
        end
      end else if (!stream_on[k] && !injected[k]) begin
        w_valid[k] <= 1'b0;
      end

      beat_index[k] <= index;
      position[k] <= place;
      due_head[k] <= head;
      due_count[k] <= count;
      gap_left[k] <= gap;
      gap_state[k] <= state;
    end
  end

  // MBIST pins. The start reaches the west ports through the MBIST bus pipeline, so their check
  // begins eight cycles after the start or after mbist_done falls.
  bit     mbist_expected = 1'b0;
  longint mbist_started = 0;
  longint done_fall = 0;
  longint done_low = 0;
  longint done_high = 0;
  logic   done_before = 1'b0;
  logic   fail_before = 1'b0;
  logic   done_history [64];
  logic   fail_history [64];
  bit     ran_history [64];
  bit     ran_once = 1'b0;

  always @(posedge clk) begin
    longint now;
    longint fall;
    longint from;
    now = cycle;
    // a run counts from the end of the core reset, since the pins hold no meaning before it acts
    if (rst_n !== 1'b1) ran_once = 1'b0;
    else if (mbist_done === 1'b1) ran_once = 1'b1;
    done_history[now % 64] = mbist_done;
    fail_history[now % 64] = mbist_fail;
    ran_history[now % 64] = ran_once;
    fall = (mbist_done === 1'b0 && done_before === 1'b1) ? now : done_fall;
    from = mbist_started + 8;
    if (fall >= mbist_started) from = fall + 8;
    if (monitor_on && !mbist_expected && (mbist_done !== done_before || mbist_fail !== fail_before)) begin
      fail($sformatf("mbist_done/mbist_fail changed to %b/%b outside a run", mbist_done, mbist_fail));
    end
    done_fall <= fall;
    if (mbist_expected && mbist_done === 1'b0 && now >= mbist_started && done_low < mbist_started) done_low <= now;
    if (mbist_expected && mbist_done === 1'b1 && done_low >= mbist_started && done_high <= done_low) done_high <= now;
    if (monitor_on && mbist_expected && now >= from && mbist_done === 1'b0) begin
      for (int k = 0; k < STREAMS; k++) begin
        if (w_ready[k] !== 1'b0) fail($sformatf("w%0d_ready high during an MBIST run", k));
        if (e_valid[k] !== 1'b0) fail($sformatf("e%0d_valid high during an MBIST run", k));
      end
    end
    done_before <= mbist_done;
    fail_before <= mbist_fail;
  end

  // AXI master: requests are numbered, and each channel serves them in order.
  // A slave must accept within two edges of a valid while no response waits, so a registered ready is allowed,
  // and from four edges after its reset ends, which leaves two for the synchronizer.
  int          write_asked = 0;
  int          write_sent = 0;
  int          write_answered = 0;
  logic [11:0] write_address [16];
  logic [31:0] write_value [16];
  logic [3:0]  write_strobe [16];
  longint      write_accepted [16];
  logic [1:0]  write_answer [16];
  longint      write_responded [16];
  bit          response_due = 1'b0;
  int          write_waited = 0;
  int          read_asked = 0;
  int          read_sent = 0;
  int          read_answered = 0;
  logic [11:0] read_address [16];
  longint      read_accepted [16];
  logic [31:0] read_value [16];
  logic [1:0]  read_answer [16];
  int          read_after [16];
  longint      read_issued [16];
  bit          data_due = 1'b0;
  int          read_waited = 0;
  bit          bready_hold = 1'b0;
  bit          core_held = 1'b0;
  bit          axi_in_reset = 1'b0;
  bit          axi_monitor_on = 1'b0;
  int          axi_awake = 0;

  assign s_axi_bready = !bready_hold;
  assign s_axi_rready = 1'b1;

  // a read chained to a write leaves at the edge of that write's response at the earliest
  function automatic bit response_seen(int ticket);
    return ticket < 0 || ticket < write_answered || (ticket == write_answered && s_axi_bvalid && s_axi_bready);
  endfunction

  function automatic bit core_domain(logic [11:0] address);
    return address >= MBIST_CTRL && address < 12'h060;
  endfunction

  // MBIST_STATUS accepted at edge n reads the pins as sampled at edge n - 2
  bit status_watch = 1'b0;
  int status_reads = 0;

  function automatic void check_status_read(longint accepted, logic [31:0] data);
    int slot;
    slot = int'((accepted - 2) % 64);
    status_reads++;
    if (data[31:3] !== '0 || data[1] !== done_history[slot] || data[2] !== fail_history[slot]
        || (ran_history[slot] && data[0] !== !done_history[slot])) begin
      fail($sformatf("MBIST_STATUS accepted at cycle %0d reads %h, the pins gave done %b fail %b two cycles before",
                     accepted, data, done_history[slot], fail_history[slot]));
    end
  endfunction

  always @(posedge s_axi_aclk) begin
    longint now;
    now = cycle;
    if (!s_axi_aresetn) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      for (int t = write_answered; t < write_asked; t++) write_answer[t % 16] <= 2'bxx;
      for (int t = read_answered; t < read_asked; t++) read_answer[t % 16] <= 2'bxx;
      write_sent <= write_asked;
      write_answered <= write_asked;
      read_sent <= read_asked;
      read_answered <= read_asked;
      response_due <= 1'b0;
      data_due <= 1'b0;
      axi_awake <= 0;
    end else begin
      if (axi_awake < 4) axi_awake <= axi_awake + 1;

      // write address and data
      response_due <= 1'b0;
      if (s_axi_awvalid) begin
        if (s_axi_awready && s_axi_wready) begin
          s_axi_awvalid <= 1'b0;
          s_axi_wvalid <= 1'b0;
          write_accepted[write_sent % 16] <= now;
          write_sent <= write_sent + 1;
          response_due <= 1'b1;
        end else if (!s_axi_bvalid && !(core_held && core_domain(s_axi_awaddr))) begin
          if (axi_monitor_on && axi_awake >= 4 && write_waited >= 1) fail($sformatf("write to %h not accepted although no response waits", s_axi_awaddr));
          write_waited <= write_waited + 1;
        end
      end else if (write_sent < write_asked) begin
        write_waited <= 0;
        s_axi_awaddr <= write_address[write_sent % 16];
        s_axi_wdata <= write_value[write_sent % 16];
        s_axi_wstrb <= write_strobe[write_sent % 16];
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
      end

      // write response
      if (axi_monitor_on && response_due && !s_axi_bvalid) fail("BVALID not in the cycle after a write was accepted");
      if (s_axi_bvalid && s_axi_bready) begin
        if (write_answered >= write_sent) fail("write response without a write");
        write_answer[write_answered % 16] <= s_axi_bresp;
        write_responded[write_answered % 16] <= now;
        write_answered <= write_answered + 1;
      end

      // read address
      data_due <= 1'b0;
      if (s_axi_arvalid) begin
        if (s_axi_arready) begin
          s_axi_arvalid <= 1'b0;
          read_accepted[read_sent % 16] <= now;
          read_sent <= read_sent + 1;
          data_due <= 1'b1;
        end else if (!s_axi_rvalid && !(core_held && core_domain(s_axi_araddr))) begin
          if (axi_monitor_on && axi_awake >= 4 && read_waited >= 1) fail($sformatf("read of %h not accepted although no data waits", s_axi_araddr));
          read_waited <= read_waited + 1;
        end
      end else if (read_sent < read_asked && response_seen(read_after[read_sent % 16])) begin
        read_waited <= 0;
        s_axi_araddr <= read_address[read_sent % 16];
        s_axi_arvalid <= 1'b1;
        read_issued[read_sent % 16] <= now;
      end

      // read data
      if (axi_monitor_on && data_due && !s_axi_rvalid) fail("RVALID not in the cycle after a read was accepted");
      if (s_axi_rvalid && s_axi_rready) begin
        if (read_answered >= read_sent) fail("read data without a read");
        if (status_watch && read_address[read_answered % 16] == MBIST_STATUS) check_status_read(read_accepted[read_answered % 16], s_axi_rdata);
        read_answer[read_answered % 16] <= s_axi_rresp;
        read_value[read_answered % 16] <= s_axi_rdata;
        read_answered <= read_answered + 1;
      end
    end
  end

  // AXI slave rules
  logic bvalid_before = 1'b0;
  logic bready_before = 1'b0;

  always @(posedge s_axi_aclk) begin
    if (axi_monitor_on) begin
      if (s_axi_awready !== s_axi_wready) fail("AWREADY and WREADY differ");
      if (s_axi_awready && s_axi_awvalid && s_axi_bvalid) fail("write accepted while a write response waits");
      if (s_axi_arready && s_axi_arvalid && s_axi_rvalid) fail("read accepted while read data waits");
      if (bvalid_before && !bready_before && !s_axi_bvalid && axi_awake >= 4) fail("BVALID dropped before BREADY");
      if (axi_in_reset && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        fail("AXI slave handshake signal high during the AXI reset");
      end
    end
    bvalid_before <= s_axi_bvalid;
    bready_before <= s_axi_bready;
  end

  // sequencing runs a little after each clock edge, so that its assignments are sampled at the next edge
  task automatic tick();
    @(posedge clk);
    #(100ps);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  function automatic int ask_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    int ticket;
    ticket = write_asked;
    write_address[ticket % 16] = address;
    write_value[ticket % 16] = data;
    write_strobe[ticket % 16] = strobe;
    write_asked = ticket + 1;
    return ticket;
  endfunction

  function automatic int ask_read(logic [11:0] address);
    int ticket;
    ticket = read_asked;
    read_address[ticket % 16] = address;
    read_after[ticket % 16] = -1;
    read_asked = ticket + 1;
    return ticket;
  endfunction

  function automatic int ask_read_after(logic [11:0] address, int write_ticket);
    int ticket;
    ticket = ask_read(address);
    read_after[ticket % 16] = write_ticket;
    return ticket;
  endfunction

  task automatic wait_write(input int ticket, output logic [1:0] response, output longint accepted);
    int waited;
    waited = 0;
    while (write_answered <= ticket && waited < 400) begin
      tick();
      waited++;
    end
    if (write_answered <= ticket) fail($sformatf("write to %h never answered", write_address[ticket % 16]));
    response = write_answer[ticket % 16];
    accepted = write_accepted[ticket % 16];
  endtask

  task automatic wait_read(input int ticket, output logic [31:0] data, output logic [1:0] response, output longint accepted);
    int waited;
    waited = 0;
    while (read_answered <= ticket && waited < 400) begin
      tick();
      waited++;
    end
    if (read_answered <= ticket) fail($sformatf("read of %h never answered", read_address[ticket % 16]));
    data = read_value[ticket % 16];
    response = read_answer[ticket % 16];
    accepted = read_accepted[ticket % 16];
  endtask

  longint write_accept = 0;
  longint read_accept = 0;

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    wait_write(ask_write(address, data, 4'hF), response, write_accept);
    if (response !== OKAY) fail($sformatf("write to %h answered %b", address, response));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    wait_read(ask_read(address), data, response, read_accept);
    if (response !== OKAY) fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // traffic control
  function automatic bit streams_idle();
    for (int k = 0; k < STREAMS; k++) begin
      if (stream_on[k] && beat_index[k] < beat_limit[k]) return 1'b0;
      if (due_count[k] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    tick();
    while (!streams_idle() && waited < limit) begin
      waited++;
      tick();
    end
    if (!streams_idle()) begin
      for (int k = 0; k < STREAMS; k++) begin
        if ((stream_on[k] && beat_index[k] < beat_limit[k]) || due_count[k] != 0) begin
          fail($sformatf("stream %0d stalled at beat %0d of %0d with %0d results due", k, beat_index[k], beat_limit[k], due_count[k]));
        end
      end
    end
  endtask

  // no result due within the window, so that a reset or a run meets no result at its edge
  function automatic bit quiet(int window);
    for (int k = 0; k < STREAMS; k++) begin
      if (due_count[k] != 0 && due_cycle[k][due_head[k]] <= cycle + window) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int window);
    tick();
    while (!quiet(window)) tick();
  endtask

  task automatic wait_results(input int port, input int count, input int limit);
    int waited;
    waited = 0;
    tick();
    while (results_seen[port] < count && waited < limit) begin
      waited++;
      tick();
    end
    if (results_seen[port] < count) fail($sformatf("stream %0d: %0d results, waited for %0d", port, results_seen[port], count));
  endtask

  task automatic start_streams();
    for (int k = 0; k < STREAMS; k++) stream_on[k] = 1'b1;
    tick();
  endtask

  task automatic restart_streams(input bit clear_counts);
    for (int k = 0; k < STREAMS; k++) begin
      stream_on[k] = 1'b0;
      restart[k] = 1'b1;
      count_clear[k] = clear_counts;
    end
    tick();
    for (int k = 0; k < STREAMS; k++) restart[k] = 1'b0;
    tick();
  endtask

  task automatic program_all(input string name, input int blocks, input bit probe);
    for (int k = 0; k < STREAMS; k++) program_port(k, name, k, blocks, probe);
  endtask

  task automatic use_gaps(input int percent);
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    gap_percent = percent;
    gap_max = 6;
    for (int k = 0; k < STREAMS; k++) gap_state[k] = 32'(seed) * 32'h9E37_79B9 + 32'(k) * 32'h0101_0101 + 32'd1;
  endtask

  // counts and errors over AXI
  task automatic check_count_now(input int port);
    int          lowest;
    longint      asked;
    logic [31:0] data;
    lowest = results_seen[port];
    asked = cycle;
    read_register(BLOCK_COUNT0 + 12'(4 * port), data);
    if (asked - last_result_cycle[port] < 8 && lowest > 0) lowest--;
    wait_cycles(4);
    if (int'(data) < lowest || int'(data) > results_seen[port]) begin
      fail($sformatf("BLOCK_COUNT%0d reads %0d, between %0d and %0d results delivered", port, data, lowest, results_seen[port]));
    end
  endtask

  task automatic check_counts(input bit exact_errors);
    logic [7:0] error_bits;
    for (int k = 0; k < STREAMS; k++) begin
      if (block_results[k] != blocks_sent[k]) fail($sformatf("stream %0d: %0d blocks sent, %0d results", k, blocks_sent[k], block_results[k]));
      if (beat_index[k] == beat_limit[k] && blocks_sent[k] != result_limit[k]) begin
        fail($sformatf("stream %0d: %0d blocks completed, the case gives %0d", k, blocks_sent[k], result_limit[k]));
      end
      if (exact_errors && error_limit[k] >= 0 && errors_seen[k] != error_limit[k]) begin
        fail($sformatf("stream %0d: %0d protocol errors sent, the case gives %0d", k, errors_seen[k], error_limit[k]));
      end
      expect_register(BLOCK_COUNT0 + 12'(4 * k), 32'(results_seen[k]));
      error_bits[k] = errors_seen[k] > 0;
    end
    if (exact_errors) expect_register(ERROR, {24'd0, error_bits});
  endtask

  bit poll_on = 1'b0;

  task automatic poll_counts();
    int port;
    port = 0;
    while (poll_on) begin
      wait_cycles(97 + 13 * port);
      check_count_now(port);
      port = (port + 1) % STREAMS;
    end
  endtask

  // MBIST run, by the pin or by MBIST_CTRL
  task automatic wait_mbist(input longint started, input bit done_was_high, output longint cycles);
    int waited;
    waited = 0;
    while (!(done_low >= started && done_high > done_low) && waited < 4000) begin
      tick();
      waited++;
    end
    cycles = done_high - started;
    if (!(done_low >= started && done_high > done_low)) fail("MBIST run did not end");
    if (done_was_high && done_low > started + 8) fail($sformatf("mbist_done still high at cycle %0d after a start at %0d", done_low, started));
    if (cycles > 3000) fail($sformatf("MBIST run took %0d cycles", cycles));
    tick();
    mbist_expected = 1'b0;
    tick();
  endtask

  bit status_after_response = 1'b0;

  task automatic mbist_run(input bit by_pin, output longint cycles);
    longint      started;
    logic [31:0] data;
    logic [1:0]  response;
    longint      accepted;
    int          write_ticket;
    int          read_ticket;
    if (by_pin) begin
      started = cycle;
      mbist_started = started;
      mbist_expected = 1'b1;
      mbist_start = 1'b1;
      wait_cycles(4);
      mbist_start = 1'b0;
    end else begin
      mbist_started = cycle;
      mbist_expected = 1'b1;

      // the status read leaves with the write response, or as soon as the read channel is free
      write_ticket = ask_write(MBIST_CTRL, 32'd1, 4'hF);
      read_ticket = ask_read_after(MBIST_STATUS, write_ticket);
      wait_write(write_ticket, response, write_accept);
      if (response !== OKAY) fail($sformatf("starting write to MBIST_CTRL answered %b", response));
      started = write_accept;
      wait_read(read_ticket, data, response, accepted);
      status_after_response = read_issued[read_ticket % 16] == write_responded[write_ticket % 16];
      if (data !== 32'd1) begin
        fail($sformatf("MBIST_STATUS issued at cycle %0d reads %h, the starting write was answered at %0d",
                       read_issued[read_ticket % 16], data, write_responded[write_ticket % 16]));
      end
    end
    wait_mbist(started, 1'b1, cycles);
  endtask

  bit status_poll_on = 1'b0;

  task automatic poll_status();
    logic [31:0] data;
    status_watch = 1'b1;
    status_poll_on = 1'b1;
    while (status_poll_on) read_register(MBIST_STATUS, data);
  endtask

  task automatic stop_status_poll();
    status_poll_on = 1'b0;
    if (status_reads < 100) fail($sformatf("only %0d reads of MBIST_STATUS checked against the pins", status_reads));
  endtask

  task automatic check_mbist(input logic fail_bit, input logic [31:0] first, input logic [31:0] count, input logic [79:0] map);
    if (mbist_done !== 1'b1 || mbist_fail !== fail_bit) fail($sformatf("mbist_done/mbist_fail read %b/%b", mbist_done, mbist_fail));
    expect_register(MBIST_STATUS, {29'd0, fail_bit, 2'b10});
    expect_register(MBIST_FIRST_FAIL, first);
    expect_register(MBIST_FAIL_COUNT, count);
    expect_register(MBIST_FAIL_MAP0, map[31:0]);
    expect_register(MBIST_FAIL_MAP1, map[63:32]);
    expect_register(MBIST_FAIL_MAP2, {16'd0, map[79:64]});
    expect_register(MBIST_CTRL, 32'd0);
  endtask

  // both resets held for 16 cycles
  task automatic start_up();
    wait_cycles(16);
    rst_n = 1'b1;
    @(posedge s_axi_aclk);
    #(100ps);
    s_axi_aresetn = 1'b1;
    wait_cycles(24);
    monitor_on = 1'b1;
    axi_monitor_on = 1'b1;
    wait_cycles(2);
    result_hold_off = 1'b0;
    check_reset_values();
  endtask

  task automatic check_reset_values();
    expect_register(ID, 32'h4942_4331);
    expect_register(CONFIG, {16'd0, 8'(COARSE_W), 8'd8});
    expect_register(ENABLE, 32'hFF);
    expect_register(STATUS, 32'd0);
    expect_register(MBIST_CTRL, 32'd0);
    expect_register(MBIST_STATUS, 32'd0);
    expect_register(MBIST_FIRST_FAIL, 32'd0);
    expect_register(MBIST_FAIL_COUNT, 32'd0);
    expect_register(MBIST_FAIL_MAP0, 32'd0);
    expect_register(MBIST_FAIL_MAP1, 32'd0);
    expect_register(MBIST_FAIL_MAP2, 32'd0);
    expect_register(ERROR, 32'd0);
    for (int k = 0; k < STREAMS; k++) expect_register(BLOCK_COUNT0 + 12'(4 * k), 32'd0);
  endtask

  // tests
  task automatic test_traffic(input string name, input bit figures);
    program_all(name, -1, 1'b0);
    poll_on = 1'b1;
    fork
      poll_counts();
    join_none
    start_streams();
    wait_idle(60000);
    poll_on = 1'b0;
    wait_cycles(400);
    check_counts(1'b1);
    if (figures) begin
      if (block_interval > 0) $display("FIGURE block_cycles %0d", block_interval);
      if (latency_seen > 0) $display("FIGURE latency_cycles %0d", latency_seen);
      if (block_interval == 0) fail("no steady block interval measured");
      if (latency_broken != 0) fail($sformatf("first block offered back to back was held before beat %0d", latency_broken));
      if (latency_seen != LATENCY + BLOCK_BEATS - 1) fail($sformatf("header to result took %0d cycles", latency_seen));
    end
  endtask

  // sticky errors against a clearing write: each port sends one illegal beat at its own offset from the write
  task automatic error_sweep(input int first_offset);
    logic [31:0] data;
    longint      target;
    bit          seen_set;
    write_register(ERROR, 32'hFF);
    expect_register(ERROR, 32'd0);
    @(posedge s_axi_aclk);
    #(100ps);
    target = cycle + 3;
    for (int k = 0; k < STREAMS; k++) begin
      inject_cycle[k] = target + first_offset + k - 1;
      inject_type[k] = (k % 2 == 0) ? 3'd0 : 3'd3;
      inject_on[k] = 1'b1;
    end
    write_register(ERROR, 32'hFF);
    wait_cycles(24);
    read_register(ERROR, data);
    seen_set = 1'b0;
    for (int k = 0; k < STREAMS; k++) begin
      if (inject_on[k]) fail($sformatf("stream %0d: illegal beat not accepted", k));
      if (inject_accept[k] >= write_accept && data[k] !== 1'b1) begin
        fail($sformatf("ERROR bit %0d lost: error at cycle %0d, clearing write at %0d", k, inject_accept[k], write_accept));
      end
      if (inject_accept[k] + 16 <= write_accept && data[k] !== 1'b0) begin
        fail($sformatf("ERROR bit %0d not cleared: error at cycle %0d, clearing write at %0d", k, inject_accept[k], write_accept));
      end
      if (seen_set && data[k] !== 1'b1) fail($sformatf("ERROR bit %0d clear after an earlier error was kept", k));
      if (data[k] === 1'b1) seen_set = 1'b1;
    end
  endtask

  task automatic test_errors();
    logic [7:0]  sent;
    logic [1:0]  response;
    longint      accepted;
    use_gaps(30);
    test_traffic("errors", 1'b0);
    for (int k = 0; k < STREAMS; k++) sent[k] = errors_seen[k] > 0;
    if (sent == 8'd0) fail("the errors case sends no protocol error");

    // partial clears, a write without strobe and one that misses the writable bits
    write_register(ERROR, 32'h0F);
    expect_register(ERROR, {24'd0, sent & 8'hF0});
    wait_write(ask_write(ERROR, 32'hFF, 4'h0), response, accepted);
    expect_register(ERROR, {24'd0, sent & 8'hF0});
    write_register(ERROR, 32'hFFFF_FF00);
    expect_register(ERROR, {24'd0, sent & 8'hF0});

    error_sweep(-5);
    error_sweep(-13);
    write_register(ERROR, 32'hFF);
    expect_register(ERROR, 32'd0);
  endtask

  task automatic test_cases();
    string names [5];
    int    port;
    names = '{"r1_header", "r2_top", "r3_lag", "frame_tag", "ties"};
    use_gaps(20);
    port = 0;
    foreach (names[n]) begin
      for (int s = 0; s < STREAMS && port < STREAMS; s++) begin
        int beats;
        int blocks;
        int errors;
        read_case(names[n], s, beats, blocks, errors);
        if (beats > 0) begin
          program_port(port, names[n], s, -1, 1'b0);
          port++;
        end
      end
    end
    for (int k = port; k < STREAMS; k++) clear_port(k);
    start_streams();
    wait_idle(70000);
    wait_cycles(8);
    check_counts(1'b1);

    // near-equal coarse sums on every port
    restart_streams(1'b0);
    program_all("coarse_rank", -1, 1'b0);
    start_streams();
    wait_idle(70000);
    wait_cycles(8);
    check_counts(1'b1);
  endtask

  task automatic test_enable();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [1:0]  response;
    longint      accepted;
    int          held_blocks [2];
    int          first;
    int          second;
    logic [11:0] unmapped [6];

    // identification and unmapped addresses
    expect_register(ID, 32'h4942_4331);
    expect_register(CONFIG, {16'd0, 8'(COARSE_W), 8'd8});
    expect_register(ENABLE, 32'hFF);
    expect_register(MBIST_CTRL, 32'd0);
    unmapped = '{12'h02C, 12'h034, 12'h03C, 12'h060, 12'h3F0, 12'hFFC};
    foreach (unmapped[i]) begin
      wait_read(ask_read(unmapped[i]), data, response, accepted);
      if (response !== SLVERR || data !== 32'd0) fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], response, data));
      wait_write(ask_write(unmapped[i], 32'hFF, 4'hF), response, accepted);
      if (response !== SLVERR) fail($sformatf("write to unmapped %h answered %b", unmapped[i], response));
    end
    write_register(ID, 32'h0);
    expect_register(ID, 32'h4942_4331);
    write_register(CONFIG, 32'h0);
    expect_register(CONFIG, {16'd0, 8'(COARSE_W), 8'd8});
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'd0);

    // strobe and writable bits
    wait_write(ask_write(ENABLE, 32'h00, 4'hE), response, accepted);
    expect_register(ENABLE, 32'hFF);
    write_register(ENABLE, 32'hFFFF_FF3C);
    expect_register(ENABLE, 32'h3C);

    // a read and a write of one register accepted together
    first = ask_write(ENABLE, 32'hC3, 4'hF);
    second = ask_read(ENABLE);
    wait_write(first, response, write_accept);
    wait_read(second, earlier, response, read_accept);
    if (write_accept != read_accept) fail("read and write asked together were accepted apart");
    if (earlier !== 32'h3C) fail($sformatf("read beside a write of ENABLE returned %h, expected the old 3c", earlier));
    expect_register(ENABLE, 32'hC3);

    // a second write waits for the first response
    bready_hold = 1'b1;
    first = ask_write(ENABLE, 32'hFF, 4'hF);
    second = ask_write(ENABLE, 32'h00, 4'hF);
    wait_cycles(24);
    if (write_sent != second) fail("second write accepted while the first response waits");
    bready_hold = 1'b0;
    wait_write(first, response, accepted);
    wait_write(second, response, accepted);
    expect_register(ENABLE, 32'h00);
    write_register(ENABLE, 32'hFF);

    // engine enable cleared for stream 2 inside a block and for stream 5 in its REC beats
    use_gaps(10);
    program_all("workload", -1, 1'b0);
    start_streams();
    while (!(blocks_sent[2] >= 2 && position[2] > 2 && position[2] < 12)) tick();
    stop_stream(2, 32'hFB);
    while (!(blocks_sent[5] >= 3 && position[5] > 20)) tick();
    stop_stream(5, 32'hDB);

    // the blocks in progress deliver in their slots, then nothing moves
    while (due_count[2] != 0 || due_count[5] != 0) tick();
    held_blocks[0] = blocks_sent[2];
    held_blocks[1] = blocks_sent[5];
    wait_cycles(2500);
    foreach (held_blocks[i]) begin
      int k;
      k = (i == 0) ? 2 : 5;
      if (blocks_sent[k] != held_blocks[i] || due_count[k] != 0) fail($sformatf("stream %0d went on while disabled", k));
      if (stopped_beats[k] != 2) fail($sformatf("stream %0d: the west slice took %0d beats at the stopped engine, expected its two", k, stopped_beats[k]));
      if (!w_valid[k] || w_ready[k] !== 1'b0) fail($sformatf("w%0d_ready not low with a beat waiting at the stopped engine", k));
      check_count_now(k);
    end
    expect_register(ENABLE, 32'hDB);
    expect_register(ERROR, 32'd0);

    // re-enabled, the held blocks resume within a few cycles and end with the model's results
    stop_armed[2] = 1'b0;
    stop_armed[5] = 1'b0;
    write_register(ENABLE, 32'hFF);
    wait_cycles(16);
    foreach (held_blocks[i]) begin
      int k;
      k = (i == 0) ? 2 : 5;
      if (resume_accept[k] <= write_accept || resume_accept[k] > write_accept + 16) begin
        fail($sformatf("stream %0d resumed at cycle %0d after ENABLE was written at %0d", k, resume_accept[k], write_accept));
      end
    end
    wait_idle(60000);
    wait_cycles(8);
    check_counts(1'b1);

    // block counts ignore writes
    for (int k = 0; k < STREAMS; k++) write_register(BLOCK_COUNT0 + 12'(4 * k), (k % 2 == 0) ? 32'd0 : 32'hFFFF_FFFF);
    check_counts(1'b1);
  endtask

  // a header taken four cycles or more after the write response must be held, and none may come between
  task automatic stop_stream(input int k, input logic [31:0] enable_bits);
    int seen;
    seen = headers[k];
    write_register(ENABLE, enable_bits);
    wait_cycles(4);
    if (headers[k] != seen) fail($sformatf("stream %0d: a header met the change of ENABLE", k));
    stopped_beats[k] = 0;
    resume_accept[k] = 0;
    stop_armed[k] = 1'b1;
  endtask

  task automatic test_mbist();
    realtime     march_start;
    longint      cycles;
    longint      quiet_run;
    longint      busy_run;
    logic [31:0] data;
    logic [1:0]  response;
    longint      accepted;

    expect_register(MBIST_STATUS, 32'd0);
    fork
      poll_status();
    join_none
    march_start = $realtime;
    mbist_run(1'b1, cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    $display("MBIST window %.1f ns to %.1f ns", march_start / 1ns, $realtime / 1ns);
    check_mbist(1'b0, 32'd0, 32'd0, 80'd0);

    // writes that start nothing: zero, no strobe, bit 0 clear
    write_register(MBIST_CTRL, 32'd0);
    wait_write(ask_write(MBIST_CTRL, 32'd1, 4'hE), response, accepted);
    if (response !== OKAY) fail($sformatf("write to MBIST_CTRL without strobe answered %b", response));
    write_register(MBIST_CTRL, 32'hFFFF_FFFE);
    wait_cycles(16);
    check_mbist(1'b0, 32'd0, 32'd0, 80'd0);

    // a start while busy is ignored
    mbist_run(1'b0, quiet_run);
    fork
      mbist_run(1'b0, busy_run);
      begin
        wait_cycles(400);
        read_register(MBIST_STATUS, data);
        if (data !== 32'd1) fail($sformatf("MBIST_STATUS reads %h during a run", data));
        write_register(MBIST_CTRL, 32'd1);
        mbist_start = 1'b1;
        wait_cycles(4);
        mbist_start = 1'b0;
      end
    join
    if (busy_run != quiet_run) fail($sformatf("a start during a run moved its end: %0d cycles against %0d", busy_run, quiet_run));
    check_mbist(1'b0, 32'd0, 32'd0, 80'd0);

    // faults that appear only after the first elements, so that the later element numbers and a
    // descending address are logged; the first run is started again after its first fail
    late_fault_run(3, 7, 5, 60, 1'b1, 1400, 3, 2, 1'b1);
    late_fault_run(6, 9, 33, 12, 1'b0, 1400, 4, 1, 1'b0);
    late_fault_run(7, 1, 200, 100, 1'b1, 1900, 5, 1, 1'b0);
    mbist_run(1'b0, cycles);
    check_mbist(1'b0, 32'd0, 32'd0, 80'd0);
    stop_status_poll();

    program_all("workload", 2, 1'b1);
    start_streams();
    wait_idle(20000);
    wait_cycles(8);
    check_counts(1'b0);
  endtask

  function automatic int macro_depth(int macro);
    if (macro < 4) return 256;
    if (macro < 8) return 128;
    return 64;
  endfunction

  // macro instance under an engine, by macro number
  function automatic string macro_path(int macro);
    if (macro < 4) return $sformatf("u_mem.g_full[%0d].", macro);
    if (macro < 8) return $sformatf("u_mem.g_avg[%0d].", macro - 4);
    return $sformatf("u_cur.g_macro[%0d].", macro - 8);
  endfunction

  logic [31:0] last_first;
  logic [31:0] last_count;
  logic [79:0] last_map;

  // one stuck bit in every macro whose path holds the given part, for the engines and macros in the masks
  task automatic fault_run(input string part, input logic [7:0] engines, input logic [9:0] macros, input int address,
                           input int bit_index, input bit stuck, input bit by_pin);
    longint      cycles;
    logic [79:0] map;
    logic [31:0] first;
    int          count;
    ibc_fault_pkg::enable = 1'b1;
    ibc_fault_pkg::path = part;
    ibc_fault_pkg::address = address;
    ibc_fault_pkg::bit_index = bit_index;
    ibc_fault_pkg::stuck_value = stuck;
    mbist_run(by_pin, cycles);
    ibc_fault_pkg::enable = 1'b0;
    map = '0;
    first = '0;
    count = 0;
    for (int e = STREAMS - 1; e >= 0; e--) begin
      for (int m = 9; m >= 0; m--) begin
        if (engines[e] && macros[m]) begin
          map[10 * e + m] = 1'b1;
          first = {1'b1, 12'd0, 3'(stuck ? 1 : 2), 1'b0, 3'(e), 4'(m), 8'((address < 0) ? 0 : address)};
          count += (stuck ? 3 : 2) * ((address < 0) ? macro_depth(m) : 1);
        end
      end
    end
    check_mbist(1'b1, first, 32'(count), map);
    last_first = first;
    last_count = 32'(count);
    last_map = map;
  endtask

  // stuck bit switched on while a run is in progress, after the earlier elements have passed its word
  task automatic late_fault_run(input int engine, input int macro, input int address, input int bit_index, input bit stuck,
                                input int delay, input int element, input int reads, input bit restart);
    longint      cycles;
    logic [79:0] map;
    ibc_fault_pkg::enable = 1'b0;
    ibc_fault_pkg::path = $sformatf("u_eng%0d.%s", engine, macro_path(macro));
    ibc_fault_pkg::address = address;
    ibc_fault_pkg::bit_index = bit_index;
    ibc_fault_pkg::stuck_value = stuck;
    fork
      mbist_run(1'b0, cycles);
      begin
        wait_cycles(delay);
        ibc_fault_pkg::enable = 1'b1;
      end
      if (restart) begin
        wait_cycles(2300);
        write_register(MBIST_CTRL, 32'd1);
        mbist_start = 1'b1;
        wait_cycles(4);
        mbist_start = 1'b0;
      end
    join
    ibc_fault_pkg::enable = 1'b0;
    map = '0;
    map[10 * engine + macro] = 1'b1;
    check_mbist(1'b1, {1'b1, 12'd0, 3'(element), 1'b0, 3'(engine), 4'(macro), 8'(address)}, 32'(reads), map);
  endtask

  // registers of the log ignore writes
  task automatic write_log_registers();
    logic [11:0] log_registers [6];
    log_registers = '{MBIST_STATUS, MBIST_FIRST_FAIL, MBIST_FAIL_COUNT, MBIST_FAIL_MAP0, MBIST_FAIL_MAP1, MBIST_FAIL_MAP2};
    foreach (log_registers[i]) begin
      write_register(log_registers[i], 32'd0);
      write_register(log_registers[i], 32'hFFFF_FFFF);
    end
    check_mbist(1'b1, last_first, last_count, last_map);
  endtask

  task automatic test_mbist_fault();
    longint cycles;
    fork
      poll_status();
    join_none
    fault_run($sformatf("u_eng5.%s", macro_path(2)), 8'h20, 10'h004, 8'hC3, 77, 1'b1, 1'b1);
    write_log_registers();
    fault_run($sformatf("u_eng0.%s", macro_path(9)), 8'h01, 10'h200, 8'h21, 5, 1'b0, 1'b0);
    fault_run("u_eng6.u_mem.", 8'h40, 10'h0FF, 8'h00, 0, 1'b1, 1'b0);

    // a short macro of each engine alone, so that every engine logs its own first fail
    for (int e = 0; e < STREAMS; e++) begin
      int macro;
      macro = 4 + e % 6;
      fault_run($sformatf("u_eng%0d.%s", e, macro_path(macro)), 8'(1 << e), 10'(1 << macro),
                (37 * e + 20) % macro_depth(macro), (11 * e) % 64, e % 2 == 1, e == 4);
    end

    // every macro fails in the same cycles, so the lowest engine and macro is logged first
    fault_run(".u_ram", 8'hFF, 10'h3FF, 8'h3A, 3, 1'b1, 1'b0);

    // every word of every macro, so that the fail count reaches its upper bits
    fault_run(".u_ram", 8'hFF, 10'h3FF, -1, 41, 1'b0, 1'b0);
    fault_run(".u_ram", 8'hFF, 10'h3FF, -1, 17, 1'b1, 1'b0);

    // With the read channel free, the status read of the next start leaves in the first cycle after
    // its write response. The run before it failed, and its verdict must not be returned.
    stop_status_poll();
    while (read_answered < read_asked) tick();
    mbist_run(1'b0, cycles);
    if (!status_after_response) fail("MBIST_STATUS read not issued in the first cycle after the starting write response");
    check_mbist(1'b0, 32'd0, 32'd0, 80'd0);
  endtask

  task automatic test_mbist_traffic();
    longint cycles;
    fork
      poll_status();
    join_none
    use_gaps(15);
    program_all("workload", -1, 1'b0);
    start_streams();
    wait_results(0, 2, 20000);
    wait_quiet(64);
    fork
      mbist_run(1'b1, cycles);
      begin
        restart_streams(1'b0);
        wait_cycles(10);
        program_all("workload", 2, 1'b1);
        start_streams();
      end
    join
    check_mbist(1'b0, 32'd0, 32'd0, 80'd0);
    stop_status_poll();
    wait_idle(20000);
    wait_cycles(8);
    check_counts(1'b0);
  endtask

  // core reset alone: core-domain accesses wait for the last engine stage, the AXI domain works on
  task automatic core_reset(input logic [11:0] read_address, input logic [11:0] write_address, input logic [31:0] write_data,
                            input bit traffic);
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      release_cycle;
    int          read_ticket;
    int          write_ticket;

    rst_n = 1'b0;
    result_hold_off = 1'b1;
    core_held = 1'b1;
    restart_streams(1'b1);
    for (int k = 0; k < STREAMS; k++) west_open_after[k] = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_cycles(12);
    if (traffic) begin
      program_all("workload", 2, 1'b1);
      start_streams();
    end

    expect_register(STATUS, 32'd1);
    expect_register(ID, 32'h4942_4331);
    expect_register(ENABLE, 32'hFF);
    write_register(ENABLE, 32'h5A);
    expect_register(ENABLE, 32'h5A);
    write_register(ENABLE, 32'hFF);

    read_ticket = ask_read(read_address);
    write_ticket = ask_write(write_address, write_data, 4'hF);
    wait_cycles(12);
    if (read_sent > read_ticket || write_sent > write_ticket) begin
      fail($sformatf("core-domain access to %h or %h accepted during the core reset", read_address, write_address));
    end
    release_cycle = cycle;
    rst_n = 1'b1;
    for (int k = 0; k < STREAMS; k++) west_open_after[k] = release_cycle + 2 + k;
    wait_read(read_ticket, data, read_response, read_accept);
    wait_write(write_ticket, write_response, write_accept);
    if (read_accept < release_cycle + 10 || write_accept < release_cycle + 10) begin
      fail($sformatf("core-domain access accepted at %0d and %0d, before the last engine stage ends after %0d",
                     read_accept, write_accept, release_cycle + 9));
    end
    if (read_accept > release_cycle + 24 || write_accept > release_cycle + 24) begin
      fail($sformatf("core-domain access held until %0d and %0d after a release at %0d", read_accept, write_accept, release_cycle));
    end
    if (read_response !== OKAY || write_response !== OKAY) fail("core-domain access after the core reset not OKAY");
    if (data !== 32'd0) fail($sformatf("register %h reads %h after the core reset", read_address, data));
    core_held = 1'b0;
    expect_register(STATUS, 32'd0);
    result_hold_off = 1'b0;
  endtask

  task automatic test_core_reset();
    logic [11:0] core_registers [16];
    longint      cycles;
    core_registers = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h030,
                       12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C};

    // reset in mid-traffic, with every port holding a header across its end
    use_gaps(15);
    program_all("workload", -1, 1'b0);
    start_streams();
    wait_results(3, 1, 20000);
    wait_cycles(300);
    wait_quiet(64);
    core_reset(BLOCK_COUNT0 + 12'h00C, ERROR, 32'hFF, 1'b1);
    wait_cycles(40);
    for (int k = 1; k < STREAMS; k++) begin
      if (first_accept[k] < first_accept[k - 1]) fail($sformatf("stream %0d left reset before stream %0d", k, k - 1));
    end
    if (first_accept[0] == 0 || first_accept[STREAMS - 1] > west_open_after[STREAMS - 1] + 32) begin
      fail("west ports did not take the waiting headers after the core reset");
    end
    wait_idle(20000);
    wait_cycles(8);
    check_counts(1'b1);

    // every core-domain register read and written across a short reset
    for (int i = 0; i < 16; i++) begin
      logic [11:0] target;
      target = core_registers[(i + 5) % 16];
      core_reset(core_registers[i], target, (target == MBIST_CTRL) ? 32'd0 : 32'hFF, 1'b0);
    end

    // an MBIST start written during the reset runs once the reset ends
    mbist_started = 64'h7FFF_FFFF_FFFF_FFF0;
    mbist_expected = 1'b1;
    core_reset(MBIST_STATUS, MBIST_CTRL, 32'd1, 1'b0);
    mbist_started = write_accept;
    wait_mbist(write_accept, 1'b0, cycles);
    check_mbist(1'b0, 32'd0, 32'd0, 80'd0);

    // a rising edge at mbist_start during the core reset is lost, also when the pin stays high after it
    mbist_started = 64'h7FFF_FFFF_FFFF_FFF0;
    mbist_expected = 1'b1;
    rst_n = 1'b0;
    result_hold_off = 1'b1;
    core_held = 1'b1;
    wait_cycles(6);
    mbist_start = 1'b1;
    wait_cycles(12);
    rst_n = 1'b1;
    wait_cycles(30);
    core_held = 1'b0;
    result_hold_off = 1'b0;
    mbist_expected = 1'b0;
    expect_register(MBIST_STATUS, 32'd0);
    wait_cycles(40);
    mbist_start = 1'b0;
    wait_cycles(8);
    expect_register(MBIST_STATUS, 32'd0);
    if (mbist_done !== 1'b0) fail("mbist_done high after a core reset with a start at the pin");

    // a core reset ends a run in progress, and mbist_done stays low where the run would have ended
    mbist_started = 64'h7FFF_FFFF_FFFF_FFF0;
    mbist_expected = 1'b1;
    write_register(MBIST_CTRL, 32'd1);

    // the core takes the request one edge after the write is accepted, as it samples a pin start
    mbist_started = write_accept + 1;
    wait_cycles(1000);
    mbist_expected = 1'b0;
    core_reset(MBIST_STATUS, ERROR, 32'hFF, 1'b0);
    wait_cycles(2000);
    expect_register(MBIST_STATUS, 32'd0);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  response;
    longint      release_cycle;
    longint      accepted;
    int          ticket;

    program_all("workload", -1, 1'b0);
    write_register(ENABLE, 32'h7F);
    start_streams();
    wait_results(0, 2, 20000);

    // a write response waiting when the reset comes
    bready_hold = 1'b1;
    ticket = ask_write(ENABLE, 32'h7F, 4'hF);
    wait_cycles(12);
    if (!s_axi_bvalid) fail("no write response waiting before the AXI reset");
    @(posedge s_axi_aclk);
    #(100ps);
    s_axi_aresetn = 1'b0;
    repeat (3) @(posedge s_axi_aclk);
    #(100ps);
    axi_in_reset = 1'b1;
    bready_hold = 1'b0;
    repeat (4) @(posedge s_axi_aclk);
    #(100ps);

    // a read asked in the first cycle after the reset
    axi_in_reset = 1'b0;
    s_axi_aresetn = 1'b1;
    release_cycle = cycle;
    wait_read(ask_read(ENABLE), data, response, accepted);
    if (accepted < release_cycle + 4 || accepted > release_cycle + 16) begin
      fail($sformatf("read after the AXI reset accepted at %0d, release at %0d", accepted, release_cycle));
    end
    if (response !== OKAY || data !== 32'hFF) fail($sformatf("ENABLE reads %h (%b) after the AXI reset", data, response));
    check_count_now(0);

    wait_idle(60000);
    wait_cycles(8);
    check_counts(1'b1);
  endtask

  // watchdog
  longint watchdog = 200000;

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
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    start_up();
    case (test_name)
      "workload": test_traffic("workload", 1'b1);
      "random": begin
        use_gaps(35);
        test_traffic("random", 1'b0);
      end
      "errors": test_errors();
      "cases": test_cases();
      "enable": test_enable();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "mbist_traffic": test_mbist_traffic();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    wait_cycles(4);
    monitor_on = 1'b0;
    axi_monitor_on = 1'b0;
    wait_cycles(2);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    finished = 1'b1;
    $finish;
  end

endmodule
