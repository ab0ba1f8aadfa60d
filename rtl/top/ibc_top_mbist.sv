module ibc_top_mbist (
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic [ibc_pkg::ENGINES-1:0]                      engine_rst_n,
  input  logic                                             start_pin,
  input  logic                                             start_request,
  output logic                                             busy,
  output logic                                             done,
  output logic                                             fail,
  output logic                                             first_valid,
  output logic [2:0]                                       first_element,
  output logic [2:0]                                       first_engine,
  output logic [3:0]                                       first_macro,
  output logic [7:0]                                       first_address,
  output logic [15:0]                                      fail_count,
  output logic [ibc_pkg::ENGINES*ibc_pkg::MACROS-1:0]      fail_map,
  output logic [ibc_pkg::ENGINES-1:0]                      bist_active,
  output logic [ibc_pkg::ENGINES-1:0]                      bist_op_valid,
  output logic [ibc_pkg::ENGINES-1:0]                      bist_op_write,
  output logic [ibc_pkg::ENGINES-1:0][7:0]                 bist_addr,
  output logic [ibc_pkg::ENGINES-1:0]                      bist_bg,
  input  logic [ibc_pkg::ENGINES-1:0][ibc_pkg::MACROS-1:0] bist_fail
);

  import ibc_pkg::*;

  // bist_active reaches the engines this many cycles ahead of the first operation
  localparam int LEAD = 4;

  localparam int BUS_STAGES = 4;
  localparam int RETURN_STAGES = 4;

  // cycles from the issue pointer to the log update of the same operation:
  // bus register, bus stages, engine sampling edge, engine flags, return
  // stages and the two log stages.
  localparam int CHECK_LAG = 1 + BUS_STAGES + 1 + BIST_LATENCY + RETURN_STAGES + 2;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // march c- tables
  function automatic logic two_ops(input logic [2:0] element);
    return element >= 3'd1 && element <= 3'd4;
  endfunction

  function automatic logic descending(input logic [2:0] element);
    return element == 3'd3 || element == 3'd4;
  endfunction

  function automatic logic op_write(input logic [2:0] element, input logic phase);
    return element == 3'd0 || phase;
  endfunction

  function automatic logic op_background(input logic [2:0] element, input logic phase);
    case (element)
      3'd1, 3'd3: return phase;
      3'd2, 3'd4: return !phase;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [7:0] op_address(input logic [2:0] element, input logic [7:0] address);
    return descending(element) ? ~address : address;
  endfunction

  function automatic logic last_of_address(input logic [2:0] element, input logic phase);
    return !two_ops(element) || phase;
  endfunction

  function automatic logic last_of_run(input logic [2:0] element, input logic [7:0] address);
    return element == LAST_ELEMENT && address == 8'hFF;
  endfunction

  // log helpers
  function automatic logic [3:0] lowest_macro(input logic [MACROS-1:0] flags);
    logic [3:0] index;
    index = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (flags[m]) begin
        index = 4'(m);
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] ones(input logic [MACROS-1:0] flags);
    logic [3:0] total;
    total = '0;
    for (int m = 0; m < MACROS; m++) begin
      total = total + 4'(flags[m]);
    end
    return total;
  endfunction

  logic                             pin_sync;
  logic                             pin_previous;
  logic [2:0]                       request;
  logic                             start_now;

  logic [2:0]                       lead_count;
  logic                             issuing;
  logic [2:0]                       issue_element;
  logic [7:0]                       issue_address;
  logic                             issue_phase;
  logic [CHECK_LAG-1:0]             in_flight;
  logic                             check_valid;
  logic                             log_window;
  logic [2:0]                       check_element;
  logic [7:0]                       check_address;
  logic                             check_phase;
  logic                             closing;

  logic                             root_active;
  logic                             root_op_valid;
  logic                             root_op_write;
  logic [7:0]                       root_addr;
  logic                             root_bg;

  logic [ENGINES-1:0][MACROS-1:0]   returned;
  logic [ENGINES-1:0][MACROS-1:0]   window_fail;
  logic [ENGINES-1:0]               engine_any;
  logic [ENGINES-1:0][3:0]          engine_macro;
  logic [ENGINES-1:0][3:0]          engine_ones;
  logic                             cycle_any;
  logic [2:0]                       cycle_engine;
  logic [3:0]                       cycle_macro;
  logic [6:0]                       cycle_ones;
  logic [2:0]                       next_engine;
  logic [6:0]                       next_ones;
  logic [16:0]                      count_sum;

  // start from the pin or from MBIST_CTRL
  ibc_sync u_start_sync (
    .clk (clk),
    .d   (start_pin),
    .q   (pin_sync)
  );

  // the request from the AXI block lasts one axi_clk cycle and is seen on two
  // clk edges, so its rising edge is taken after two pipeline stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_previous <= 1'b1;
      request <= '0;
    end else begin
      pin_previous <= pin_sync;
      request <= {request[1:0], start_request};
    end
  end

  assign start_now = !busy && ((pin_sync && !pin_previous) || (request[1] && !request[2]));

  // issue and check pointers
  assign check_valid = in_flight[CHECK_LAG-1];
  assign log_window = in_flight[CHECK_LAG-3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      lead_count <= '0;
      issuing <= 1'b0;
      issue_element <= '0;
      issue_address <= '0;
      issue_phase <= 1'b0;
      in_flight <= '0;
      check_element <= '0;
      check_address <= '0;
      check_phase <= 1'b0;
      closing <= 1'b0;
    end else begin
      in_flight <= {in_flight[CHECK_LAG-2:0], issuing};
      if (start_now) begin
        busy <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
        lead_count <= 3'(LEAD);
        issue_element <= '0;
        issue_address <= '0;
        issue_phase <= 1'b0;
        check_element <= '0;
        check_address <= '0;
        check_phase <= 1'b0;
      end else if (busy) begin
        if (lead_count != '0) begin
          lead_count <= lead_count - 3'd1;
        end
        if (lead_count == 3'd1) begin
          issuing <= 1'b1;
        end
        if (issuing) begin
          if (!last_of_address(issue_element, issue_phase)) begin
            issue_phase <= 1'b1;
          end else begin
            issue_phase <= 1'b0;
            issue_address <= issue_address + 8'd1;
            if (issue_address == 8'hFF) begin
              issue_element <= issue_element + 3'd1;
            end
            if (last_of_run(issue_element, issue_address)) begin
              issuing <= 1'b0;
            end
          end
        end
        if (check_valid) begin
          if (!last_of_address(check_element, check_phase)) begin
            check_phase <= 1'b1;
          end else begin
            check_phase <= 1'b0;
            check_address <= check_address + 8'd1;
            if (check_address == 8'hFF) begin
              check_element <= check_element + 3'd1;
            end
            if (last_of_run(check_element, check_address)) begin
              closing <= 1'b1;
            end
          end
        end
        if (closing) begin
          closing <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
          fail <= first_valid;
        end
      end
    end
  end

  // bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_active <= 1'b0;
      root_op_valid <= 1'b0;
      root_op_write <= 1'b0;
      root_addr <= '0;
      root_bg <= 1'b0;
    end else begin
      root_active <= busy;
      root_op_valid <= issuing;
      root_op_write <= op_write(issue_element, issue_phase);
      root_addr <= op_address(issue_element, issue_address);
      root_bg <= op_background(issue_element, issue_phase);
    end
  end

  ibc_top_bist_bus u_bus (
    .clk             (clk),
    .rst_n           (rst_n),
    .engine_rst_n    (engine_rst_n),
    .active          (root_active),
    .op_valid        (root_op_valid),
    .op_write        (root_op_write),
    .addr            (root_addr),
    .bg              (root_bg),
    .engine_active   (bist_active),
    .engine_op_valid (bist_op_valid),
    .engine_op_write (bist_op_write),
    .engine_addr     (bist_addr),
    .engine_bg       (bist_bg)
  );

  ibc_top_bist_return u_return (
    .clk          (clk),
    .rst_n        (rst_n),
    .engine_rst_n (engine_rst_n),
    .engine_fail  (bist_fail),
    .fail         (returned)
  );

  // log stage a: per engine
  assign window_fail = log_window ? returned : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_any <= '0;
      engine_macro <= '0;
      engine_ones <= '0;
    end else begin
      for (int k = 0; k < ENGINES; k++) begin
        engine_any[k] <= |window_fail[k];
        engine_macro[k] <= lowest_macro(window_fail[k]);
        engine_ones[k] <= ones(window_fail[k]);
      end
    end
  end

  // log stage b: whole cycle
  always_comb begin
    next_engine = '0;
    next_ones = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      if (engine_any[k]) begin
        next_engine = 3'(k);
      end
    end
    for (int k = 0; k < ENGINES; k++) begin
      next_ones = next_ones + 7'(engine_ones[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_any <= 1'b0;
      cycle_engine <= '0;
      cycle_macro <= '0;
      cycle_ones <= '0;
    end else begin
      cycle_any <= |engine_any;
      cycle_engine <= next_engine;
      cycle_macro <= engine_macro[next_engine];
      cycle_ones <= next_ones;
    end
  end

  // fail map, first fail and count, cleared at a start
  assign count_sum = {1'b0, fail_count} + 17'(cycle_ones);

  always_ff @(posedge clk) begin
    if (!rst_n || start_now) begin
      fail_map <= '0;
      first_valid <= 1'b0;
      first_element <= '0;
      first_engine <= '0;
      first_macro <= '0;
      first_address <= '0;
      fail_count <= '0;
    end else begin
      fail_map <= fail_map | window_fail;
      if (cycle_any && !first_valid) begin
        first_valid <= 1'b1;
        first_element <= check_element;
        first_engine <= cycle_engine;
        first_macro <= cycle_macro;
        first_address <= op_address(check_element, check_address);
      end
      fail_count <= count_sum[16] ? 16'hFFFF : count_sum[15:0];
    end
  end

endmodule
