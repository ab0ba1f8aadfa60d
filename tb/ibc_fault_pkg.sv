package ibc_fault_pkg;

  // one stuck-at bit in one macro, chosen by a part of its instance path
  bit        enable = 1'b0;
  string     path = "";
  int        address = 0;
  int        bit_index = 0;
  bit        stuck_value = 1'b0;

  function automatic bit path_has(string full, string part);
    if (part.len() == 0 || part.len() > full.len()) return 1'b0;
    for (int start = 0; start + part.len() <= full.len(); start++) begin
      if (full.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit hits(string full, int word);
    return enable && word == address && path_has(full, path);
  endfunction

endpackage
