module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];
  logic [127:0] word;
  string        name;

  initial name = $sformatf("%m");

  // read data is held while the macro is not read. A plain always, because the trace writes
  // variables of the package that every macro shares.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      ibc_fault_pkg::trace(name, 1'b1, int'(addr_in), wd_in);
    end
    if (ce_in && !we_in) begin
      word = mem[addr_in];
      if (ibc_fault_pkg::hits(name, int'(addr_in))) word[ibc_fault_pkg::bit_index] = ibc_fault_pkg::stuck_value;
      rd_out <= word;
      ibc_fault_pkg::trace(name, 1'b0, int'(addr_in), word);
    end
  end

endmodule
