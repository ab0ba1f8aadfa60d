package ibc_fault_pkg;

  // one stuck-at bit in one word of every macro chosen by a part of its instance path, or in
  // every word when the address is negative
  bit        enable = 1'b0;
  string     path = "";
  int        address = 0;
  int        bit_index = 0;
  bit        stuck_value = 1'b0;

  // netlists flatten the hierarchy into escaped names with a prefix of their own, so escapes
  // and spaces are dropped and only the part below the design's instance is compared
  function automatic string plain(string name);
    string result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] != "\\" && name[i] != " ") result = {result, name.substr(i, i)};
    end
    return result;
  endfunction

  function automatic string below_dut(string part);
    if (part.len() > 4 && part.substr(0, 3) == "dut.") return part.substr(4, part.len() - 1);
    return part;
  endfunction

  function automatic bit path_has(string full, string part);
    if (part.len() == 0 || part.len() > full.len()) return 1'b0;
    for (int start = 0; start + part.len() <= full.len(); start++) begin
      if (full.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit named(string full, string part);
    return path_has(plain(full), below_dut(plain(part)));
  endfunction

  function automatic bit hits(string full, int word);
    return enable && (address < 0 || word == address) && named(full, path);
  endfunction

  // accesses at the search banks' ports, taken by a bench at the falling edge that follows them
  localparam int TRACE_DEPTH = 32;

  bit           trace_on = 1'b0;
  bit           trace_lost = 1'b0;
  int           trace_count = 0;
  string        trace_name [TRACE_DEPTH];
  bit           trace_write [TRACE_DEPTH];
  int           trace_word [TRACE_DEPTH];
  logic [127:0] trace_data [TRACE_DEPTH];

  function automatic void trace(string name, bit write, int word, logic [127:0] data);
    if (!trace_on) return;
    if (trace_count == TRACE_DEPTH) begin
      trace_lost = 1'b1;
      return;
    end
    trace_name[trace_count] = name;
    trace_write[trace_count] = write;
    trace_word[trace_count] = word;
    trace_data[trace_count] = data;
    trace_count++;
  endfunction

endpackage
