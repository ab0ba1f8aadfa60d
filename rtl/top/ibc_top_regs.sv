module ibc_top_regs (
  input  logic                              s_axi_aclk,
  input  logic                              axi_rst_n,
  input  logic [11:0]                       s_axi_awaddr,
  input  logic                              s_axi_awvalid,
  output logic                              s_axi_awready,
  input  logic [31:0]                       s_axi_wdata,
  input  logic [3:0]                        s_axi_wstrb,
  input  logic                              s_axi_wvalid,
  output logic                              s_axi_wready,
  output logic [1:0]                        s_axi_bresp,
  output logic                              s_axi_bvalid,
  input  logic                              s_axi_bready,
  input  logic [11:0]                       s_axi_araddr,
  input  logic                              s_axi_arvalid,
  output logic                              s_axi_arready,
  output logic [31:0]                       s_axi_rdata,
  output logic [1:0]                        s_axi_rresp,
  output logic                              s_axi_rvalid,
  input  logic                              s_axi_rready,
  input  logic                              core_rst_n,
  input  logic                              mbist_busy,
  input  logic                              mbist_done,
  input  logic                              mbist_fail,
  input  logic                              mbist_first_valid,
  input  logic [2:0]                        mbist_first_element,
  input  logic [2:0]                        mbist_first_engine,
  input  logic [3:0]                        mbist_first_macro,
  input  logic [7:0]                        mbist_first_address,
  input  logic [15:0]                       mbist_fail_count,
  input  logic [79:0]                       mbist_fail_map,
  input  logic [ibc_pkg::ENGINES-1:0]       error,
  input  logic [ibc_pkg::ENGINES-1:0][31:0] block_count,
  output logic [ibc_pkg::ENGINES-1:0]       enable,
  output logic                              mbist_start,
  output logic [ibc_pkg::ENGINES-1:0]       error_clear
);

  import ibc_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_CTRL = 12'h010;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h014;
  localparam logic [11:0] ADDR_MBIST_FIRST_FAIL = 12'h018;
  localparam logic [11:0] ADDR_MBIST_FAIL_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_MBIST_FAIL_MAP0 = 12'h020;
  localparam logic [11:0] ADDR_MBIST_FAIL_MAP1 = 12'h024;
  localparam logic [11:0] ADDR_MBIST_FAIL_MAP2 = 12'h028;
  localparam logic [11:0] ADDR_ERROR = 12'h030;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h4942_4331;

  // address classes, on word addresses
  function automatic logic is_block_count(input logic [11:0] address);
    return address >= ADDR_BLOCK_COUNT && address <= ADDR_BLOCK_COUNT + 12'(4 * (ENGINES - 1));
  endfunction

  function automatic logic is_axi_domain(input logic [11:0] address);
    return address <= ADDR_STATUS;
  endfunction

  function automatic logic is_core_domain(input logic [11:0] address);
    return (address >= ADDR_MBIST_CTRL && address <= ADDR_MBIST_FAIL_MAP2) || address == ADDR_ERROR || is_block_count(address);
  endfunction

  logic        write_fire;
  logic        read_fire;
  logic        write_allowed;
  logic        read_allowed;
  logic [11:0] write_address;
  logic [11:0] read_address;
  logic        write_low_byte;
  logic [31:0] read_value;
  logic        write_error;
  logic        read_error;

  // the two low address bits select a byte within the word
  assign write_address = {s_axi_awaddr[11:2], 2'b00};
  assign read_address = {s_axi_araddr[11:2], 2'b00};

  // AWREADY and WREADY rise together
  assign s_axi_wready = s_axi_awready;

  // responses are OKAY (2'b00) or SLVERR (2'b10)
  assign s_axi_bresp = {write_error, 1'b0};
  assign s_axi_rresp = {read_error, 1'b0};

  assign write_fire = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_fire = s_axi_arready && s_axi_arvalid;

  // core-domain registers stay closed until the last engine stage leaves reset
  assign write_allowed = !is_core_domain(write_address) || core_rst_n;
  assign read_allowed = !is_core_domain(read_address) || core_rst_n;

  assign write_low_byte = s_axi_wstrb[0];

  // write channel
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (write_fire) begin
        s_axi_awready <= 1'b0;
        s_axi_bvalid <= 1'b1;
        write_error <= !(is_axi_domain(write_address) || is_core_domain(write_address));
      end else if (!s_axi_awready && !s_axi_bvalid && s_axi_awvalid && s_axi_wvalid && write_allowed) begin
        s_axi_awready <= 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // writable registers and one-cycle requests to the core
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      enable <= '1;
      mbist_start <= 1'b0;
      error_clear <= '0;
    end else begin
      mbist_start <= write_fire && write_low_byte && write_address == ADDR_MBIST_CTRL && s_axi_wdata[0];
      error_clear <= (write_fire && write_low_byte && write_address == ADDR_ERROR) ? s_axi_wdata[ENGINES-1:0] : '0;
      if (write_fire && write_low_byte && write_address == ADDR_ENABLE) begin
        enable <= s_axi_wdata[ENGINES-1:0];
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    if (is_block_count(read_address)) begin
      read_value = block_count[read_address[4:2]];
    end else begin
      case (read_address)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONFIG: read_value = {16'd0, 8'(COARSE_W), 8'(ENGINES)};
        ADDR_ENABLE: read_value = {24'd0, enable};
        ADDR_STATUS: read_value = {31'd0, !core_rst_n};
        ADDR_MBIST_STATUS: read_value = {29'd0, mbist_fail, mbist_done, mbist_busy};
        ADDR_MBIST_FIRST_FAIL: read_value = {mbist_first_valid, 12'd0, mbist_first_element, 1'b0, mbist_first_engine, mbist_first_macro, mbist_first_address};
        ADDR_MBIST_FAIL_COUNT: read_value = {16'd0, mbist_fail_count};
        ADDR_MBIST_FAIL_MAP0: read_value = mbist_fail_map[31:0];
        ADDR_MBIST_FAIL_MAP1: read_value = mbist_fail_map[63:32];
        ADDR_MBIST_FAIL_MAP2: read_value = {16'd0, mbist_fail_map[79:64]};
        ADDR_ERROR: read_value = {24'd0, error};
        default: read_value = '0;
      endcase
    end
  end

  // read channel
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      if (read_fire) begin
        s_axi_arready <= 1'b0;
        s_axi_rvalid <= 1'b1;
        read_error <= !(is_axi_domain(read_address) || is_core_domain(read_address));
        s_axi_rdata <= read_value;
      end else if (!s_axi_arready && !s_axi_rvalid && s_axi_arvalid && read_allowed) begin
        s_axi_arready <= 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
