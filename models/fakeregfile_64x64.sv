module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] mem [0:63];
  logic [63:0] word;
  string       name;

  initial name = $sformatf("%m");

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word being written returns the old data
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      word = mem[raddr_in];
      if (ibc_fault_pkg::hits(name, int'(raddr_in))) word[ibc_fault_pkg::bit_index] = ibc_fault_pkg::stuck_value;
      rdata_out <= word;
    end
  end

endmodule
