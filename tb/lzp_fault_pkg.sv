// Macro fault injection

package lzp_fault_pkg;

  // No fault while the target is empty
  string target = "";
  int unsigned stuck_bit = 0;
  logic stuck_value = 1'b0;
  bit chosen [string];

  // Aim the fault at one instance, or at none with an empty target
  function automatic void aim(string name, int unsigned bit_index, logic value);
    target = name;
    stuck_bit = bit_index;
    stuck_value = value;
    chosen.delete();
  endfunction

  // Drop escapes and the blanks after escaped names, so that a flat netlist's
  // instance path compares equal to the hierarchical one. The target is matched
  // below the design's own instance and without its leading dot, because a
  // netlist flattener may prefix the flattened name (u_u_input.u_hist0.u_macro).
  function automatic string plain(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        result = {result, path.substr(i, i)};
    return result;
  endfunction

  function automatic bit selects(string path);
    string whole;
    string wanted;
    if (target == "")
      return 1'b0;
    if (!chosen.exists(path)) begin
      whole = plain(path);
      wanted = plain(target);
      if (wanted.len() > 4 && wanted.substr(0, 3) == "dut.")
        wanted = wanted.substr(4, wanted.len() - 1);
      chosen[path] = whole.len() >= wanted.len() && whole.substr(whole.len() - wanted.len(), whole.len() - 1) == wanted;
    end
    return chosen[path];
  endfunction

  // Read data as the macro at path returns it
  function automatic logic [127:0] read_word(string path, logic [127:0] word);
    if (selects(path))
      word[stuck_bit] = stuck_value;
    return word;
  endfunction

  // Seed of an instance's random fill, given by +macro_fill=SEED and made its own by the instance path
  function automatic bit fill_seed(string path, output int seed);
    if (!$value$plusargs("macro_fill=%d", seed))
      return 1'b0;
    for (int i = 0; i < path.len(); i++)
      seed = seed * 33 + int'(path[i]);
    return 1'b1;
  endfunction

endpackage
