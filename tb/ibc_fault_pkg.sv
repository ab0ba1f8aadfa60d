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

  function automatic bit hits(string full, int word);
    return enable && (address < 0 || word == address) && path_has(plain(full), below_dut(plain(path)));
  endfunction

endpackage
